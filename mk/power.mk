# Idle and full-load standard-cell power from gate-level activity

.PHONY: power-dir power-top power-ratio power-case

POWER := build/power

# Final netlists and parasitics of both levels, and the partition's typical view
# that the top links against. An empty SPEF runs on pin loads alone.
POWER_DIR_NETLIST ?= $(DIR)/layout/6_final.v
POWER_DIR_SPEF ?= $(DIR)/layout/6_final.spef
POWER_TOP_NETLIST ?= $(TOP)/layout/6_final.v
POWER_TOP_SPEF ?= $(TOP)/layout/6_final.spef
POWER_DIR_VIEW ?= $(DIR)/views/lrc_dir_TT.lib

# Idle must stay within this share of full load, and the dumps must give
# activity to this share of the pins, both in percent. Every net of a level
# is dumped, so a share below 99% means the dump came from another netlist.
POWER_BOUND := 15
POWER_MIN_ANNOTATED := 99

POWER_ENV := SIM_GATES="$(SIM_GATES)" SIM_GATES_DUMP="$(SIM_GATES_DUMP)" POWER_ROUTE="$(call route,flow/power.tcl)" \
	POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_CLOCK_FAULT=$(POWER_CLOCK_FAULT) \
	POWER_OUT=$(POWER) POWER_DIR_NETLIST=$(POWER_DIR_NETLIST) POWER_DIR_SPEF=$(POWER_DIR_SPEF) \
	POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_DIR_VIEW=$(POWER_DIR_VIEW) \
	POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED)
POWER_SOURCES := scripts/power_ratio.sh flow/power.tcl tests/power/power_dump.sv tools/simulate.sh $(KIT)/kit.tcl \
	$(wildcard tb/*.sv tb/models/*.v) constraints/lrc_dir.func.sdc

# Run one level at a time, since each run takes the three threads it is given.
.NOTPARALLEL: power-ratio

POWER_CHECK := tclsh scripts/power_ratio.tcl -bound $(POWER_BOUND) -min_annotated $(POWER_MIN_ANNOTATED)

# Partition in its own testbench
# The done file takes the time at which the inputs were copied, so that a
# layout rebuilt during the runs is measured again.
power-dir: $(POWER)/dir/done
	$(POWER_CHECK) -levels dir $(POWER) | tee $(POWER)/dir/summary.txt
$(POWER)/dir/done: $(POWER_DIR_NETLIST) $(POWER_DIR_SPEF) designs/lrc_dir.json $(POWER_SOURCES) \
		$(wildcard tests/cases/dir_workload* tests/cases/dir_idle*)
	$(POWER_ENV) bash scripts/power_ratio.sh dir
	touch -r $(POWER)/dir/inputs/sources.txt $@

# Top cells and every partition copy in the top testbench
power-top: $(POWER)/top/done
	$(POWER_CHECK) -levels top $(POWER) | tee $(POWER)/top/summary.txt
$(POWER)/top/done: $(POWER_DIR_NETLIST) $(POWER_DIR_SPEF) $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF) $(POWER_DIR_VIEW) \
		design.json constraints/lrc_top.func.sdc $(POWER_SOURCES) $(wildcard tests/cases/top_workload* tests/cases/top_idle*)
	$(POWER_ENV) bash scripts/power_ratio.sh top
	touch -r $(POWER)/top/inputs/sources.txt $@

# Both levels and the whole chip against the bound
power-ratio: $(POWER)/dir/done $(POWER)/top/done
	$(POWER_CHECK) $(POWER) | tee $(POWER)/summary.txt

# The checks must refuse swapped activity, a tight bound, a dump without the
# internal nets and missing parasitics.
power-case: $(POWER)/dir/done $(wildcard tests/cases/power_*)
	$(POWER_ENV) bash scripts/power_ratio.sh case
