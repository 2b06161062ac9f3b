# Scan shift and four-state simulations

.PHONY: tile-scan tile-scan-broken top-scan-netlist top-scan top-scan-broken top-xcheck top-xcheck-broken \
	top-xcheck-netlist

CHECKS_DIR = build/simchecks
CELL_LIBRARY = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Netlists and stitch reports of both levels. The top's netlist is written
# from a copy of its database, so that a layout run can go on beside.
SCAN_TILE_NETLIST ?= $(TILE_DIR)/placed.v
SCAN_TOP_DATABASE ?= $(TOP_DIR)/placed.odb
SCAN_TOP_NETLIST = $(CHECKS_DIR)/epc_top.v
TILE_STITCH_REPORT = $(TILE_DIR)/reports/asap7/epc_tile/base/scan_chains.txt
TOP_STITCH_REPORT = $(TOP_DIR)/reports/asap7/epc_top/base/scan_chains.txt

TILE_SCAN = LEVEL=epc_tile NETLIST=$(SCAN_TILE_NETLIST) STITCH_REPORT=$(TILE_STITCH_REPORT) \
	CELL_LIBRARY=$(CELL_LIBRARY) MODELS= SIMULATOR='$(SIM_GATE)' tclsh scripts/scan_shift.tcl
TOP_SCAN = LEVEL=epc_top NETLIST=$(SCAN_TOP_NETLIST) TILE_NETLIST=$(SCAN_TILE_NETLIST) \
	STITCH_REPORT=$(TOP_STITCH_REPORT) TILE_STITCH_REPORT=$(TILE_STITCH_REPORT) CELL_LIBRARY=$(CELL_LIBRARY) \
	MODELS='$(SRAM_MODELS)' SIMULATOR='$(SIM_GATE)' tclsh scripts/scan_shift.tcl

# scan shift through every chain of the tile
tile-scan:
	@OUT=$(CHECKS_DIR)/tile_scan $(TILE_SCAN)

# the same on a copy with two chains crossed, which must fail
tile-scan-broken:
	@OUT=$(CHECKS_DIR)/tile_scan_broken BREAK=1 $(TILE_SCAN)

# write the top's netlist
top-scan-netlist:
	@mkdir -p $(CHECKS_DIR)
	@echo "netlist: $(SCAN_TOP_NETLIST)"
	@cp $(SCAN_TOP_DATABASE) $(CHECKS_DIR)/epc_top.odb
	@DATABASE=$(CHECKS_DIR)/epc_top.odb NETLIST=$(SCAN_TOP_NETLIST) $(PNR) flow/scripts/export_netlist.tcl \
		> $(CHECKS_DIR)/export_netlist.log 2>&1 || { tail -20 $(CHECKS_DIR)/export_netlist.log; exit 1; }

# scan shift through every chain of the top and its sixteen tiles
top-scan: top-scan-netlist
	@OUT=$(CHECKS_DIR)/top_scan $(TOP_SCAN)

top-scan-broken: top-scan-netlist
	@OUT=$(CHECKS_DIR)/top_scan_broken BREAK=1 $(TOP_SCAN)

# four-state reset check of the top's RTL, with the tiles gated
FOUR_STATE_RTL = PLUSARGS='$(PLUSARGS)' SOURCES='$(COMMON_RTL) $(TILE_RTL) $(TOP_RTL)' \
	MODELS='$(CELL_MODELS) $(SRAM_MODELS)' SIMULATOR='$(SIM_RUN)' tclsh scripts/four_state.tcl
top-xcheck:
	@OUT=$(CHECKS_DIR)/xcheck $(FOUR_STATE_RTL)

# the same with the tile's gather_valid register left without reset
top-xcheck-broken:
	@OUT=$(CHECKS_DIR)/xcheck_broken BREAK=1 $(FOUR_STATE_RTL)

# four-state reset check of the netlists
top-xcheck-netlist: top-scan-netlist
	@OUT=$(CHECKS_DIR)/xcheck_netlist PLUSARGS='$(PLUSARGS)' SOURCES='$(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)' \
		CELL_LIBRARY=$(CELL_LIBRARY) MODELS='$(SRAM_MODELS)' SIMULATOR='$(SIM_GATE)' tclsh scripts/four_state.tcl
