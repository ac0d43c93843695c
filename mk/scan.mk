# Scan shift simulation of both levels

.PHONY: scan-shift-dir scan-shift-top scan-shift-case

SCAN_DIR_NETLIST ?= $(DIR)/layout/6_final.v
SCAN_TOP_NETLIST ?= $(TOP)/layout/6_final.v
SCAN_RUN := SIM_NETLIST="$(SIM_NETLIST)" bash tests/scan/run.sh

# Trace and shift every chain of the partition
scan-shift-dir: $(KIT)/kit.tcl
	$(SCAN_RUN) dir $(SCAN_DIR_NETLIST)

# The same at the top, through the partition netlist in all eight slots
scan-shift-top: $(KIT)/kit.tcl
	$(SCAN_RUN) top $(SCAN_TOP_NETLIST) $(SCAN_DIR_NETLIST)

# Both checks must refuse a partition copy with one chain link cut.
scan-shift-case: $(KIT)/kit.tcl
	$(SCAN_RUN) case $(SCAN_DIR_NETLIST)
