# Hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF,
# netlists, SPEF and the constraints of each mode

.PHONY: handoff top-views

HANDOFF := build/handoff
MODES := func shift

top-views: $(TOP)/views/lrc_top_SS.lib
$(TOP)/views/lrc_top_SS.lib: $(TOP)/layout/6_final.def flow/top_views.tcl $(DIR)/views/lrc_dir_SS.lib
	@mkdir -p $(TOP)/logs
	for corner in SS TT FF; do \
	    VIEW_CORNER=$$corner RESULTS=$(TOP)/layout VIEWS=$(TOP)/views BLOCK_LEF=$(DIR)/views/lrc_dir.lef \
	        BLOCK_LIB=$(DIR)/views/lrc_dir_$$corner.lib $(call route,flow/top_views.tcl) \
	        2>&1 | tee $(TOP)/logs/9_views_$$corner.log || exit 1; \
	done

handoff: $(DIR)/layout/6_final.gds $(DIR)/views/lrc_dir_SS.lib $(TOP)/layout/6_final.gds $(TOP)/views/lrc_top_SS.lib
	rm -rf $(HANDOFF)
	@for level in lrc_dir lrc_top; do mkdir -p $(HANDOFF)/$$level; done
	cp $(DIR)/layout/6_final.gds $(HANDOFF)/lrc_dir/lrc_dir.gds
	cp $(DIR)/layout/6_final.v $(HANDOFF)/lrc_dir/lrc_dir.v
	cp $(DIR)/synth/lrc_dir.v $(HANDOFF)/lrc_dir/lrc_dir.synth.v
	cp $(DIR)/layout/6_final.spef $(HANDOFF)/lrc_dir/lrc_dir.spef
	cp $(DIR)/views/lrc_dir.lef $(DIR)/views/lrc_dir_SS.lib $(DIR)/views/lrc_dir_TT.lib $(DIR)/views/lrc_dir_FF.lib \
	    $(HANDOFF)/lrc_dir/
	cp $(TOP)/layout/6_final.gds $(HANDOFF)/lrc_top/lrc_top.gds
	cp $(TOP)/layout/6_final.v $(HANDOFF)/lrc_top/lrc_top.v
	cp $(TOP)/synth/lrc_top.v $(HANDOFF)/lrc_top/lrc_top.synth.v
	cp $(TOP)/layout/6_final.spef $(HANDOFF)/lrc_top/lrc_top.spef
	cp $(TOP)/views/lrc_top.lef $(TOP)/views/lrc_top_SS.lib $(TOP)/views/lrc_top_TT.lib $(TOP)/views/lrc_top_FF.lib \
	    $(HANDOFF)/lrc_top/
	for level in lrc_dir lrc_top; do \
	    for mode in $(MODES); do cp constraints/$$level.$$mode.sdc $(HANDOFF)/$$level/; done; \
	done
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF)"
