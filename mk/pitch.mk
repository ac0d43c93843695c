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

# The timer's lengths in circuit simulation with the kit's transistor models
.PHONY: repeater-spice repeater-spice-case
repeater-spice:
	bash scripts/repeater_spice.sh $(PITCH)/repeater_pitch.txt $(PITCH)/spice

# The simulation must refuse wires 20% longer than the timer's.
repeater-spice-case:
	@if bash scripts/repeater_spice.sh $(PITCH)/repeater_pitch.txt $(PITCH)/spice_case 1.2; then \
	    echo "repeater-spice-case: FAIL, wires 20% too long passed"; exit 1; \
	else \
	    echo "repeater-spice-case: ok, wires 20% too long were refused"; \
	fi
