# Layout measurements: utilization, channels, clock insertion and skew, flat timing

.PHONY: measure measure-dir measure-top flat-timing measure-case top-estimated-spef measure-gates measure-wires

MEASURE := build/measure
MEASURE_CORNERS := SS TT FF
MEASURE_MODES := func shift

# Layouts to measure; any of them may be given on make's command line.
# A DESIGN is a database (.odb) or a DEF, which reads the kit's LEFs and
# the partition's abstract.
DIR_DESIGN ?= $(DIR)/layout/6_final.odb
DIR_NETLIST ?= $(DIR)/layout/6_final.v
DIR_SPEF ?= $(DIR)/layout/6_final.spef
DIR_VIEWS ?= $(DIR)/views
TOP_DESIGN ?= $(TOP)/layout/6_final.odb
TOP_NETLIST ?= $(TOP)/layout/6_final.v
TOP_SPEF ?= $(TOP)/layout/6_final.spef

# With TOP_PARASITICS=placement, measure-top times an unrouted top on wires
# estimated from its placement, and needs no SPEF.
TOP_PARASITICS ?=

MEASURE_RUN = $(call route,$(1)) 2>&1 | tee $(MEASURE)/logs/$(2).log
MEASURE_TOP_VIEWS = BLOCK_LEF=$(DIR_VIEWS)/lrc_dir.lef

measure: measure-dir measure-top flat-timing

$(MEASURE)/logs:
	@mkdir -p $@

# Partition: utilization, macro channels, clock at each corner
measure-dir: | $(MEASURE)/logs
	@status=0; \
	LEVEL=lrc_dir DESIGN=$(DIR_DESIGN) FIGURES=$(MEASURE)/lrc_dir/utilization.txt \
	    $(call MEASURE_RUN,flow/measure_utilization.tcl,dir_utilization) || status=1; \
	LEVEL=lrc_dir DESIGN=$(DIR_DESIGN) FIGURES=$(MEASURE)/lrc_dir/channels.txt \
	    $(call MEASURE_RUN,flow/measure_channels.tcl,dir_channels) || status=1; \
	for corner in $(MEASURE_CORNERS); do \
	    LEVEL=lrc_dir CORNER=$$corner DESIGN=$(DIR_DESIGN) SPEF=$(DIR_SPEF) FIGURES=$(MEASURE)/lrc_dir/clock_$$corner.txt \
	        $(call MEASURE_RUN,flow/measure_clock.tcl,dir_clock_$$corner) || status=1; \
	done; \
	exit $$status

# Top: fence utilization, channels and spine, clock at each corner. The
# partition's own flop insertion comes from its clock figures where
# measure-dir has written them, and from its timing view otherwise.
measure-top: | $(MEASURE)/logs
	@status=0; \
	LEVEL=lrc_top DESIGN=$(TOP_DESIGN) $(MEASURE_TOP_VIEWS) FIGURES=$(MEASURE)/lrc_top/utilization.txt \
	    $(call MEASURE_RUN,flow/measure_utilization.tcl,top_utilization) || status=1; \
	LEVEL=lrc_top DESIGN=$(TOP_DESIGN) $(MEASURE_TOP_VIEWS) FIGURES=$(MEASURE)/lrc_top/channels.txt \
	    $(call MEASURE_RUN,flow/measure_channels.tcl,top_channels) || status=1; \
	for corner in $(MEASURE_CORNERS); do \
	    inner=$(MEASURE)/lrc_dir/clock_$$corner.txt; \
	    [ -f $$inner ] || inner=; \
	    spef=$(TOP_SPEF); \
	    [ "$(TOP_PARASITICS)" = placement ] && spef=; \
	    LEVEL=lrc_top CORNER=$$corner DESIGN=$(TOP_DESIGN) SPEF=$$spef PARASITICS=$(TOP_PARASITICS) \
	        BLOCK_LIB=$(DIR_VIEWS)/lrc_dir_$$corner.lib DIR_CLOCK=$$inner $(MEASURE_TOP_VIEWS) \
	        FIGURES=$(MEASURE)/lrc_top/clock_$$corner.txt \
	        $(call MEASURE_RUN,flow/measure_clock.tcl,top_clock_$$corner) || status=1; \
	done; \
	exit $$status

# Both levels flat, each mode and corner in a session of its own
flat-timing: | $(MEASURE)/logs
	@status=0; \
	for mode in $(MEASURE_MODES); do \
	    for corner in $(MEASURE_CORNERS); do \
	        MODE=$$mode CORNER=$$corner TOP_NETLIST=$(TOP_NETLIST) DIR_NETLIST=$(DIR_NETLIST) \
	            TOP_SPEF=$(TOP_SPEF) DIR_SPEF=$(DIR_SPEF) REPORTS=$(MEASURE)/flat/$${mode}_$$corner \
	            $(call MEASURE_RUN,flow/flat_timing.tcl,flat_$${mode}_$$corner) || status=1; \
	    done; \
	done; \
	exit $$status

# Estimated parasitics and netlist of a top that is not routed yet, for
# flat timing before the routed top exists:
#   make top-estimated-spef ESTIMATE_FROM=...
#   make flat-timing TOP_NETLIST=$(MEASURE)/estimated/lrc_top.v TOP_SPEF=$(MEASURE)/estimated/lrc_top.spef
ESTIMATE_FROM ?= $(TOP)/layout/3_place.odb
top-estimated-spef: | $(MEASURE)/logs
	DESIGN=$(ESTIMATE_FROM) BLOCK_LIB=$(DIR_VIEWS)/lrc_dir_SS.lib $(MEASURE_TOP_VIEWS) \
	    SPEF=$(MEASURE)/estimated/lrc_top.spef NETLIST=$(MEASURE)/estimated/lrc_top.v \
	    $(call MEASURE_RUN,flow/measure_estimated_spef.tcl,top_estimated_spef)

# Each measurement must fail on a faulty input, and for the fault's reason.
# The faults are made from the layouts above: a halved partition core, a
# memory moved into its pin channel, a spine cluster moved into its
# neighbour's fence, a partition moved 5 um east, a west fence cut to 20 um
# of height, and a partition SPEF with every tenth net left out.
MEASURE_CASE := $(MEASURE)/case
measure_expect_fail = \
	if $(1) $(call route,$(2)) > $(MEASURE_CASE)/$(3).log 2>&1; then \
	    echo "measure-case: FAIL, $(3) passed"; status=1; \
	elif grep -q -- '$(4)' $(MEASURE_CASE)/$(3).log; then \
	    echo "measure-case: ok, $(3) was refused: $$(grep -m1 -- '$(4)' $(MEASURE_CASE)/$(3).log)"; \
	else \
	    echo "measure-case: FAIL, $(3) failed for another reason, see $(MEASURE_CASE)/$(3).log"; status=1; \
	fi
measure-case:
	@mkdir -p $(MEASURE_CASE); status=0; \
	for fault in core macro; do \
	    FAULT=$$fault DESIGN=$(DIR_DESIGN) OUTPUT=$(MEASURE_CASE)/dir_$$fault.odb \
	        $(call route,flow/measure_faults.tcl) > $(MEASURE_CASE)/make_dir_$$fault.log 2>&1 || exit 1; \
	done; \
	for fault in fence channel west; do \
	    FAULT=$$fault DESIGN=$(TOP_DESIGN) $(MEASURE_TOP_VIEWS) OUTPUT=$(MEASURE_CASE)/top_$$fault.odb \
	        $(call route,flow/measure_faults.tcl) > $(MEASURE_CASE)/make_top_$$fault.log 2>&1 || exit 1; \
	done; \
	awk '/^\*D_NET/ { count++; skip = (count % 10 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
	    $(DIR_SPEF) > $(MEASURE_CASE)/dir_thinned.spef || exit 1; \
	export FIGURES=$(MEASURE_CASE)/figures.txt; \
	$(call measure_expect_fail,LEVEL=lrc_dir DESIGN=$(MEASURE_CASE)/dir_core.odb,flow/measure_utilization.tcl,dir_utilization,FAIL partition utilization); \
	$(call measure_expect_fail,LEVEL=lrc_dir DESIGN=$(MEASURE_CASE)/dir_macro.odb,flow/measure_channels.tcl,dir_channels,FAIL columns); \
	$(call measure_expect_fail,LEVEL=lrc_top DESIGN=$(MEASURE_CASE)/top_fence.odb,flow/measure_utilization.tcl,top_utilization,FAIL spine0); \
	$(call measure_expect_fail,LEVEL=lrc_top DESIGN=$(MEASURE_CASE)/top_channel.odb,flow/measure_channels.tcl,top_channels,FAIL channel u_dir_a0 to u_dir_a1); \
	$(call measure_expect_fail,LEVEL=lrc_top DESIGN=$(MEASURE_CASE)/top_west.odb,flow/measure_channels.tcl,top_west,FAIL west block); \
	$(call measure_expect_fail,LEVEL=lrc_dir CORNER=SS DESIGN=$(DIR_DESIGN) SPEF=$(MEASURE_CASE)/dir_thinned.spef,flow/measure_clock.tcl,dir_clock,FAIL [1-9][0-9]* loaded drivers without parasitics); \
	$(call measure_expect_fail,MODE=func CORNER=SS TOP_NETLIST=$(TOP_NETLIST) DIR_NETLIST=$(DIR_NETLIST) TOP_SPEF=$(TOP_SPEF) DIR_SPEF=$(MEASURE_CASE)/dir_thinned.spef REPORTS=$(MEASURE_CASE)/flat,flow/flat_timing.tcl,flat_timing,FAIL [1-9][0-9]* loaded nets without parasitics); \
	exit $$status

# The top's clock gates and the flops behind them at SS, a report for the
# leaf trim (no target)
measure-gates: | $(MEASURE)/logs
	CORNER=SS DESIGN=$(TOP_DESIGN) SPEF=$(TOP_SPEF) BLOCK_LIB=$(DIR_VIEWS)/lrc_dir_SS.lib $(MEASURE_TOP_VIEWS) \
	    FIGURES=$(MEASURE)/lrc_top/gates_SS.txt $(call MEASURE_RUN,flow/measure_gates.tcl,top_gates_SS)

# The gate report must refuse a missing parasitics file
.PHONY: measure-gates-case
measure-gates-case: | $(MEASURE)/logs
	@mkdir -p $(MEASURE_CASE); status=0; \
	$(call measure_expect_fail,CORNER=SS DESIGN=$(TOP_DESIGN) SPEF=$(MEASURE_CASE)/missing.spef BLOCK_LIB=$(DIR_VIEWS)/lrc_dir_SS.lib $(MEASURE_TOP_VIEWS) FIGURES=$(MEASURE_CASE)/gates_nospef.txt,flow/measure_gates.tcl,gates_nospef,cannot read); \
	exit $$status

# Routed length of every unbuffered signal wire of the top against the plan's
# repeater limit of 175 um; the partition's figures beside it, with no limit,
# since the plan derives the bound for the top's layers
measure-wires: | $(MEASURE)/logs
	@status=0; \
	WIRE_LIMIT=none LEVEL=lrc_dir DESIGN=$(DIR_DESIGN) FIGURES=$(MEASURE)/lrc_dir/wires.txt \
	    $(call MEASURE_RUN,flow/measure_wires.tcl,dir_wires) || status=1; \
	LEVEL=lrc_top DESIGN=$(TOP_DESIGN) $(MEASURE_TOP_VIEWS) FIGURES=$(MEASURE)/lrc_top/wires.txt \
	    $(call MEASURE_RUN,flow/measure_wires.tcl,top_wires) || status=1; \
	exit $$status

# The wire check must fail on a limit that the top's longest nets exceed,
# on a layout without routed wires and on a net whose wire crosses a
# partition (with a length limit that the longer net still meets, so that
# the crossing alone fails it), and refuse a missing layout
.PHONY: measure-wires-case
measure-wires-case: | $(MEASURE)/logs
	@mkdir -p $(MEASURE_CASE); status=0; \
	$(call measure_expect_fail,WIRE_LIMIT=100 DESIGN=$(TOP_DESIGN) FIGURES=$(MEASURE_CASE)/wires_short.txt,flow/measure_wires.tcl,wires_short,FAIL longest routed signal net); \
	$(call measure_expect_fail,DESIGN=$(TOP)/layout/3_place.odb FIGURES=$(MEASURE_CASE)/wires_placed.txt,flow/measure_wires.tcl,wires_placed,FAIL every signal net judged); \
	$(call measure_expect_fail,DESIGN=$(MEASURE_CASE)/missing.odb FIGURES=$(MEASURE_CASE)/wires_missing.txt,flow/measure_wires.tcl,wires_missing,cannot read); \
	FAULT=crossing DESIGN=$(TOP_DESIGN) OUTPUT=$(MEASURE_CASE)/top_crossing.odb \
	    $(call route,flow/measure_faults.tcl) > $(MEASURE_CASE)/make_top_crossing.log 2>&1 || exit 1; \
	$(call measure_expect_fail,WIRE_LIMIT=1000 DESIGN=$(MEASURE_CASE)/top_crossing.odb FIGURES=$(MEASURE_CASE)/wires_crossing.txt,flow/measure_wires.tcl,wires_crossing,FAIL no signal net crosses a block); \
	exit $$status

# The flow's port timing beside sign-off's, per port group at SS and FF, on
# one layout (runs/top_clock.rst). Each variant times the top in the router's
# timer with one corner loaded; "flow" takes the flow's constraints and
# parasitics, "sdc" sign-off's effective constraints at the corner, "spef"
# sign-off's parasitics at the corner, and "both" the two; SPEF_FIRST=1 reads
# the parasitics before the constraints. SIGNOFF_TOP names
# the folder of a whole sign-off run of the same layout. A report with no
# target; it stops on any missing input.
SIGNOFF_TOP ?= build/signoff/top_full
SPEF_FIRST ?= 0
PORTS := $(MEASURE)/ports
.PHONY: port-compare
port-compare: | $(MEASURE)/logs
	@mkdir -p $(PORTS); \
	for variant in flow sdc spef both; do \
	    for corner in SS FF; do \
	        sdc=constraints/lrc_top.func.sdc; units=ps; spef=$(TOP_SPEF); \
	        case $$variant in sdc|both) sdc=$(SIGNOFF_TOP)/timing/func/$$corner/effective.sdc; units=ns;; esac; \
	        case $$variant in spef|both) spef=$(SIGNOFF_TOP)/parasitics/$$corner.spef;; esac; \
	        CORNER=$$corner DESIGN=$(TOP_DESIGN) SDC=$$sdc SDC_UNITS=$$units SPEF=$$spef SPEF_FIRST=$(SPEF_FIRST) \
	            BLOCK_LIB=$(DIR_VIEWS)/lrc_dir_$$corner.lib FIGURES=$(PORTS)/$${variant}_$$corner.txt \
	            $(call MEASURE_RUN,flow/port_timing.tcl,ports_$${variant}_$$corner) > /dev/null || exit 1; \
	    done; \
	    { echo "group way SS_setup SS_hold FF_setup FF_hold"; \
	      awk 'NR == FNR { ff[$$1 " " $$2] = $$3 " " $$4; next } { print $$0, ff[$$1 " " $$2] }' \
	          $(PORTS)/$${variant}_FF.txt $(PORTS)/$${variant}_SS.txt; } > $(PORTS)/$${variant}.txt; \
	    python3 scripts/port_slack.py $(PORTS)/$${variant}.txt $(SIGNOFF_TOP) > $(PORTS)/$${variant}_compare.txt || exit 1; \
	    echo "port-compare: $$variant"; cat $(PORTS)/$${variant}_compare.txt; \
	done

# The top's final layout extracted with other settings (RCX_OPTIONS), for
# make port-compare TOP_SPEF=build/measure/extract/lrc_top.spef
.PHONY: extract-variant
extract-variant: | $(MEASURE)/logs
	DESIGN=$(TOP_DESIGN) RCX_OPTIONS="$(RCX_OPTIONS)" SPEF_OUT=$(MEASURE)/extract/lrc_top.spef \
	    $(call MEASURE_RUN,flow/extract_variant.tcl,extract_variant)

# The same layout extracted by OpenROAD's own extractor, from its DEF
.PHONY: extract-open
extract-open: | $(MEASURE)/logs
	DEF=$(basename $(TOP_DESIGN)).def BLOCK_LEF=$(DIR_VIEWS)/lrc_dir.lef SPEF_OUT=$(MEASURE)/extract/lrc_top_open.spef \
	    $(OPENROAD) flow/extract_open.tcl 2>&1 | tee $(MEASURE)/logs/extract_open.log

# The comparison and extraction reports must stop on a missing input
.PHONY: port-compare-case
port-compare-case: | $(MEASURE)/logs
	@mkdir -p $(MEASURE_CASE); status=0; \
	if $(MAKE) -s port-compare SIGNOFF_TOP=$(MEASURE_CASE)/no_signoff MEASURE=$(MEASURE_CASE)/ports_run > $(MEASURE_CASE)/port_compare.log 2>&1; then \
	    echo "port-compare-case: FAIL, a comparison without sign-off's run passed"; status=1; \
	elif grep -q 'port_slack: no ' $(MEASURE_CASE)/port_compare.log; then \
	    echo "port-compare-case: ok, refused: $$(grep -m1 'port_slack: no ' $(MEASURE_CASE)/port_compare.log)"; \
	else echo "port-compare-case: FAIL, stopped for another reason, see $(MEASURE_CASE)/port_compare.log"; status=1; fi; \
	$(call measure_expect_fail,CORNER=SS DESIGN=$(TOP_DESIGN) SDC=constraints/lrc_top.func.sdc SPEF=$(MEASURE_CASE)/missing.spef BLOCK_LIB=$(DIR_VIEWS)/lrc_dir_SS.lib FIGURES=$(MEASURE_CASE)/ports_nospef.txt,flow/port_timing.tcl,ports_nospef,cannot read); \
	$(call measure_expect_fail,DESIGN=$(MEASURE_CASE)/missing.odb RCX_OPTIONS=-context_depth\ 1 SPEF_OUT=$(MEASURE_CASE)/variant.spef,flow/extract_variant.tcl,extract_missing,cannot read); \
	if $(MAKE) -s extract-open TOP_DESIGN=$(MEASURE_CASE)/missing.odb MEASURE=$(MEASURE_CASE)/open_run > $(MEASURE_CASE)/extract_open.log 2>&1; then \
	    echo "port-compare-case: FAIL, extract-open passed on a missing layout"; status=1; \
	elif grep -q 'FAIL cannot read' $(MEASURE_CASE)/extract_open.log; then \
	    echo "port-compare-case: ok, extract-open refused: $$(grep -m1 'FAIL cannot read' $(MEASURE_CASE)/extract_open.log)"; \
	else echo "port-compare-case: FAIL, extract-open stopped for another reason"; status=1; fi; \
	exit $$status
