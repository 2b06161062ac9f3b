# Tile clock tree, routing, final layout and views

.PHONY: tile-cts tile-grt tile-route tile-final tile-views

TILE_LOGS = $(TILE_DIR)/logs/asap7/epc_tile/base

# timing of a stage at the slow and the fast corner
# $(call tile_report,database,stage,parasitics)
define tile_report
	@for corner in slow fast; do \
		LIBERTY="$$(case $$corner in slow) echo '$(call corner_libs,SS)';; fast) echo '$(call corner_libs,FF)';; esac)" \
		DATABASE=$(1) SDC=flow/constraints/epc_tile.sdc PLATFORM_DIR=$(ASAP7_PLATFORM) CORNER=$$corner \
		PARASITICS=$(3) REPORT=$(TILE_DIR)/$(2)_$$corner.txt \
		$(PNR) flow/scripts/report_stage.tcl > $(TILE_DIR)/$(2)_$$corner.log 2>&1 \
		|| { tail -20 $(TILE_DIR)/$(2)_$$corner.log; exit 1; }; \
		head -6 $(TILE_DIR)/$(2)_$$corner.txt; \
	done
endef

# clock tree, with setup and hold repaired on the built tree
TILE_CTS_INPUTS = $(TILE_DIR)/stamps/place flow/scripts/cts_wires.tcl flow/scripts/cts_repair.tcl \
	flow/scripts/report_stage.tcl
tile-cts: $(TILE_DIR)/cts.odb
$(TILE_DIR)/stamps/cts: $(TILE_DIR)/stamps/place FORCE
	$(call stamp,$(TILE_CTS_INPUTS),$(MAKEOVERRIDES))
$(TILE_DIR)/cts.odb: $(TILE_DIR)/stamps/cts $(TILE_DIR)/placed.odb
	@echo "clock tree: epc_tile"
	$(TILE_ORFS) clean_cts
	$(TILE_ORFS) do-cts
	cp $(TILE_RESULTS)/4_cts.odb $@
	$(call tile_report,$@,cts,placement)

# global route, judged for overflow before detailed routing starts
tile-grt: $(TILE_DIR)/grt.odb
$(TILE_DIR)/stamps/grt: $(TILE_DIR)/stamps/cts FORCE
	$(call stamp,$(TILE_DIR)/stamps/cts,$(MAKEOVERRIDES))
$(TILE_DIR)/grt.odb: $(TILE_DIR)/stamps/grt $(TILE_DIR)/cts.odb
	@echo "global route: epc_tile"
	$(TILE_ORFS) clean_route
	$(TILE_ORFS) do-5_1_grt
	cp $(TILE_RESULTS)/5_1_grt.odb $@
	@grep -E "GRT-9010|GRT-9011" $(TILE_LOGS)/5_1_grt.log | tail -2
	$(call tile_report,$@,grt,global_routing)

# detailed route, timing repair on the extracted wires, and fill
tile-route: $(TILE_DIR)/routed.odb
$(TILE_DIR)/stamps/route: $(TILE_DIR)/stamps/grt FORCE
	$(call stamp,$(TILE_DIR)/stamps/grt flow/scripts/route_repair.tcl,$(MAKEOVERRIDES))
$(TILE_DIR)/routed.odb: $(TILE_DIR)/stamps/route $(TILE_DIR)/grt.odb
	@echo "detailed route: epc_tile"
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TILE_RESULTS)/5_route.odb $@
	@grep -E "DRT-0199" $(TILE_LOGS)/5_2_route.log | tail -1

# Final report, layout and netlist. Sign-off reads the DEF and the GDS.
tile-final: $(TILE_DIR)/final.def
$(TILE_DIR)/final.odb: $(TILE_DIR)/routed.odb
	@echo "final: epc_tile"
	$(TILE_ORFS) do-finish
	$(TILE_ORFS) do-gds
	cp $(TILE_RESULTS)/6_final.odb $@
	$(call tile_report,$@,final,extraction)
$(TILE_DIR)/final.def: $(TILE_DIR)/final.odb
	cp $(TILE_RESULTS)/6_final.def $@
	cp $(TILE_RESULTS)/6_final.gds $(TILE_DIR)/final.gds
	DATABASE=$< NETLIST=$(TILE_DIR)/final.v $(PNR) flow/scripts/export_netlist.tcl > $(TILE_DIR)/export_final_netlist.log 2>&1 \
		|| { tail -20 $(TILE_DIR)/export_final_netlist.log; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$@ IMAGE=$(TILE_DIR)/final.png $(OPENROAD) -no_init -exit \
		flow/scripts/picture.tcl > $(TILE_DIR)/picture_final.log 2>&1 || { tail -20 $(TILE_DIR)/picture_final.log; exit 1; }
	@echo "picture: $(TILE_DIR)/final.png"

# Abstract and timing views for the top, from the routed tile. Each corner
# is timed in a session of its own, which also writes the tile's
# parasitics at that corner for the top's flat timing.
TILE_VIEW_FILES = $(TILE_DIR)/epc_tile.lef $(foreach corner,slow typical fast,$(TILE_DIR)/epc_tile_$(corner).lib)
tile-views: $(TILE_VIEW_FILES)
$(TILE_DIR)/epc_tile.lef: $(TILE_DIR)/final.odb flow/scripts/block_views.tcl
	@echo "abstract: $@"
	@VIEW=lef DATABASE=$< BLOCK_LAYERS='M1 M2 M3 M4 M5 M6' OUTPUT=$@ \
		$(PNR) flow/scripts/block_views.tcl > $(TILE_DIR)/views_lef.log 2>&1 || { tail -20 $(TILE_DIR)/views_lef.log; exit 1; }
$(TILE_DIR)/epc_tile_%.lib: $(TILE_DIR)/final.odb flow/scripts/block_views.tcl flow/constraints/epc_tile.sdc
	@echo "timing view: $@"
	@VIEW=$* LIBERTY='$(call corner_libs,$(LIBRARY_CORNER_$*))' DATABASE=$< SDC=flow/constraints/epc_tile.sdc \
		PLATFORM_DIR=$(ASAP7_PLATFORM) OUTPUT=$@ SPEF=$(TILE_DIR)/epc_tile_$*.spef \
		$(PNR) flow/scripts/block_views.tcl > $(TILE_DIR)/views_$*.log 2>&1 || { tail -20 $(TILE_DIR)/views_$*.log; exit 1; }
$(TILE_DIR)/epc_tile_%.spef: $(TILE_DIR)/epc_tile_%.lib ;

# the whole tile, to GDS and views
tile: tile-final tile-views
