# Kecskemet-LRC build
# Results go to build/, which is never committed. Tool commands come from
# tools/tools.mk.

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

KIT := build/kit
DIR := build/lrc_dir
TOP := build/lrc_top
RTL := $(wildcard rtl/*.v rtl/*.vh)
# The partition rebuilds on its own RTL only, as its description lists it
DIR_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/lrc_dir.json'))['files']))") \
	$(wildcard rtl/*.vh)
OPENROAD := openroad -no_init -exit
CHECK_LOG := tclsh scripts/check_log.tcl

# Targets that other areas add (tests, models) go in mk/*.mk, which may
# append to ALL_EXTRA and CI_EXTRA.
.DEFAULT_GOAL := all
ALL_EXTRA :=
CI_EXTRA :=
-include mk/*.mk

.PHONY: all kit synth-dir floorplan-dir place-dir abstract-dir equiv-dir check-gating \
	synth-top floorplan-top place-top early early-dir early-top early-top-synth \
	check-slvt check-slvt-case check-gating-case check-log-case check-floorplan check-floorplan-dir check-floorplan-top \
	check-floorplan-case ci ci-flow bumps pictures clean-layout

all: place-dir place-top equiv-dir check-slvt check-floorplan check-gating early $(ALL_EXTRA)

# SLVT-free technology set-up
kit: $(KIT)/kit.tcl
$(KIT)/kit.tcl $(KIT)/kit.mk: scripts/kit_setup.sh
	bash scripts/kit_setup.sh $(KIT)

# RTL file lists, from the design descriptions
$(DIR)/files.f: designs/lrc_dir.json scripts/file_list.tcl
	@mkdir -p $(@D)
	tclsh scripts/file_list.tcl $< > $@
$(TOP)/files.f: design.json scripts/file_list.tcl
	@mkdir -p $(@D)
	tclsh scripts/file_list.tcl $< > $@

# Partition: synthesis, floorplan, placement, views, equivalence
synth-dir: $(DIR)/synth/lrc_dir.v
$(DIR)/synth/lrc_dir.v: $(KIT)/kit.tcl $(DIR)/files.f $(DIR_RTL) constraints/lrc_dir.func.sdc tools/synth.tcl
	@mkdir -p $(DIR)/logs
	$(call synthesize,lrc_dir,$(DIR)/files.f,constraints/lrc_dir.func.sdc,$(DIR)/synth,core_rst_n,) 2>&1 | tee $(DIR)/logs/1_synth.log

floorplan-dir: $(DIR)/layout/2_floorplan.odb
$(DIR)/layout/2_floorplan.odb: $(DIR)/synth/lrc_dir.v flow/dir_floorplan.tcl flow/dir_pdn.tcl flow/scan.tcl flow/libraries.tcl flow/tracks.tcl
	NETLIST=$< RESULTS=$(DIR)/layout $(call route,flow/dir_floorplan.tcl) 2>&1 | tee $(DIR)/logs/2_floorplan.log
	$(CHECK_LOG) $(DIR)/logs/2_floorplan.log

place-dir: $(DIR)/layout/3_place.odb
$(DIR)/layout/3_place.odb: $(DIR)/layout/2_floorplan.odb flow/dir_place.tcl flow/checks.tcl constraints/lrc_dir.func.sdc
	RESULTS=$(DIR)/layout REPORTS=$(DIR)/reports $(call route,flow/dir_place.tcl) 2>&1 | tee $(DIR)/logs/3_place.log
	$(CHECK_LOG) $(DIR)/logs/3_place.log

abstract-dir: $(DIR)/views/lrc_dir_SS.lib
$(DIR)/views/lrc_dir_SS.lib: $(DIR)/layout/3_place.odb flow/dir_abstract.tcl
	for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner RESULTS=$(DIR)/layout VIEWS=$(DIR)/views $(call route,flow/dir_abstract.tcl) \
	        2>&1 | tee $(DIR)/logs/4_views_$$corner.log || exit 1; \
	done

equiv-dir: $(DIR)/equiv/report.json
$(DIR)/equiv/report.json: $(DIR)/layout/3_place.odb tools/equiv.sh tools/drop_ports.tcl
	$(call equivalence,lrc_dir,$(DIR)/files.f,$(DIR)/synth/lrc_dir.v,$(DIR)/synth/hints,$(DIR)/layout/3_place.v,$(DIR)/equiv,core_clk,) \
	    2>&1 | tee $(DIR)/logs/5_equiv.log

# Top: synthesis against the partition's views, floorplan, placement
synth-top: $(TOP)/synth/lrc_top.v
$(TOP)/synth/lrc_top.v: $(KIT)/kit.tcl $(TOP)/files.f $(RTL) constraints/lrc_top.func.sdc tools/synth.tcl $(DIR)/views/lrc_dir_SS.lib
	@mkdir -p $(TOP)/logs
	$(call synthesize,lrc_top,$(TOP)/files.f,constraints/lrc_top.func.sdc,$(TOP)/synth,core_rst_n reg_rst_n,$(DIR)/views/lrc_dir_SS.lib) \
	    2>&1 | tee $(TOP)/logs/1_synth.log

TOP_VIEWS := BLOCK_LEF=$(DIR)/views/lrc_dir.lef BLOCK_LIB=$(DIR)/views/lrc_dir_SS.lib

floorplan-top: $(TOP)/layout/2_floorplan.odb
$(TOP)/layout/2_floorplan.odb: $(TOP)/synth/lrc_top.v flow/top_floorplan.tcl flow/top_pdn.tcl flow/scan.tcl flow/libraries.tcl flow/tracks.tcl
	NETLIST=$< RESULTS=$(TOP)/layout $(TOP_VIEWS) $(call route,flow/top_floorplan.tcl) 2>&1 | tee $(TOP)/logs/2_floorplan.log
	$(CHECK_LOG) $(TOP)/logs/2_floorplan.log

place-top: $(TOP)/layout/3_place.odb
$(TOP)/layout/3_place.odb: $(TOP)/layout/2_floorplan.odb flow/top_place.tcl flow/top_fences.tcl flow/checks.tcl \
	constraints/lrc_top.func.sdc
	RESULTS=$(TOP)/layout REPORTS=$(TOP)/reports $(TOP_VIEWS) $(call route,flow/top_place.tcl) 2>&1 | tee $(TOP)/logs/3_place.log
	$(CHECK_LOG) $(TOP)/logs/3_place.log

# Sign-off's early checks of constraints and taps
early: early-dir early-top
early-dir: $(DIR)/layout/3_place.odb
	signoff run signoff/lrc_dir.toml --early $(DIR)/layout/3_place.def 2>&1 | tee $(DIR)/logs/6_early.log
early-top: $(TOP)/layout/3_place.odb
	signoff run signoff/lrc_top.toml --early $(TOP)/layout/3_place.def 2>&1 | tee $(TOP)/logs/6_early.log
early-top-synth: $(TOP)/synth/lrc_top.v
	signoff run signoff/lrc_top.toml --early $(TOP)/synth/lrc_top.v 2>&1 | tee $(TOP)/logs/6_early.log

# No SLVT cell in any netlist, parasitics or library list that a step read
SLVT_INPUTS = $(KIT)/kit.tcl $(KIT)/kit.mk $(wildcard $(KIT)/lib/*.lib) signoff/lrc_dir.toml signoff/lrc_top.toml \
	$(wildcard $(DIR)/synth/lrc_dir.v $(DIR)/layout/*.def $(DIR)/layout/*.v $(DIR)/views/*.lib $(DIR)/*/*.spef) \
	$(wildcard $(TOP)/synth/lrc_top.v $(TOP)/layout/*.def $(TOP)/layout/*.v $(TOP)/*/*.spef)
check-slvt: $(KIT)/kit.tcl
	tclsh scripts/check_slvt.tcl $(SLVT_INPUTS)

# The check must fail on a netlist that holds an SLVT cell.
check-slvt-case:
	@if tclsh scripts/check_slvt.tcl tests/cases/slvt_netlist.v; then \
	    echo "check-slvt-case: FAIL, the SLVT netlist passed"; exit 1; \
	else \
	    echo "check-slvt-case: ok, the SLVT netlist was refused"; \
	fi

# At least 92% of the flops of each level behind a clock gate
check-gating: $(DIR)/synth/lrc_dir.v $(TOP)/synth/lrc_top.v
	NETLIST=$(DIR)/synth/lrc_dir.v TOP=lrc_dir sta -no_init -exit scripts/gated_flops.tcl
	NETLIST=$(TOP)/synth/lrc_top.v TOP=lrc_top BLOCK_LIB=$(DIR)/views/lrc_dir_SS.lib sta -no_init -exit scripts/gated_flops.tcl

# The log check must fail on a constraint that names a missing port.
check-log-case:
	@if $(CHECK_LOG) tests/cases/constraint_fault.log; then \
	    echo "check-log-case: FAIL, the faulty log passed"; exit 1; \
	else \
	    echo "check-log-case: ok, the faulty log was refused"; \
	fi

# The check must fail on a netlist with a flop outside every clock gate.
check-gating-case: $(KIT)/kit.tcl
	@if NETLIST=tests/cases/ungated_netlist.v TOP=ungated_case sta -no_init -exit scripts/gated_flops.tcl; then \
	    echo "check-gating-case: FAIL, the ungated netlist passed"; exit 1; \
	else \
	    echo "check-gating-case: ok, the ungated netlist was refused"; \
	fi

# The placed levels against the floorplan and scan targets
check-floorplan: check-floorplan-dir check-floorplan-top
check-floorplan-dir: $(DIR)/layout/3_place.odb
	LEVEL=lrc_dir DEF=$(DIR)/layout/3_place.def $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(DIR)/reports/check_floorplan.txt
check-floorplan-top: $(TOP)/layout/3_place.odb
	LEVEL=lrc_top DEF=$(TOP)/layout/3_place.def BLOCK_LEF=$(DIR)/views/lrc_dir.lef $(OPENROAD) scripts/check_floorplan.tcl \
	    2>&1 | tee $(TOP)/reports/check_floorplan.txt

# The check must fail on a floorplan with a turned macro and misplaced pins.
check-floorplan-case: $(KIT)/kit.tcl
	@if LEVEL=lrc_dir DEF=tests/cases/floorplan_bad.def $(OPENROAD) scripts/check_floorplan.tcl; then \
	    echo "check-floorplan-case: FAIL, the bad floorplan passed"; exit 1; \
	else \
	    echo "check-floorplan-case: ok, the bad floorplan was refused"; \
	fi

# Every CI step, with a summary; scripts/ci.sh lists them
ci:
	bash scripts/ci.sh

# Continuous integration: the partition through placement, its equivalence
# with the RTL, the early checks of both levels and the own checks, side by
# side under make -j
ci-flow: place-dir equiv-dir early-dir early-top-synth check-slvt-ci check-slvt-case check-gating-case check-log-case check-floorplan-dir check-floorplan-case $(CI_EXTRA)

# The SLVT count reads whichever netlists and views exist, so in CI it waits
# for the last that the flow writes.
.PHONY: check-slvt-ci
check-slvt-ci: place-dir abstract-dir synth-top
	tclsh scripts/check_slvt.tcl $(SLVT_INPUTS)

# Bump sources for signoff/lrc_top.toml, from the placed top
bumps: $(TOP)/layout/3_place.odb
	DEF=$(TOP)/layout/3_place.def BLOCK_LEF=$(DIR)/views/lrc_dir.lef $(OPENROAD) scripts/bumps.tcl

# Layout pictures for the run records, shrunk for the repository
pictures: $(DIR)/layout/3_place.odb $(TOP)/layout/3_place.odb
	@mkdir -p build/pictures
	DEF=$(DIR)/layout/3_place.def PICTURE=build/pictures/lrc_dir_place.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) scripts/picture.tcl
	DEF=$(TOP)/layout/3_place.def PICTURE=build/pictures/lrc_top_place.png BLOCK_LEF=$(DIR)/views/lrc_dir.lef \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/picture.tcl
	for level in lrc_dir lrc_top; do \
	    magick build/pictures/$${level}_place.png -resize 900x -colors 16 runs/$${level}_place.png || exit 1; \
	done

clean-layout:
	rm -rf $(DIR)/layout $(DIR)/reports $(DIR)/views $(DIR)/equiv $(TOP)/layout $(TOP)/reports
