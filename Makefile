# Parakeet-EPC build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
VERILATOR ?= verilator
PYTHON ?= python3

COMMON_RTL = $(sort $(wildcard rtl/common/*.v))
TILE_RTL = $(sort $(wildcard rtl/tile/*.v))
TOP_RTL = $(sort $(wildcard rtl/top/*.v))
SRAM_MODELS = $(sort $(wildcard tb/models/fakeram*.v))
CELL_MODELS = $(sort $(wildcard tb/models/*_ASAP7_75t_R.v))
BENCH = $(sort $(wildcard tb/*.sv))

# Cells that layout must not use: the platform's list, and flops without a
# scan twin. The platform overwrites this variable, so it goes on the
# command line of the layout flow.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

.PHONY: all lint sim tile tile-synth tile-floorplan tile-place tile-check tile-constraints tile-equivalence top-synth clean
all: tile

# Content stamps. A stamp is written again only when the hash of its
# inputs, or of the variables given on the command line, changes, so a
# stage that depends on it is redone only then.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) /dev/null; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: FORCE
FORCE:

# lint
lint:
	@echo "lint: tile"
	$(call LINT,epc_tile,$(CELL_MODELS),$(COMMON_RTL) $(TILE_RTL))
	$(VERILATOR) --lint-only -Wall -Wno-fatal -Wno-SYNCASYNCNET --top-module epc_tile $(COMMON_RTL) $(TILE_RTL) $(CELL_MODELS)
	@echo "lint: top"
	$(call LINT,epc_top,$(CELL_MODELS) $(SRAM_MODELS),$(COMMON_RTL) $(TILE_RTL) $(TOP_RTL))
	$(VERILATOR) --lint-only -Wall -Wno-fatal -Wno-SYNCASYNCNET --top-module epc_top $(COMMON_RTL) $(TILE_RTL) $(TOP_RTL) $(CELL_MODELS) $(SRAM_MODELS)

# bench, one run for each plusargs entry of design.json; a run passes when
# its last line is BENCH PASS
SIM_DIR = build/sim
sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(COMMON_RTL) $(TILE_RTL) $(TOP_RTL) $(CELL_MODELS) $(SRAM_MODELS) $(BENCH) > $(SIM_DIR)/files.f
	@$(PYTHON) -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' > $(SIM_DIR)/runs.txt
	@failed=0; while read -r run; do \
		log=$(SIM_DIR)/$$(echo "$$run" | tr -c 'a-z0-9_\n' '_').log; \
		$(call SIM,epc_tb,$(SIM_DIR)/files.f,$$run +period_ns=1.01725) > $$log 2>&1 || true; \
		if [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			echo "sim: $$run passed"; \
		else \
			echo "sim: $$run FAILED, see $$log"; failed=1; \
		fi; \
	done < $(SIM_DIR)/runs.txt; exit $$failed

# tile
TILE_DIR = build/epc_tile
TILE_CONFIG = flow/epc_tile/config.mk
TILE_RESULTS = $(TILE_DIR)/results/asap7/epc_tile/base
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) \
	WORK_HOME=$(CURDIR)/$(TILE_DIR) FLOW_HOME=$(FLOW_HOME) $(ORFS_TOOL_VARS) DONT_USE_CELLS='$(DONT_USE)'

tile: tile-place tile-check tile-constraints tile-equivalence

tile-synth: $(TILE_DIR)/synth/epc_tile.v
$(TILE_DIR)/stamps/synth: FORCE
	$(call stamp,$(COMMON_RTL) $(TILE_RTL) tools/synth.tcl tools/tools.mk flow/constraints/epc_tile.sdc,$(SYNTH) $(MAKEOVERRIDES))
$(TILE_DIR)/synth/epc_tile.v: $(TILE_DIR)/stamps/synth
	@echo "synthesis: epc_tile"
	@mkdir -p $(TILE_DIR)/synth
	$(SYNTH) -top epc_tile -reset rst_n -sdc flow/constraints/epc_tile.sdc -out $(TILE_DIR)/synth \
		$(COMMON_RTL) $(TILE_RTL) > $(TILE_DIR)/synth/synth.log 2>&1 || { tail -30 $(TILE_DIR)/synth/synth.log; exit 1; }
	@cat $(TILE_DIR)/synth/results.txt

TILE_FLOORPLAN_INPUTS = $(TILE_DIR)/stamps/synth $(TILE_CONFIG) flow/constraints/epc_tile.sdc \
	flow/scripts/tile_floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/tile_pdn.tcl flow/scripts/dont_use.tcl \
	tools/tools.mk
tile-floorplan: $(TILE_DIR)/floorplan.odb
$(TILE_DIR)/stamps/floorplan: $(TILE_DIR)/stamps/synth FORCE
	$(call stamp,$(TILE_FLOORPLAN_INPUTS),$(DONT_USE) $(MAKEOVERRIDES))
$(TILE_DIR)/floorplan.odb: $(TILE_DIR)/stamps/floorplan $(TILE_DIR)/synth/epc_tile.v
	@echo "floorplan: epc_tile"
	$(TILE_ORFS) clean_synth clean_floorplan
	$(TILE_ORFS) do-yosys do-1_synth do-floorplan
	cp $(TILE_RESULTS)/2_floorplan.odb $@

# Inputs of the tile bench's workload run, whose power layout weighs
TILE_POWER_TEST = $(TILE_DIR)/power_test.vcd
TILE_POWER_TEST_SOURCES = $(COMMON_RTL) $(TILE_RTL) $(CELL_MODELS) tb/epc_tile_tb.sv flow/power/epc_tile_test_dump.sv
$(TILE_POWER_TEST): $(TILE_POWER_TEST_SOURCES)
	@echo "power test: epc_tile"
	@mkdir -p $(TILE_DIR)/power_test
	@printf '%s\n' $(TILE_POWER_TEST_SOURCES) > $(TILE_DIR)/power_test/files.f
	@$(call SIM,epc_tile_tb,$(TILE_DIR)/power_test/files.f,+test=workload +dump_file=$@) > $(TILE_DIR)/power_test/sim.log 2>&1 \
		|| { tail -20 $(TILE_DIR)/power_test/sim.log; exit 1; }
	@grep "^test dump:" $(TILE_DIR)/power_test/sim.log || { echo "power test: no dump in $(TILE_DIR)/power_test/sim.log"; exit 1; }

TILE_PLACE_INPUTS = $(TILE_POWER_TEST) tools/power_pricing.tcl flow/scripts/power_pricing.tcl \
	$(TILE_DIR)/stamps/floorplan flow/scripts/tile_pins.tcl flow/scripts/scan_stitch.tcl \
	flow/scripts/check_constraints.tcl flow/scripts/scan_enable_tree.tcl flow/scripts/place_repair.tcl
tile-place: $(TILE_DIR)/placed.def
$(TILE_DIR)/stamps/place: $(TILE_DIR)/stamps/floorplan $(TILE_POWER_TEST) FORCE
	$(call stamp,$(TILE_PLACE_INPUTS),$(MAKEOVERRIDES))
$(TILE_DIR)/placed.odb: $(TILE_DIR)/stamps/place $(TILE_DIR)/floorplan.odb
	@echo "placement: epc_tile"
	$(TILE_ORFS) clean_place
	$(TILE_ORFS) do-place
	cp $(TILE_RESULTS)/3_place.odb $@
$(TILE_DIR)/placed.def: $(TILE_DIR)/placed.odb
	DATABASE=$< DEF=$@ $(PNR) flow/scripts/export_def.tcl > $(TILE_DIR)/export_def.log 2>&1
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) DEF=$@ IMAGE=$(TILE_DIR)/placed.png $(OPENROAD) -no_init -exit flow/scripts/picture.tcl \
		> $(TILE_DIR)/picture.log 2>&1 || { tail -20 $(TILE_DIR)/picture.log; exit 1; }
	@echo "picture: $(TILE_DIR)/placed.png"

tile-check: $(TILE_DIR)/placed.odb
	@echo "floorplan check: epc_tile"
	DATABASE=$< CONFIG=$(TILE_CONFIG) REPORT=$(TILE_DIR)/check_floorplan.txt \
		$(PNR) scripts/check_floorplan.tcl

# slow-corner Liberty of the cells that layout may use
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))

# constraints of both modes, macros and supplies of the placed tile
TILE_MODES = func=flow/constraints/epc_tile.sdc shift=flow/constraints/epc_tile_shift.sdc
tile-constraints: $(TILE_DIR)/placed.odb
	@echo "constraint check: epc_tile"
	@DATABASE=$< MODES='$(TILE_MODES)' LIBERTY='$(SLOW_LIBS)' REPORT=$(TILE_DIR)/check_placed.txt \
		$(PNR) scripts/check_placed.tcl

# The placed netlist, with scan flops and chains, against the RTL. The
# reference has no scan outputs, and scan_en is held low.
TILE_NETLIST = $(TILE_DIR)/placed.v
$(TILE_DIR)/placed.v: $(TILE_DIR)/placed.odb
	@echo "netlist: $@"
	@DATABASE=$< NETLIST=$@ $(PNR) flow/scripts/export_netlist.tcl > $(TILE_DIR)/export_netlist.log 2>&1 \
		|| { tail -20 $(TILE_DIR)/export_netlist.log; exit 1; }
tile-equivalence: $(TILE_NETLIST)
	@$(EQUIV) -top epc_tile -netlist $< -stages $(TILE_DIR)/synth/stages -out $(TILE_DIR)/equivalence \
		-clock clk -hold scan_en=0 -remove_port scan_out $(addprefix -lib ,$(SLOW_LIBS)) $(COMMON_RTL) $(TILE_RTL)

# top, synthesized with the tile as a hardened block
TOP_DIR = build/epc_top
TOP_MACRO_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_256x32.lib)
top-synth: $(TOP_DIR)/synth/epc_top.v
$(TOP_DIR)/stamps/synth: FORCE
	$(call stamp,$(COMMON_RTL) $(TILE_RTL) $(TOP_RTL) tools/synth.tcl tools/tools.mk flow/constraints/epc_top.sdc,$(SYNTH) $(MAKEOVERRIDES))
$(TOP_DIR)/synth/epc_top.v: $(TOP_DIR)/stamps/synth
	@echo "synthesis: epc_top"
	@mkdir -p $(TOP_DIR)/synth
	$(SYNTH) -top epc_top -reset rst_n -reset hresetn -sdc flow/constraints/epc_top.sdc -out $(TOP_DIR)/synth \
		-blackbox epc_tile $(addprefix -macro_lib ,$(TOP_MACRO_LIBS)) \
		$(COMMON_RTL) $(TILE_RTL) $(TOP_RTL) > $(TOP_DIR)/synth/synth.log 2>&1 || { tail -30 $(TOP_DIR)/synth/synth.log; exit 1; }
	@cat $(TOP_DIR)/synth/results.txt

clean:
	rm -rf $(TILE_DIR) $(TOP_DIR) $(SIM_DIR)

# tile views, top layout and the checks of both levels
include flow/levels.mk

# the project's own simulation, timing and share checks
include flow/checks_sim.mk
include flow/checks_sta.mk
include flow/checks_power.mk
include flow/checks_gate.mk

# hand-off views of both levels
include flow/views.mk

# Every level from synthesis to GDS, the ECO included, then the sign-off
# of each level and the project's own checks on the final layouts. A
# failing step does not stop the others; the target fails if any did.
# Each sign-off run has the machine to itself: SIGNOFF_CORES of its 15
# cores, which the top's DRC windows fill for most of an hour.
# SIGNOFF_FLAGS=--release applies the release bars to both runs.
FINAL_CHECKS = tile-scan top-scan top-xcheck top-xcheck-netlist flat-timing clock-check share-check power
SIGNOFF_CORES ?= 14
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	$(MAKE) tile top-eco-route
	@status=0; \
		signoff run signoff/epc_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/epc_tile || status=1; \
		signoff run signoff/epc_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/epc_top || status=1; \
		$(MAKE) -k $(FINAL_CHECKS) SCAN_TILE_NETLIST=$(TILE_DIR)/final.v SCAN_TOP_DATABASE=$(TOP_DIR)/$(TOP_FINAL).odb \
			|| status=1; \
		exit $$status

