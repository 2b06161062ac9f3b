# Standard-cell power at idle, partial and full load

.PHONY: power power-activity power-placed-netlists

POWER_DIR = build/power
POWER_RUNS = idle partial workload

# Final netlists and typical-corner parasitics of both levels, and the
# tile's typical timing view for the top. The level recipes check that
# they exist, so that none of them is rebuilt from here.
POWER_TILE_NETLIST ?= $(TILE_DIR)/final.v
POWER_TOP_NETLIST ?= $(TOP_DIR)/$(TOP_FINAL).v
POWER_TILE_SPEF ?= $(TILE_DIR)/epc_tile_typical.spef
POWER_TOP_SPEF ?= $(TOP_DIR)/$(TOP_FINAL)_typical.spef
POWER_TILE_LIBERTY ?= $(TILE_DIR)/epc_tile_typical.lib

# POWER_STAGE=placed takes copies of the placed databases instead, with
# wires estimated from placement, while the levels are not yet routed.
POWER_STAGE ?= final
ifeq ($(POWER_STAGE),placed)
POWER_TILE_NETLIST = $(POWER_DIR)/placed/epc_tile.v
POWER_TOP_NETLIST = $(POWER_DIR)/placed/epc_top.v
POWER_TILE_LIBERTY = $(POWER_DIR)/placed/epc_tile_typical.lib
POWER_PARASITICS = DATABASE=$(POWER_DIR)/placed/$(1).odb PLATFORM_DIR=$(ASAP7_PLATFORM)
else
POWER_PARASITICS = NETLIST=$(POWER_$(2)_NETLIST) SPEF=$(POWER_$(2)_SPEF)
endif

# Copy the placed databases and write their netlists. POWER_TILE_DATABASE
# and POWER_TOP_DATABASE name another stage's database (cts for the one
# after the clock tree), so that a change can be judged there.
POWER_TILE_DATABASE ?= placed
POWER_TOP_DATABASE ?= placed
power-placed-netlists:
	@mkdir -p $(POWER_DIR)/placed
	@for level in epc_tile:$(POWER_TILE_DATABASE) epc_top:$(POWER_TOP_DATABASE); do \
		database=build/$${level%%:*}/$${level#*:}.odb; level=$${level%%:*}; \
		test -f $$database || { echo "power: $$database is missing"; exit 1; }; \
		cp $$database $(POWER_DIR)/placed/$$level.odb; \
		echo "power: netlist of the placed $$level"; \
		DATABASE=$(POWER_DIR)/placed/$$level.odb NETLIST=$(POWER_DIR)/placed/$$level.v \
			$(PNR) flow/scripts/export_netlist.tcl > $(POWER_DIR)/placed/export_$$level.log 2>&1 \
			|| { tail -20 $(POWER_DIR)/placed/export_$$level.log; exit 1; }; \
	done
	@test -f $(TILE_DIR)/epc_tile_typical.lib || { echo "power: $(TILE_DIR)/epc_tile_typical.lib is missing"; exit 1; }
	@cp $(TILE_DIR)/epc_tile_typical.lib $(POWER_DIR)/placed/

# Cell models for the gate-level bench. The platform's models name the
# regular-Vt cells only, so each file is copied once for every flavour.
# The simulator wants a name on every table-defined primitive instance.
POWER_CELL_SOURCES = $(wildcard $(ASAP7_PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
POWER_CELLS = $(POWER_DIR)/cells/.done
$(POWER_CELLS): $(POWER_CELL_SOURCES)
	@mkdir -p $(POWER_DIR)/cells
	@for source in $(POWER_CELL_SOURCES); do \
		for vt in R L SL; do \
			sed -E "s/(_ASAP7_75t_)R\b/\1$$vt/g; s/\baltos_/altos_$${vt}_/g; s/_udp_def_altos_/_udp_def_altos_$${vt}_/g" $$source \
				| awk '{ if ($$0 ~ /^[ \t]*altos_[A-Za-z0-9_]+ \(/) sub(/ \(/, " u_udp_" NR " ("); print }' \
				> $(POWER_DIR)/cells/$$(basename $$source .v)_$$vt.v; \
		done; \
	done
	@cp $(ASAP7_PLATFORM)/verilog/stdcell/empty.v $(POWER_DIR)/cells/physical.v
	@touch $@

# Find each run's window in a whole run of the bench on the netlists, then
# run it again to record the activity over that window. The second run
# stops at the end of the window.
POWER_PLUSARGS = +period_ns=1.01725
power-activity: $(POWER_CELLS)
	@mkdir -p $(POWER_DIR)/gate $(POWER_DIR)/window
	@for netlist in $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST); do \
		test -f $$netlist || { echo "power: $$netlist is missing"; exit 1; }; \
	done
	@printf '%s\n' $(POWER_DIR)/cells/*.v $(SRAM_MODELS) $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) $(BENCH) tb/power/*.sv \
		> $(POWER_DIR)/gate/files.f
	@for run in $(POWER_RUNS); do \
		start=$$(date +%s); \
		$(SIM_GATE) -f $(POWER_DIR)/gate/files.f --top epc_tb +test=$$run $(POWER_PLUSARGS) \
			> $(POWER_DIR)/window/$$run.log 2>&1 || true; \
		window=$$(grep "^POWER window $$run cycles" $(POWER_DIR)/window/$$run.log) \
			|| { echo "power: no window in $(POWER_DIR)/window/$$run.log"; exit 1; }; \
		set -- $$window; \
		echo "power: $$run window cycles $$5 to $$6, $$8 ps to $$9 ps, found in $$(( $$(date +%s) - start )) s"; \
		start=$$(date +%s); \
		$(call SIM_ACTIVITY,epc_tb,$(POWER_DIR)/gate/files.f,+test=$$run +power_mark=$$5 $(POWER_PLUSARGS),$(POWER_DIR)/gate/$$run.saif,epc_tb.dut,$$8,$$9) \
			> $(POWER_DIR)/gate/$$run.log 2>&1 || true; \
		echo "power: $$run activity on the netlists in $$(( $$(date +%s) - start )) s"; \
	done

# Power of each level, then the totals and ratios
POWER_LIBERTY = $(call corner_libs,TT)
POWER_TILES = $(foreach row,t b,$(foreach column,0 1 2 3 4 5 6 7,epc_tb/dut/u_tile_$(row)$(column)))
POWER_LOADS = idle $(POWER_DIR)/gate/idle.saif partial $(POWER_DIR)/gate/partial.saif \
	full $(POWER_DIR)/gate/workload.saif
POWER_BREAKDOWN = BREAKDOWN_LOADS='idle full' UNITS=scripts/power_units.tcl BREAKDOWN=$(POWER_DIR)/$(1)_breakdown.txt
power: power-activity
	@echo "power: tile at each load, $(POWER_STAGE) netlist"
	@LEVEL=epc_tile LIBERTY='$(POWER_LIBERTY)' SDC=flow/constraints/epc_tile.sdc \
		$(call POWER_PARASITICS,epc_tile,TILE) SCOPES='$(POWER_TILES)' LOADS='$(POWER_LOADS)' $(call POWER_BREAKDOWN,epc_tile) \
		REPORT=$(POWER_DIR)/epc_tile.txt $(PNR) scripts/power_level.tcl > $(POWER_DIR)/epc_tile.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/epc_tile.log; exit 1; }
	@grep "^power:" $(POWER_DIR)/epc_tile.log
	@echo "power: top at each load, $(POWER_STAGE) netlist"
	@LEVEL=epc_top LIBERTY='$(POWER_LIBERTY) $(TOP_MACRO_LIBS) $(POWER_TILE_LIBERTY)' SDC=flow/constraints/epc_top.sdc \
		$(call POWER_PARASITICS,epc_top,TOP) SCOPES=epc_tb/dut LOADS='$(POWER_LOADS)' $(call POWER_BREAKDOWN,epc_top) \
		REPORT=$(POWER_DIR)/epc_top.txt $(PNR) scripts/power_level.tcl > $(POWER_DIR)/epc_top.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/epc_top.log; exit 1; }
	@grep "^power:" $(POWER_DIR)/epc_top.log
	@$(POWER_SUMMARY) REPORT=$(POWER_DIR)/power.txt tclsh scripts/power_loads.tcl

POWER_SUMMARY = RESULTS='$(POWER_DIR)/epc_tile.txt $(POWER_DIR)/epc_top.txt' RUNS='$(POWER_RUNS)' LOG_DIR=$(POWER_DIR) \
	STAGE=$(POWER_STAGE) BREAKDOWNS='$(POWER_DIR)/epc_tile_breakdown.txt $(POWER_DIR)/epc_top_breakdown.txt'

# Show the summary failing on a bad breakdown: the tile's clock tree row is
# dropped from a copy, so its units no longer add up to the total.
.PHONY: power-check-bad
power-check-bad:
	@mkdir -p $(POWER_DIR)/bad
	@grep -v '^epc_tile full .* unit {clock tree}' $(POWER_DIR)/epc_tile_breakdown.txt > $(POWER_DIR)/bad/epc_tile_breakdown.txt
	@cp $(POWER_DIR)/epc_top_breakdown.txt $(POWER_DIR)/bad/
	@if $(POWER_SUMMARY) BREAKDOWNS='$(POWER_DIR)/bad/epc_tile_breakdown.txt $(POWER_DIR)/bad/epc_top_breakdown.txt' \
		REPORT=$(POWER_DIR)/bad/power.txt tclsh scripts/power_loads.tcl > $(POWER_DIR)/bad/power.log 2>&1; then \
		echo "power check on a bad breakdown: passed, which it must not"; exit 1; \
	else \
		grep -E "FAIL" $(POWER_DIR)/bad/power.log | head -3; \
		echo "power check on a bad breakdown: failed as it must"; \
	fi
