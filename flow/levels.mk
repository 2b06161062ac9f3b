# Tile views, top layout and the checks of both levels

.PHONY: tile-views tile-gating tile-timing top-floorplan top-place top-check top-gating top-timing

ASAP7_PLATFORM = $(FLOW_HOME)/platforms/asap7

# standard-cell Liberty of one corner (SS, TT or FF), all three Vt flavours
corner_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(ASAP7_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
LIBRARY_CORNER_slow = SS
LIBRARY_CORNER_typical = TT
LIBRARY_CORNER_fast = FF

# macro abstracts, for pictures
SRAM_LEFS = $(addprefix $(ASAP7_PLATFORM)/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeram7_256x32.lef)

# tile clock tree, routing, final layout and views
include flow/tile.mk

# share of flops behind clock gates, and timing at the slow corner
tile-gating: $(TILE_DIR)/placed.odb
	@DATABASE=$< REPORT=$(TILE_DIR)/clock_gating.txt $(PNR) flow/scripts/check_clock_gating.tcl
tile-timing: $(TILE_DIR)/placed.odb
	@LIBERTY='$(call corner_libs,SS)' DATABASE=$< SDC=flow/constraints/epc_tile.sdc PLATFORM_DIR=$(ASAP7_PLATFORM) \
		REPORT=$(TILE_DIR)/placed_timing.txt $(PNR) flow/scripts/report_placed.tcl > $(TILE_DIR)/placed_timing.log 2>&1 \
		|| { tail -20 $(TILE_DIR)/placed_timing.log; exit 1; }
	@head -6 $(TILE_DIR)/placed_timing.txt

# top, placed with the tile's views
TOP_CONFIG = flow/epc_top/config.mk
TOP_RESULTS = $(TOP_DIR)/results/asap7/epc_top/base
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
	WORK_HOME=$(CURDIR)/$(TOP_DIR) FLOW_HOME=$(FLOW_HOME) $(ORFS_TOOL_VARS) DONT_USE_CELLS='$(DONT_USE)'
TOP_LEFS = $(SRAM_LEFS) $(CURDIR)/$(TILE_DIR)/epc_tile.lef
# the top's last stage, whose layout, netlist and parasitics are judged:
# the second ECO round, with routing (flow/top.mk)
TOP_FINAL = eco_route

TOP_FLOORPLAN_INPUTS = $(TOP_DIR)/stamps/synth $(TILE_VIEW_FILES) $(TOP_CONFIG) flow/epc_top/layout.mk \
	flow/constraints/epc_top.sdc flow/scripts/dont_use.tcl flow/scripts/top_floorplan.tcl flow/scripts/scan_swap.tcl \
	flow/scripts/top_pdn.tcl flow/scripts/top_rows.tcl tools/tools.mk
top-floorplan: $(TOP_DIR)/floorplan.def
$(TOP_DIR)/stamps/floorplan: $(TOP_DIR)/stamps/synth $(TILE_VIEW_FILES) FORCE
	$(call stamp,$(TOP_FLOORPLAN_INPUTS),$(DONT_USE) $(MAKEOVERRIDES))
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/stamps/floorplan $(TOP_DIR)/synth/epc_top.v
	@echo "floorplan: epc_top"
	$(TOP_ORFS) clean_synth clean_floorplan
	$(TOP_ORFS) do-yosys do-1_synth do-floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $@

TOP_PLACE_INPUTS = $(TOP_DIR)/stamps/floorplan flow/scripts/top_pins.tcl flow/scripts/scan_stitch.tcl \
	flow/scripts/scan_enable_tree.tcl flow/scripts/check_constraints.tcl flow/scripts/place_repair.tcl
top-place: $(TOP_DIR)/placed.def
$(TOP_DIR)/stamps/place: $(TOP_DIR)/stamps/floorplan FORCE
	$(call stamp,$(TOP_PLACE_INPUTS),$(MAKEOVERRIDES))
$(TOP_DIR)/placed.odb: $(TOP_DIR)/stamps/place $(TOP_DIR)/floorplan.odb
	@echo "placement: epc_top"
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place
	cp $(TOP_RESULTS)/3_place.odb $@

# DEF and picture of each stage
$(TOP_DIR)/%.def: $(TOP_DIR)/%.odb
	DATABASE=$< DEF=$@ $(PNR) flow/scripts/export_def.tcl > $(TOP_DIR)/export_$*.log 2>&1
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) MACRO_LEFS='$(TOP_LEFS)' DEF=$@ IMAGE=$(TOP_DIR)/$*.png \
		$(OPENROAD) -no_init -exit flow/scripts/picture.tcl > $(TOP_DIR)/picture_$*.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/picture_$*.log; exit 1; }
	@echo "picture: $(TOP_DIR)/$*.png"

# floorplan, scan and gating targets of the placed top, and its timing
top-check: $(TOP_DIR)/placed.odb
	@echo "floorplan check: epc_top"
	DATABASE=$< CONFIG='$(TOP_CONFIG) flow/epc_top/layout.mk' REPORT=$(TOP_DIR)/check_floorplan.txt \
		$(PNR) scripts/check_floorplan.tcl
top-gating: $(TOP_DIR)/placed.odb
	@DATABASE=$< REPORT=$(TOP_DIR)/clock_gating.txt $(PNR) flow/scripts/check_clock_gating.tcl
top-timing: $(TOP_DIR)/placed.odb $(TILE_DIR)/epc_tile_slow.lib
	@LIBERTY='$(call corner_libs,SS) $(TOP_MACRO_LIBS) $(TILE_DIR)/epc_tile_slow.lib' DATABASE=$< \
		SDC=flow/constraints/epc_top.sdc PLATFORM_DIR=$(ASAP7_PLATFORM) REPORT=$(TOP_DIR)/placed_timing.txt \
		$(PNR) flow/scripts/report_placed.tcl > $(TOP_DIR)/placed_timing.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/placed_timing.log; exit 1; }
	@head -6 $(TOP_DIR)/placed_timing.txt

# clock tree, routing and final layout of the top
include flow/top.mk
