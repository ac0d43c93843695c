# Hand-off of both levels

.PHONY: handoff handoff-check handoff-case top-views kit-removed model-compare

HANDOFF ?= build/handoff
HANDOFF_CASE ?= build/handoff_case
HANDOFF_LOGS ?= build/handoff_logs
VIEW_CORNERS := SS TT FF

top-views: $(TOP)/views/lrc_top_SS.lib
$(TOP)/views/lrc_top_SS.lib: $(TOP)/layout/6_final.def flow/top_views.tcl $(DIR)/views/lrc_dir_SS.lib
	@mkdir -p $(TOP)/logs
	for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner RESULTS=$(TOP)/layout VIEWS=$(TOP)/views BLOCK_LEF=$(DIR)/views/lrc_dir.lef \
	        BLOCK_LIB=$(DIR)/views/lrc_dir_$$corner.lib $(call route,flow/top_views.tcl) \
	        2>&1 | tee $(TOP)/logs/9_views_$$corner.log || exit 1; \
	done

# Files of the hand-off, by level: source in build/ or the checkout, name
# in the hand-off
handoff_files = \
	$(1)/layout/6_final.gds:$(2)/$(2).gds \
	$(1)/layout/6_final.v:$(2)/$(2).v \
	$(1)/synth/$(2).v:$(2)/$(2).synth.v \
	$(1)/layout/6_final.spef:$(2)/$(2).spef \
	$(foreach corner,$(VIEW_CORNERS),$(1)/views/$(2)_$(corner).lib:$(2)/$(2)_$(corner).lib) \
	$(foreach sdc,$(wildcard constraints/$(2).*.sdc),$(sdc):$(2)/$(notdir $(sdc)))
HANDOFF_FILES := $(call handoff_files,$(DIR),lrc_dir) $(DIR)/views/lrc_dir.lef:lrc_dir/lrc_dir.lef \
	$(call handoff_files,$(TOP),lrc_top) $(TOP)/views/lrc_top.lef:lrc_top/lrc_top.lef \
	$(foreach level,dir top,build/scan/$(level)/chains.json:lrc_$(level)/lrc_$(level).chains.json \
	    build/scan/$(level)/chains.txt:lrc_$(level)/lrc_$(level).chains.txt) \
	scripts/kit_setup.sh:kit/kit_setup.sh doc/kit_removed.csv:kit/kit_removed.csv \
	doc/integration.rst:doc/integration.rst doc/interface.rst:doc/interface.rst
HANDOFF_NAMES := $(foreach pair,$(HANDOFF_FILES),$(word 2,$(subst :, ,$(pair)))) lrc_top/lrc_top.bumps.csv

# Bump positions, from the supply sources that sign-off feeds the grid at
define BUMP_LIST
import sys, tomllib
sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]
print("net,layer,x_um,y_um")
for net in ("VDD", "VSS"):
    for layer, x, y in sources[net]:
        print(f"{net},{layer},{x:.3f},{y:.3f}")
endef
export BUMP_LIST

# The layouts are taken as they stand and never rebuilt from here, because
# a newer flow script would rebuild the top; a missing file stops the copy.
handoff: | $(KIT)/kit.tcl
	rm -rf $(HANDOFF)
	@for pair in $(HANDOFF_FILES); do \
	    source=$${pair%%:*}; name=$${pair#*:}; \
	    [ -f $$source ] || { echo "handoff: FAIL, $$source is missing"; exit 1; }; \
	    mkdir -p $(HANDOFF)/$$(dirname $$name); \
	    cp $$source $(HANDOFF)/$$name; \
	done
	python3 -c "$$BUMP_LIST" signoff/lrc_top.toml > $(HANDOFF)/lrc_top/lrc_top.bumps.csv
	bash scripts/kit_removed.sh $(KIT) > $(HANDOFF)/kit_removed.now
	@diff -q $(HANDOFF)/kit_removed.now doc/kit_removed.csv \
	    || { echo "handoff: FAIL, doc/kit_removed.csv differs from the kit; run scripts/kit_removed.sh"; exit 1; }
	rm $(HANDOFF)/kit_removed.now
	cd $(HANDOFF) && { echo "# size sha256 path"; \
	    echo "# One SPEF a level serves SS, TT and FF, because the kit has one set of extraction rules."; \
	    find . -type f ! -name MANIFEST | sed 's|^\./||' | sort | while read -r file; do \
	        echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file"; \
	    done; } > MANIFEST
	@echo "handoff: $$(grep -vc '^#' $(HANDOFF)/MANIFEST) files in $(HANDOFF)"
	$(MAKE) handoff-check

handoff-check:
	@mkdir -p $(HANDOFF_LOGS)
	python3 scripts/check_handoff.py $(HANDOFF) $(HANDOFF_NAMES) 2>&1 | tee $(HANDOFF_LOGS)/check.log

# The check must fail on a hand-off with a listed file missing, and on one
# with an SLVT cell in a netlist whose manifest entry was written again.
# The copies are hard links, and only the files that a case changes are
# written anew.
handoff-case:
	@test -f $(HANDOFF)/MANIFEST || { echo "handoff-case: FAIL, no hand-off in $(HANDOFF)"; exit 1; }
	@mkdir -p $(HANDOFF_LOGS)
	rm -rf $(HANDOFF_CASE)
	cp -al $(HANDOFF) $(HANDOFF_CASE)
	rm $(HANDOFF_CASE)/lrc_top/lrc_top_TT.lib
	@if python3 scripts/check_handoff.py $(HANDOFF_CASE) $(HANDOFF_NAMES) > $(HANDOFF_LOGS)/case_missing.log 2>&1; then \
	    echo "handoff-case: FAIL, the hand-off without lrc_top_TT.lib passed"; exit 1; \
	fi
	@grep "FAIL" $(HANDOFF_LOGS)/case_missing.log
	rm -rf $(HANDOFF_CASE)
	cp -al $(HANDOFF) $(HANDOFF_CASE)
	sed 's/^\( *\)BUFx4_ASAP7_75t_R /\1BUFx4_ASAP7_75t_SL /' $(HANDOFF)/lrc_top/lrc_top.v > $(HANDOFF_CASE)/planted.v
	mv $(HANDOFF_CASE)/planted.v $(HANDOFF_CASE)/lrc_top/lrc_top.v
	cd $(HANDOFF_CASE) && entry="$$(stat -c %s lrc_top/lrc_top.v) $$(sha256sum lrc_top/lrc_top.v | cut -d' ' -f1) lrc_top/lrc_top.v" \
	    && sed "s|^.* lrc_top/lrc_top.v$$|$$entry|" MANIFEST > MANIFEST.new && mv MANIFEST.new MANIFEST
	@if python3 scripts/check_handoff.py $(HANDOFF_CASE) $(HANDOFF_NAMES) > $(HANDOFF_LOGS)/case_slvt.log 2>&1; then \
	    echo "handoff-case: FAIL, the hand-off with SLVT cells passed"; exit 1; \
	fi
	@grep "FAIL" $(HANDOFF_LOGS)/case_slvt.log
	rm -rf $(HANDOFF_CASE)
	@echo "handoff-case: ok, both bad hand-offs were refused"

# List of what the kit set-up leaves out, for doc/kit_removed.csv
kit-removed: | $(KIT)/kit.tcl
	bash scripts/kit_removed.sh $(KIT) > doc/kit_removed.csv

# The partition's timing models against its routed netlist and parasitics,
# one corner a session
MODEL_COMPARE ?= build/model_compare
model-compare:
	@mkdir -p $(MODEL_COMPARE)
	for corner in $(VIEW_CORNERS); do \
	    for part in routed model; do \
	        PART=$$part CORNER=$$corner NETLIST=$(DIR)/layout/6_final.v SPEF=$(DIR)/layout/6_final.spef \
	            MODEL=$(DIR)/views/lrc_dir_$$corner.lib WORK=$(MODEL_COMPARE) sta -no_init -exit scripts/model_compare.tcl \
	            2>&1 | tee $(MODEL_COMPARE)/$${part}_$$corner.log; \
	    done; \
	    grep -q "model_compare: table in" $(MODEL_COMPARE)/model_$$corner.log || { echo "model-compare: FAIL at $$corner"; exit 1; }; \
	done
