# Partition layout from placement to GDS, and its sign-off run

.PHONY: cts-dir route-dir final-dir gds-dir signoff-dir picture-dir

LAYOUT_STAGE = RESULTS=$(DIR)/layout REPORTS=$(DIR)/reports $(call route,$(1)) 2>&1 | tee $(DIR)/logs/$(2).log
LAYOUT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(KIT)/lef/asap7sc7p5t_*.lef) $(KIT)/lef/fakeram_256x64.lef \
	$(KIT)/lef/fakeregfile_128x64.lef

# Clock tree, with setup and hold repair at SS and FF
cts-dir: $(DIR)/layout/4_cts.odb
$(DIR)/layout/4_cts.odb: $(DIR)/layout/3_place.odb flow/dir_cts.tcl flow/corners.tcl flow/checks.tcl constraints/lrc_dir.func.sdc
	$(call LAYOUT_STAGE,flow/dir_cts.tcl,4_cts)
	$(CHECK_LOG) $(DIR)/logs/4_cts.log

# Global and detailed route on M2 to M6
route-dir: $(DIR)/layout/5_route.odb
$(DIR)/layout/5_route.odb: $(DIR)/layout/4_cts.odb flow/dir_route.tcl flow/corners.tcl flow/checks.tcl
	$(call LAYOUT_STAGE,flow/dir_route.tcl,5_route)
	$(CHECK_LOG) $(DIR)/logs/5_route.log

# Fill, supplies, parasitics and the final timing
final-dir: $(DIR)/layout/6_final.def
$(DIR)/layout/6_final.def: $(DIR)/layout/5_route.odb flow/dir_finish.tcl flow/corners.tcl flow/checks.tcl
	$(call LAYOUT_STAGE,flow/dir_finish.tcl,6_final)
	$(CHECK_LOG) $(DIR)/logs/6_final.log

# GDS with the kit's cells; the memories have no layout and stay empty
gds-dir: $(DIR)/layout/6_final.gds
$(DIR)/layout/6_final.gds: $(DIR)/layout/6_final.def scripts/def_to_gds.py $(KIT)/KLayout/asap7.lyt
	klayout -b -zz -r scripts/def_to_gds.py -rd design=$< -rd out=$@ -rd layers=$(KIT)/KLayout/asap7.lyt \
	    -rd lefs="$(LAYOUT_LEFS)" -rd gds="$(wildcard $(KIT)/gds/*.gds)" -rd allow_empty='fake(ram|regfile)_.*' \
	    2>&1 | tee $(DIR)/logs/7_gds.log

# The partition's views come from the routed database once it exists.
$(DIR)/views/lrc_dir_SS.lib: $(wildcard $(DIR)/layout/6_final.def)

# Picture of the routed partition for the run records
picture-dir: $(DIR)/layout/6_final.def
	@mkdir -p build/pictures
	DEF=$< PICTURE=build/pictures/lrc_dir_route.png WIRES=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/picture.tcl
	magick build/pictures/lrc_dir_route.png -resize 900x -colors 16 runs/lrc_dir_route.png

# Whole sign-off run of the partition; it needs about 36 GB.
signoff-dir: $(DIR)/layout/6_final.gds
	signoff run signoff/lrc_dir.toml --out build/signoff/dir_full -j 8 --record 2>&1 | tee $(DIR)/logs/8_signoff.log

# Top clock trees, routing, fill and GDS, on the routed partition's views
TOP_CORNER_VIEWS := BLOCK_LEF=$(DIR)/views/lrc_dir.lef BLOCK_LIB_SS=$(DIR)/views/lrc_dir_SS.lib \
	BLOCK_LIB_FF=$(DIR)/views/lrc_dir_FF.lib
TOP_STAGE = RESULTS=$(TOP)/layout REPORTS=$(TOP)/reports $(TOP_CORNER_VIEWS) $(call route,$(1)) 2>&1 | tee $(TOP)/logs/$(2).log

.PHONY: cts-top route-top eco-top final-top gds-top signoff-top picture-top

cts-top: $(TOP)/layout/4_cts.odb
$(TOP)/layout/4_cts.odb: $(TOP)/layout/3_place.odb flow/top_cts.tcl flow/top_trunk.tcl flow/top_balance.tcl flow/top_fences.tcl \
	flow/top_reports.tcl flow/top_corners.tcl flow/corners.tcl flow/checks.tcl flow/top_leaf_trim.tcl \
	constraints/lrc_top.func.sdc $(DIR)/views/lrc_dir_SS.lib $(DIR)/views/lrc_dir_FF.lib
	$(call TOP_STAGE,flow/top_cts.tcl,4_cts)
	$(CHECK_LOG) $(TOP)/logs/4_cts.log

route-top: $(TOP)/layout/5_route.odb
$(TOP)/layout/5_route.odb: $(TOP)/layout/4_cts.odb flow/top_route.tcl flow/top_fences.tcl flow/top_reports.tcl flow/top_balance.tcl \
	flow/top_corners.tcl flow/checks.tcl
	$(call TOP_STAGE,flow/top_route.tcl,5_route)
	$(CHECK_LOG) $(TOP)/logs/5_route.log

eco-top: $(TOP)/layout/5_eco.odb
$(TOP)/layout/5_eco.odb: $(TOP)/layout/5_route.odb flow/top_eco.tcl flow/top_fences.tcl flow/top_reports.tcl flow/top_balance.tcl \
	flow/top_corners.tcl flow/checks.tcl
	$(call TOP_STAGE,flow/top_eco.tcl,5_eco)
	$(CHECK_LOG) $(TOP)/logs/5_eco.log

# The ECO stage's port slack reader must stop where a port has no timed path
.PHONY: eco-port-case
eco-port-case:
	$(call TOP_STAGE,flow/eco_port_case.tcl,eco_port_case)

# The ECO stage must stop on a feed that the trim cannot bring back, and on a
# port register far from the top's mean
.PHONY: eco-trim-case
eco-trim-case:
	$(call TOP_STAGE,flow/eco_trim_case.tcl,eco_trim_case)

final-top: $(TOP)/layout/6_final.def
$(TOP)/layout/6_final.def: $(TOP)/layout/5_eco.odb flow/top_finish.tcl flow/top_reports.tcl flow/top_balance.tcl \
	flow/top_corners.tcl flow/checks.tcl
	$(call TOP_STAGE,flow/top_finish.tcl,6_final)
	$(CHECK_LOG) $(TOP)/logs/6_final.log

# The top's GDS holds the partition's own GDS in place of its abstract
gds-top: $(TOP)/layout/6_final.gds
$(TOP)/layout/6_final.gds: $(TOP)/layout/6_final.def $(DIR)/layout/6_final.gds scripts/def_to_gds.py
	klayout -b -zz -r scripts/def_to_gds.py -rd design=$< -rd out=$@ -rd layers=$(KIT)/KLayout/asap7.lyt \
	    -rd lefs="$(LAYOUT_LEFS) $(DIR)/views/lrc_dir.lef" -rd gds="$(wildcard $(KIT)/gds/*.gds)" -rd blocks=$(DIR)/layout/6_final.gds \
	    -rd allow_empty='fake(ram|regfile)_.*' 2>&1 | tee $(TOP)/logs/7_gds.log

picture-top: $(TOP)/layout/6_final.def
	@mkdir -p build/pictures
	DEF=$< PICTURE=build/pictures/lrc_top_route.png WIRES=1 BLOCK_LEF=$(DIR)/views/lrc_dir.lef QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) scripts/picture.tcl
	magick build/pictures/lrc_top_route.png -resize 900x -colors 16 runs/lrc_top_route.png

# Whole sign-off run of the top; the partition's run must have passed first.
signoff-top: $(TOP)/layout/6_final.gds
	signoff run signoff/lrc_top.toml --out build/signoff/top_full -j 8 --record 2>&1 | tee $(TOP)/logs/8_signoff.log
