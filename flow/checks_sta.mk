# Flat timing, clock tree and share checks of the routed levels

.PHONY: flat-timing clock-check share-check

STA_DIR = build/stachecks

# final netlists, parasitics and databases of both levels
FINAL_TILE_NETLIST ?= $(TILE_DIR)/final.v
FINAL_TOP_NETLIST ?= $(TOP_DIR)/$(TOP_FINAL).v
FINAL_TILE_DB ?= $(TILE_DIR)/final.odb
FINAL_TOP_DB ?= $(TOP_DIR)/$(TOP_FINAL).odb
final_tile_spef = $(TILE_DIR)/epc_tile_$(1).spef
final_top_spef = $(TOP_DIR)/$(TOP_FINAL)_$(1).spef

# Set to 0 for levels without a clock tree, which are then timed with
# ideal clocks.
CLOCK_TREE_BUILT ?= 1

# one session for each corner and mode, every corner with its own libraries
FLAT_RUNS = slow-func slow-shift fast-func fast-shift
FLAT_SDC_func = flow/constraints/epc_top.sdc
FLAT_SDC_shift = flow/constraints/epc_top_shift.sdc
flat_corner = $(word 1,$(subst -, ,$(1)))
flat_mode = $(word 2,$(subst -, ,$(1)))
flat_inputs = CORNER=$(call flat_corner,$(1)) MODE=$(call flat_mode,$(1)) CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
	LIBERTY='$(call corner_libs,$(LIBRARY_CORNER_$(call flat_corner,$(1)))) $(TOP_MACRO_LIBS)' \
	SDC=$(FLAT_SDC_$(call flat_mode,$(1))) TOP_NETLIST=$(FINAL_TOP_NETLIST) TILE_NETLIST=$(FINAL_TILE_NETLIST) \
	TOP_SPEF=$(call final_top_spef,$(call flat_corner,$(1))) TILE_SPEF=$(call final_tile_spef,$(call flat_corner,$(1)))

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing-%: FORCE
	@mkdir -p $(STA_DIR)
	@echo "flat timing: $*"
	@status=0; $(call flat_inputs,$*) REPORT=$(STA_DIR)/flat_$*.txt \
		$(PNR) scripts/flat_timing.tcl > $(STA_DIR)/flat_$*.log 2>&1 || status=$$?; \
		grep -E '^(FAIL: |setup: |hold: |flat timing .*: (PASS|FAIL)$$)' $(STA_DIR)/flat_$*.log || tail -20 $(STA_DIR)/flat_$*.log; \
		exit $$status

# insertion delay and skew of clk at the slow corner, where the limits
# apply, and the same figures at the fast corner
clock-check: clock-check-slow clock-check-fast
clock-check-%: FORCE
	@mkdir -p $(STA_DIR)
	@echo "clock check: $*"
	@status=0; $(call flat_inputs,$*-func) REPORT=$(STA_DIR)/clocks_$*.txt \
		$(PNR) scripts/check_clocks.tcl > $(STA_DIR)/clocks_$*.log 2>&1 || status=$$?; \
		grep -E '^(FAIL: |insertion delay |skew |port registers: |tile |hclk |all |top |SRAMs |clock check .*: (PASS|FAIL)$$)' $(STA_DIR)/clocks_$*.log \
		|| tail -20 $(STA_DIR)/clocks_$*.log; \
		exit $$status

# SLVT and clock-gated shares of each level, and of all levels with the
# tile counted once for each instance
share-check: FORCE
	@mkdir -p $(STA_DIR)
	@rm -f $(STA_DIR)/shares_tile.counts
	@tile_status=0; top_status=0; \
		DATABASE=$(FINAL_TILE_DB) REPORT=$(STA_DIR)/shares_tile.txt COUNTS=$(STA_DIR)/shares_tile.counts \
		$(PNR) scripts/check_shares.tcl > $(STA_DIR)/shares_tile.log 2>&1 || tile_status=$$?; \
		grep -E '^(pass|FAIL|share check)' $(STA_DIR)/shares_tile.log || tail -20 $(STA_DIR)/shares_tile.log; \
		DATABASE=$(FINAL_TOP_DB) REPORT=$(STA_DIR)/shares_top.txt TILE_COUNTS=$(STA_DIR)/shares_tile.counts \
		$(PNR) scripts/check_shares.tcl > $(STA_DIR)/shares_top.log 2>&1 || top_status=$$?; \
		grep -E '^(pass|FAIL|share check)' $(STA_DIR)/shares_top.log || tail -20 $(STA_DIR)/shares_top.log; \
		exit $$(( tile_status || top_status ? 1 : 0 ))
