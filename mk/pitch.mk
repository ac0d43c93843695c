# Repeater pitch at SS from the kit's wire values, and those values against
# the routed top's extracted wires

.PHONY: repeater-pitch

PITCH ?= build/repeater_pitch

repeater-pitch: $(KIT)/kit.tcl
	@mkdir -p $(PITCH)
	WORK=$(PITCH) sta -no_init -exit scripts/repeater_pitch.tcl 2>&1 | tee $(PITCH)/repeater_pitch.log
	@grep -q "repeater_pitch: tables in" $(PITCH)/repeater_pitch.log || { echo "repeater-pitch: FAIL, no table written"; exit 1; }
	python3 scripts/wire_rc_check.py $(TOP)/layout/6_final.def $(TOP)/layout/6_final.spef $(KIT)/setRC.tcl 60 \
	    | tee $(PITCH)/wire_rc.txt
