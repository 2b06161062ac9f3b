# Top clock tree, routing and final layout

.PHONY: top-cts top-grt top-route top-final top-eco top-eco-route top-constraints

TOP_LOGS = $(TOP_DIR)/logs/asap7/epc_top/base
TOP_SLOW_LIBERTY = $(call corner_libs,SS) $(TOP_MACRO_LIBS) $(TILE_DIR)/epc_tile_slow.lib
TOP_FAST_LIBERTY = $(call corner_libs,FF) $(TOP_MACRO_LIBS) $(TILE_DIR)/epc_tile_fast.lib

# timing and clock tree of a stage at the slow and the fast corner
# $(call top_report,database,stage,parasitics)
define top_report
	@for corner in slow fast; do \
		LIBERTY="$$(case $$corner in slow) echo '$(TOP_SLOW_LIBERTY)';; fast) echo '$(TOP_FAST_LIBERTY)';; esac)" \
		DATABASE=$(1) SDC=flow/constraints/epc_top.sdc PLATFORM_DIR=$(ASAP7_PLATFORM) CORNER=$$corner \
		PARASITICS=$(3) REPORT=$(TOP_DIR)/$(2)_$$corner.txt \
		$(PNR) flow/scripts/top_report.tcl > $(TOP_DIR)/$(2)_$$corner.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/$(2)_$$corner.log; exit 1; }; \
		head -9 $(TOP_DIR)/$(2)_$$corner.txt; \
	done
endef

# clock trees of clk and hclk, with setup and hold repaired on them
TOP_CTS_INPUTS = $(TOP_DIR)/stamps/place flow/scripts/cts_wires.tcl flow/scripts/cts_repair.tcl \
	flow/scripts/top_cts_macros.tcl flow/scripts/top_cts.tcl flow/scripts/top_insertion.tcl flow/scripts/top_report.tcl \
	flow/scripts/scan_reorder.tcl
top-cts: $(TOP_DIR)/cts.odb
$(TOP_DIR)/stamps/cts: $(TOP_DIR)/stamps/place FORCE
	$(call stamp,$(TOP_CTS_INPUTS),$(MAKEOVERRIDES))
$(TOP_DIR)/cts.odb: $(TOP_DIR)/stamps/cts $(TOP_DIR)/placed.odb
	@echo "clock tree: epc_top"
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts
	cp $(TOP_RESULTS)/4_cts.odb $@
	$(call top_report,$@,cts,placement)

# global route, judged for overflow and timing before detailed routing
top-grt: $(TOP_DIR)/grt.odb
$(TOP_DIR)/stamps/grt: $(TOP_DIR)/stamps/cts FORCE
	$(call stamp,$(TOP_DIR)/stamps/cts flow/scripts/top_route_repair.tcl,$(MAKEOVERRIDES))
$(TOP_DIR)/grt.odb: $(TOP_DIR)/stamps/grt $(TOP_DIR)/cts.odb
	@echo "global route: epc_top"
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) do-5_1_grt
	cp $(TOP_RESULTS)/5_1_grt.odb $@
	@grep -E "GRT-0096|GRT-0115|Total" $(TOP_LOGS)/5_1_grt.log | tail -4
	$(call top_report,$@,grt,global)

# detailed route and fill
top-route: $(TOP_DIR)/routed.odb
$(TOP_DIR)/stamps/route: $(TOP_DIR)/stamps/grt FORCE
	$(call stamp,$(TOP_DIR)/stamps/grt,$(MAKEOVERRIDES))
$(TOP_DIR)/routed.odb: $(TOP_DIR)/stamps/route $(TOP_DIR)/grt.odb
	@echo "detailed route: epc_top"
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@
	@grep -E "DRC violations|Total wire length" $(TOP_LOGS)/5_2_route.log | tail -3

# Final report, layout merged with the tile's GDS, netlist, parasitics
# of each corner and a picture. Sign-off reads the DEF and the GDS.
top-final: $(TOP_DIR)/final.def
$(TOP_DIR)/final.odb: $(TOP_DIR)/routed.odb $(TILE_DIR)/final.gds
	@echo "final: epc_top"
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds
	cp $(TOP_RESULTS)/6_final.odb $@
	cp $(TOP_RESULTS)/6_final.gds $(TOP_DIR)/final.gds
	$(call top_report,$@,final,extraction)
$(TOP_DIR)/final.def: $(TOP_DIR)/final.odb
	DATABASE=$< DEF=$@ $(PNR) flow/scripts/export_def.tcl > $(TOP_DIR)/export_final.log 2>&1
	DATABASE=$< NETLIST=$(TOP_DIR)/final.v $(PNR) flow/scripts/export_netlist.tcl > $(TOP_DIR)/export_final_netlist.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/export_final_netlist.log; exit 1; }
	SLOW_LIBERTY='$(TOP_SLOW_LIBERTY)' FAST_LIBERTY='$(TOP_FAST_LIBERTY)' DATABASE=$< PLATFORM_DIR=$(ASAP7_PLATFORM) \
		SDC=flow/constraints/epc_top.sdc OUTPUT=$(TOP_DIR)/final $(PNR) flow/scripts/top_spef.tcl \
		> $(TOP_DIR)/spef.log 2>&1 || { tail -20 $(TOP_DIR)/spef.log; exit 1; }
	@grep -A8 "^Endpoint" $(TOP_DIR)/spef.log | head -20
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) MACRO_LEFS='$(TOP_LEFS)' DEF=$@ IMAGE=$(TOP_DIR)/final.png \
		$(OPENROAD) -no_init -exit flow/scripts/picture.tcl > $(TOP_DIR)/picture_final.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/picture_final.log; exit 1; }
	@echo "picture: $(TOP_DIR)/final.png"

# ECO on the routed top. Cells on the worst setup paths move to a faster
# threshold voltage of the same footprint, so no wire changes and the
# final layout's parasitics stay valid for the swap. The slow corner
# chooses the swaps and the fast one checks hold, each in its own session.
# The flow's final report and GDS merge then run on the result as a
# variant of their own, and the parasitics are extracted again.
TOP_ECO_RESULTS = $(TOP_DIR)/results/asap7/epc_top/eco
TOP_ECO_SETUP_MARGIN = 20
TOP_ECO_HOLD_MARGIN = 0
TOP_ECO_INPUTS = flow/scripts/top_eco.tcl flow/scripts/export_def.tcl flow/scripts/export_netlist.tcl \
	flow/scripts/top_spef.tcl flow/scripts/top_report.tcl
top-eco: $(TOP_DIR)/eco.def
$(TOP_DIR)/stamps/eco: FORCE
	$(call stamp,$(TOP_ECO_INPUTS),$(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(MAKEOVERRIDES))
$(TOP_DIR)/eco.odb: $(TOP_DIR)/stamps/eco $(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TILE_DIR)/final.gds
	@echo "eco: epc_top"
	@mkdir -p $(TOP_ECO_RESULTS)
	@for corner in slow fast; do \
		LIBERTY="$$(case $$corner in slow) echo '$(TOP_SLOW_LIBERTY)';; fast) echo '$(TOP_FAST_LIBERTY)';; esac)" \
		DATABASE=$(TOP_DIR)/final.odb SPEF=$(TOP_DIR)/final_$$corner.spef SDC=flow/constraints/epc_top.sdc \
		CORNER=$$corner SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
		SWAPS=$(TOP_DIR)/eco_swaps.txt OUTPUT=$$(test $$corner = fast && echo $(TOP_ECO_RESULTS)/6_1_fill.odb) \
		$(PNR) flow/scripts/top_eco.tcl > $(TOP_DIR)/eco_swap_$$corner.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/eco_swap_$$corner.log; exit 1; }; \
		grep "^eco:" $(TOP_DIR)/eco_swap_$$corner.log; \
	done
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(TOP_ECO_RESULTS)/6_final.odb $@
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_DIR)/eco.gds

# DEF, netlist and parasitics of the ECO. The platform has one set of
# extraction rules, so the typical corner's parasitics are the slow ones.
$(TOP_DIR)/eco.def: $(TOP_DIR)/eco.odb
	DATABASE=$< DEF=$@ $(PNR) flow/scripts/export_def.tcl > $(TOP_DIR)/export_eco.log 2>&1
	DATABASE=$< NETLIST=$(TOP_DIR)/eco.v $(PNR) flow/scripts/export_netlist.tcl > $(TOP_DIR)/export_eco_netlist.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/export_eco_netlist.log; exit 1; }
	SLOW_LIBERTY='$(TOP_SLOW_LIBERTY)' FAST_LIBERTY='$(TOP_FAST_LIBERTY)' DATABASE=$< PLATFORM_DIR=$(ASAP7_PLATFORM) \
		SDC=flow/constraints/epc_top.sdc OUTPUT=$(TOP_DIR)/eco $(PNR) flow/scripts/top_spef.tcl \
		> $(TOP_DIR)/eco_spef.log 2>&1 || { tail -20 $(TOP_DIR)/eco_spef.log; exit 1; }
	cp $(TOP_DIR)/eco_slow.spef $(TOP_DIR)/eco_typical.spef
	$(call top_report,$<,eco,extraction)

# Second ECO round on the routed top, with the touched nets routed again
# (top_eco_route.tcl). Clock cells ahead of only the latest sinks move to
# a faster flavour, and those ahead of only the earliest SRAM clock pins
# to a slower one, for insertion delay and skew; the slow corner chooses
# them. Nets over the slew limit, less a margin, get a repeater beside
# their driver, and those routed longer than LONG_NET um a stronger one
# there and a second on their route, midway to the farthest load. The fast corner takes back swaps that make a
# hold path miss and puts buffers ahead of registers fed from ports whose
# hold slack stays under the margin. Input ports that reach logic with no
# buffer get one; test_mode and scan_en are held constant in every
# sign-off mode and are left out. The flow's final report and GDS
# merge run on the result as a variant of their own.
TOP_ECO_ROUTE_RESULTS = $(TOP_DIR)/results/asap7/epc_top/eco_route
TOP_ECO_ROUTE_VARS = LATE_TARGET=17 LATE_FLOOR=9 EARLY_TARGET=-43 EARLY_CEILING=-23 \
	SLEW_LIMIT=320 SLEW_MARGIN=30 HOLD_MARGIN=25 HOLD_STEP=10 CLEAR=3 \
	REPEATER_CELL=BUFx4_ASAP7_75t_R LONG_NET=150 LONG_REPEATER_CELL=BUFx12f_ASAP7_75t_R HOLD_CELL=BUFx2_ASAP7_75t_R \
	PORT_BUFFER_CELL=BUFx4_ASAP7_75t_R PORT_BUFFER_SKIP='test_mode scan_en' \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7
# decaps and fillers of every flavour, as the rows take them beside each Vt
TOP_FILL_MASTERS = $(foreach vt,R L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,\
	$(cell)_ASAP7_75t_$(vt)))
top-eco-route: $(TOP_DIR)/eco_route.def
$(TOP_DIR)/stamps/eco_route: FORCE
	$(call stamp,flow/scripts/top_eco_route.tcl flow/scripts/top_insertion.tcl $(TOP_ECO_INPUTS),$(TOP_ECO_ROUTE_VARS) $(TOP_FILL_MASTERS) $(MAKEOVERRIDES))
$(TOP_DIR)/eco_route.odb: $(TOP_DIR)/stamps/eco_route $(TOP_DIR)/eco.def
	@echo "eco with routing: epc_top"
	@mkdir -p $(TOP_ECO_ROUTE_RESULTS)
	LIBERTY='$(TOP_SLOW_LIBERTY)' STEP=choose CORNER=slow DATABASE=$(TOP_DIR)/eco.odb SPEF=$(TOP_DIR)/eco_slow.spef \
		SDC=flow/constraints/epc_top.sdc PLAN=$(TOP_DIR)/eco_route_plan.txt $(TOP_ECO_ROUTE_VARS) \
		$(PNR) flow/scripts/top_eco_route.tcl > $(TOP_DIR)/eco_route_choose.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/eco_route_choose.log; exit 1; }
	LIBERTY='$(TOP_FAST_LIBERTY)' STEP=check CORNER=fast DATABASE=$(TOP_DIR)/eco.odb SPEF=$(TOP_DIR)/eco_fast.spef \
		SDC=flow/constraints/epc_top.sdc PLAN=$(TOP_DIR)/eco_route_plan.txt $(TOP_ECO_ROUTE_VARS) \
		$(PNR) flow/scripts/top_eco_route.tcl > $(TOP_DIR)/eco_route_check.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/eco_route_check.log; exit 1; }
	@grep -h "^eco: [a-z]* *[a-z]* *setup\|^eco: clk\|kept\|planned" $(TOP_DIR)/eco_route_choose.log $(TOP_DIR)/eco_route_check.log
	LIBERTY='$(TOP_SLOW_LIBERTY)' STEP=apply CORNER=slow DATABASE=$(TOP_DIR)/eco.odb \
		SDC=flow/constraints/epc_top.sdc PLAN=$(TOP_DIR)/eco_route_plan.txt $(TOP_ECO_ROUTE_VARS) \
		PLATFORM_DIR=$(ASAP7_PLATFORM) FILL_MASTERS='$(TOP_FILL_MASTERS)' DRC_REPORT=$(TOP_DIR)/eco_route_drc.rpt \
		OUTPUT=$(TOP_ECO_ROUTE_RESULTS)/6_1_fill.odb \
		$(PNR) flow/scripts/top_eco_route.tcl > $(TOP_DIR)/eco_route_apply.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/eco_route_apply.log; exit 1; }
	@grep -h "^eco:\|violations" $(TOP_DIR)/eco_route_apply.log | tail -8
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_ROUTE_RESULTS)/6_1_fill.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco_route do-6_report do-gds
	cp $(TOP_ECO_ROUTE_RESULTS)/6_final.odb $@
	cp $(TOP_ECO_ROUTE_RESULTS)/6_final.gds $(TOP_DIR)/eco_route.gds

$(TOP_DIR)/eco_route.def: $(TOP_DIR)/eco_route.odb
	DATABASE=$< DEF=$@ $(PNR) flow/scripts/export_def.tcl > $(TOP_DIR)/export_eco_route.log 2>&1
	DATABASE=$< NETLIST=$(TOP_DIR)/eco_route.v $(PNR) flow/scripts/export_netlist.tcl \
		> $(TOP_DIR)/export_eco_route_netlist.log 2>&1 || { tail -20 $(TOP_DIR)/export_eco_route_netlist.log; exit 1; }
	SLOW_LIBERTY='$(TOP_SLOW_LIBERTY)' FAST_LIBERTY='$(TOP_FAST_LIBERTY)' DATABASE=$< PLATFORM_DIR=$(ASAP7_PLATFORM) \
		SDC=flow/constraints/epc_top.sdc OUTPUT=$(TOP_DIR)/eco_route $(PNR) flow/scripts/top_spef.tcl \
		> $(TOP_DIR)/eco_route_spef.log 2>&1 || { tail -20 $(TOP_DIR)/eco_route_spef.log; exit 1; }
	cp $(TOP_DIR)/eco_route_slow.spef $(TOP_DIR)/eco_route_typical.spef
	$(call top_report,$<,eco_route,extraction)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) MACRO_LEFS='$(TOP_LEFS)' DEF=$@ IMAGE=$(TOP_DIR)/eco_route.png \
		$(OPENROAD) -no_init -exit flow/scripts/picture.tcl > $(TOP_DIR)/picture_eco_route.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/picture_eco_route.log; exit 1; }

# constraints of both modes, macros and supplies of the placed top
TOP_MODES = func=flow/constraints/epc_top.sdc shift=flow/constraints/epc_top_shift.sdc
top-constraints: $(TOP_DIR)/placed.odb
	@echo "constraint check: epc_top"
	@DATABASE=$< MODES='$(TOP_MODES)' LIBERTY='$(TOP_SLOW_LIBERTY)' REPORT=$(TOP_DIR)/check_placed.txt \
		$(PNR) scripts/check_placed.tcl
