# Hand-off views of the tile and the top

.PHONY: views tile-handoff top-handoff views-check views-check-timing views-check-abstract

VIEWS_DIR = build/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
TILE_VIEWS_DIR = $(VIEWS_DIR)/epc_tile
TOP_VIEWS_DIR = $(VIEWS_DIR)/epc_top
VIEWS_LOGS = $(VIEWS_DIR)/logs

# The views are made from the final layouts as they stand. Their inputs
# are named by absolute path, so that make compares times with them but
# never starts a layout stage for a view; build the layouts first (make
# tile top-eco-route, or make signoff).
TILE_FINAL = $(CURDIR)/$(TILE_DIR)
TOP_FINAL_BASE = $(CURDIR)/$(TOP_DIR)/$(TOP_FINAL)

# constraints of each mode, and the cells of one corner at each level
MODE_SDC_epc_tile_func = flow/constraints/epc_tile.sdc
MODE_SDC_epc_tile_shift = flow/constraints/epc_tile_shift.sdc
MODE_SDC_epc_top_func = flow/constraints/epc_top.sdc
MODE_SDC_epc_top_shift = flow/constraints/epc_top_shift.sdc
tile_view_libs = $(call corner_libs,$(LIBRARY_CORNER_$(1)))
top_view_libs = $(call corner_libs,$(LIBRARY_CORNER_$(1))) $(TOP_MACRO_LIBS) $(TILE_FINAL)/epc_tile_$(1).lib

TILE_HANDOFF = $(addprefix $(TILE_VIEWS_DIR)/epc_tile,.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),_$(mode).sdc))
TOP_HANDOFF = $(addprefix $(TOP_VIEWS_DIR)/epc_top,.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),_$(mode).sdc))

views: tile-handoff top-handoff
	@ls -l $(TILE_HANDOFF) $(TOP_HANDOFF) | awk '{printf "views: %12d  %s\n", $$5, $$NF}'
tile-handoff: $(TILE_HANDOFF)
top-handoff: $(TOP_HANDOFF)

# Tile. Its layout, abstract, timing views and parasitics are those that
# the top was built with, so they are copied.
$(TILE_VIEWS_DIR)/epc_tile.gds: $(TILE_FINAL)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@
$(TILE_VIEWS_DIR)/epc_tile.v: $(TILE_FINAL)/final.v
	@mkdir -p $(dir $@)
	cp $< $@
$(TILE_VIEWS_DIR)/epc_tile.lef: $(TILE_FINAL)/epc_tile.lef
	@mkdir -p $(dir $@)
	cp $< $@
$(TILE_VIEWS_DIR)/epc_tile_%.lib: $(TILE_FINAL)/epc_tile_%.lib
	@mkdir -p $(dir $@)
	cp $< $@
$(TILE_VIEWS_DIR)/epc_tile_%.spef: $(TILE_FINAL)/epc_tile_%.spef
	@mkdir -p $(dir $@)
	cp $< $@

# constraints of a mode, written with resolved port delays and read back alone
# $(call mode_sdc,level,mode,database,netlist,slow parasitics,slow libraries)
define mode_sdc
	@mkdir -p $(dir $@) $(VIEWS_LOGS)
	@echo "constraints: $(1) $(2)"
	@STEP=write MODE=$(2) LIBERTY='$(6)' DATABASE=$(3) SPEF=$(5) SDC=$(MODE_SDC_$(1)_$(2)) WORK=$(VIEWS_LOGS) OUTPUT=$@ \
		$(PNR) flow/scripts/mode_sdc.tcl > $(VIEWS_LOGS)/$(1)_$(2)_sdc.log 2>&1 || { tail -20 $(VIEWS_LOGS)/$(1)_$(2)_sdc.log; exit 1; }
	@STEP=check DESIGN=$(1) LIBERTY='$(6)' NETLIST=$(4) SPEF=$(5) WORK=$(VIEWS_LOGS) OUTPUT=$@ \
		$(PNR) flow/scripts/mode_sdc.tcl > $(VIEWS_LOGS)/$(1)_$(2)_sdc_check.log 2>&1 \
		|| { tail -20 $(VIEWS_LOGS)/$(1)_$(2)_sdc_check.log; rm -f $@; exit 1; }
	@grep -E "slack .* apart|^constraints" $(VIEWS_LOGS)/$(1)_$(2)_sdc_check.log
endef
$(TILE_VIEWS_DIR)/epc_tile_%.sdc: $(TILE_FINAL)/final.odb $(TILE_FINAL)/final.v $(TILE_FINAL)/epc_tile_slow.spef \
		flow/scripts/mode_sdc.tcl flow/constraints/epc_tile.sdc flow/constraints/epc_tile_shift.sdc
	$(call mode_sdc,epc_tile,$*,$(TILE_FINAL)/final.odb,$(TILE_FINAL)/final.v,$(TILE_FINAL)/epc_tile_slow.spef,$(call tile_view_libs,slow))

# Top. The last stage's GDS already holds the tiles' layout, which the
# merge check confirms before the copy.
$(TOP_VIEWS_DIR)/epc_top.gds: $(TOP_FINAL_BASE).gds $(TILE_FINAL)/final.gds flow/scripts/check_merge.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/scripts/check_merge.py $(TOP_FINAL_BASE).gds epc_top $(TILE_FINAL)/final.gds epc_tile
	cp $< $@
$(TOP_VIEWS_DIR)/epc_top.v: $(TOP_FINAL_BASE).v
	@mkdir -p $(dir $@)
	cp $< $@
$(TOP_VIEWS_DIR)/epc_top_%.spef: $(TOP_FINAL_BASE)_%.spef
	@mkdir -p $(dir $@)
	cp $< $@

# abstract and timing views, each in a session of its own
$(TOP_VIEWS_DIR)/epc_top.lef: $(TOP_FINAL_BASE).odb flow/scripts/top_views.tcl
	@mkdir -p $(dir $@) $(VIEWS_LOGS)
	@echo "abstract: $@"
	@VIEW=lef DATABASE=$< BLOCK_LAYERS='M1 M2 M3 M4 M5 M6 M7' OUTPUT=$@ \
		$(PNR) flow/scripts/top_views.tcl > $(VIEWS_LOGS)/epc_top_lef.log 2>&1 || { tail -20 $(VIEWS_LOGS)/epc_top_lef.log; exit 1; }
$(TOP_VIEWS_DIR)/epc_top_%.lib: $(TOP_FINAL_BASE).odb $(TOP_FINAL_BASE)_%.spef $(TILE_FINAL)/epc_tile_%.lib \
		flow/scripts/top_views.tcl flow/constraints/epc_top.sdc
	@mkdir -p $(dir $@) $(VIEWS_LOGS)
	@echo "timing view: $@"
	@VIEW=$* LIBERTY='$(call top_view_libs,$*)' DATABASE=$< SPEF=$(TOP_FINAL_BASE)_$*.spef \
		SDC=flow/constraints/epc_top.sdc WORK=$(VIEWS_LOGS) OUTPUT=$@ \
		$(PNR) flow/scripts/top_views.tcl > $(VIEWS_LOGS)/epc_top_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/epc_top_$*.log; exit 1; }

$(TOP_VIEWS_DIR)/epc_top_%.sdc: $(TOP_FINAL_BASE).odb $(TOP_FINAL_BASE).v $(TOP_FINAL_BASE)_slow.spef \
		$(TILE_FINAL)/epc_tile_slow.lib flow/scripts/mode_sdc.tcl flow/constraints/epc_top.sdc flow/constraints/epc_top_shift.sdc
	$(call mode_sdc,epc_top,$*,$(TOP_FINAL_BASE).odb,$(TOP_FINAL_BASE).v,$(TOP_FINAL_BASE)_slow.spef,$(call top_view_libs,slow))

# Checks of the views: the top's timing view against flat timing of the
# routed top at each corner, and both abstracts against the floorplan.
# VIEW_CHECK_INPUT names another copy of the view or abstract to check.
VIEW_CHECK_DIR = $(VIEWS_DIR)/checks
views-check: views-check-timing views-check-abstract
views-check-timing: $(addprefix views-check-timing-,$(VIEW_CORNERS))
views-check-timing-%: $(TOP_HANDOFF) FORCE
	@mkdir -p $(VIEW_CHECK_DIR)
	@echo "view timing check: $*"
	@CORNER=$* STEP=flat VIEW=$(or $(VIEW_CHECK_INPUT),$(TOP_VIEWS_DIR)/epc_top_$*.lib) SDC=$(TOP_VIEWS_DIR)/epc_top_func.sdc \
		LIBERTY='$(call top_view_libs,$*)' NETLIST=$(TOP_VIEWS_DIR)/epc_top.v SPEF=$(TOP_VIEWS_DIR)/epc_top_$*.spef \
		WRAPPER=$(VIEW_CHECK_DIR)/epc_top_view.v FLAT_VALUES=$(VIEW_CHECK_DIR)/flat_$*.txt \
		$(PNR) scripts/check_view_timing.tcl > $(VIEW_CHECK_DIR)/timing_flat_$*.log 2>&1 \
		|| { tail -20 $(VIEW_CHECK_DIR)/timing_flat_$*.log; exit 1; }
	@grep "without an arc" $(VIEW_CHECK_DIR)/timing_flat_$*.log | cut -c1-200
	@status=0; CORNER=$* STEP=view VIEW=$(or $(VIEW_CHECK_INPUT),$(TOP_VIEWS_DIR)/epc_top_$*.lib) SDC=$(TOP_VIEWS_DIR)/epc_top_func.sdc \
		LIBERTY=$(or $(VIEW_CHECK_INPUT),$(TOP_VIEWS_DIR)/epc_top_$*.lib) \
		WRAPPER=$(VIEW_CHECK_DIR)/epc_top_view.v FLAT_VALUES=$(VIEW_CHECK_DIR)/flat_$*.txt REPORT=$(VIEW_CHECK_DIR)/timing_$*.txt \
		$(PNR) scripts/check_view_timing.tcl > $(VIEW_CHECK_DIR)/timing_view_$*.log 2>&1 || status=$$?; \
		grep -E "^(FAIL: |$* |view timing .*: (PASS|FAIL)$$)" $(VIEW_CHECK_DIR)/timing_view_$*.log | head -20 \
		|| tail -20 $(VIEW_CHECK_DIR)/timing_view_$*.log; \
		exit $$status

# abstracts against the floorplan scripts and settings of each level
ABSTRACT_tile = LEVEL=epc_tile DATABASE=$(TILE_FINAL)/final.odb SETTINGS='$(TILE_CONFIG)' PDN=flow/scripts/tile_pdn.tcl
ABSTRACT_top = LEVEL=epc_top DATABASE=$(TOP_FINAL_BASE).odb SETTINGS='$(TOP_CONFIG) flow/epc_top/layout.mk' PDN=flow/scripts/top_pdn.tcl
views-check-abstract: views-check-abstract-tile views-check-abstract-top
views-check-abstract-%: $(TILE_VIEWS_DIR)/epc_tile.lef $(TOP_VIEWS_DIR)/epc_top.lef FORCE
	@mkdir -p $(VIEW_CHECK_DIR)
	@echo "abstract check: $*"
	@status=0; $(ABSTRACT_$*) LEF=$(or $(VIEW_CHECK_INPUT),$(VIEWS_DIR)/epc_$*/epc_$*.lef) REPORT=$(VIEW_CHECK_DIR)/abstract_$*.txt \
		$(PNR) scripts/check_abstract.tcl > $(VIEW_CHECK_DIR)/abstract_$*.log 2>&1 || status=$$?; \
		grep -E "^(FAIL: |abstract check .*: (PASS|FAIL)$$)" $(VIEW_CHECK_DIR)/abstract_$*.log | head -20 \
		|| tail -20 $(VIEW_CHECK_DIR)/abstract_$*.log; \
		exit $$status
