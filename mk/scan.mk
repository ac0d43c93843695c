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

# In CI, the partition's chains on its placed netlist, and the cut chain
.PHONY: scan-shift-ci
scan-shift-ci: $(DIR)/layout/3_place.odb
	$(SCAN_RUN) dir $(DIR)/layout/3_place.v
	$(SCAN_RUN) case $(DIR)/layout/3_place.v
CI_EXTRA += scan-shift-ci
