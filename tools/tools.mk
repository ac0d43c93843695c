# Tool commands of the flow
# The rest of the project calls synthesis, the router, the simulator and the
# equivalence check only through these variables.

SYNTH := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIV := eqcheck

# Synthesis of a level: $(call synthesize,TOP,FILELIST,SDC,OUT_DIR,RESETS,BLOCK_LIB)
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) "$(5)" $(6)

# A layout stage: $(call route,SCRIPT); settings come from the environment
route = $(ROUTER) -exit $(1)

# Equivalence of a layout netlist with the RTL, by way of the synthesized one:
# $(call equivalence,TOP,FILELIST,SYNTH_NETLIST,HINTS,LAYOUT_NETLIST,WORK,CLOCKS,BLOCK_LIB)
equivalence = bash tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(6) "$(7)" $(8)

# Simulation of a testbench: $(call simulate,FILELIST,TOP,SEED,PLUSARGS)
simulate = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) $(4)

# Four-state and random-start runs: FILELIST TOP SEED [MODULE]
SIM_UNKNOWN := bash tools/simulate.sh unknown
SIM_RANDOM := bash tools/simulate.sh random

# Gate-level runs of a netlist: FILELIST TOP SEED [PLUSARGS], and with a
# second top that dumps activity: FILELIST TOP SEED DUMP_TOP [PLUSARGS]
SIM_GATES := bash tools/simulate.sh gates
SIM_GATES_DUMP := bash tools/simulate.sh gates-dump

# Four-state gate-level runs without timing: FILELIST TOP SEED
SIM_NETLIST := bash tools/simulate.sh netlist

# Power from gate-level activity: the script that reads one window of a
# dump, and the router's warning that a dump's clock differs from the
# constraints' clock
POWER_ACTIVITY := tools/read_activity.tcl
POWER_CLOCK_FAULT := STA-1452

# Version lines for the run records
tool_versions = $(SYNTH) --version; $(ROUTER) -version; $(SIMULATOR) --version; $(EQUIV) --version

# Stop where one of the four tools is missing
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(ROUTER) $(SIMULATOR) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
