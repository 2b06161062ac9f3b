# Tile layout settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_FLOW = $(PROJECT_ROOT)/flow

# design and libraries
export PLATFORM = asap7
export DESIGN_NAME = epc_tile
export DESIGN_NICKNAME = epc_tile
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export SDC_FILE = $(PROJECT_FLOW)/constraints/epc_tile.sdc

# synthesis, done beforehand
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/epc_tile.v

# floorplan: about 104 x 87 um at 58%, scan flops counted
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 0.83
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW)/scripts/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/scripts/tile_floorplan.tcl
export PDN_TCL = $(PROJECT_FLOW)/scripts/tile_pdn.tcl

# routing layers, up to M6 for every net
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# pins
# Pins on the south and north edges go on M5 alone. A tile turned by
# R180 can put its M3 pins or its M5 pins on the top's tracks, never both,
# because the two layers' tracks are offset differently.
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(PROJECT_FLOW)/scripts/tile_pins.tcl

# Placement. The scan chains, one for each scan_in port, and the scan_en
# tree are built after the first global placement, the constraints are
# checked after the second, and setup is repaired on the legal placement.
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_FLOW)/scripts/scan_stitch.tcl
export SCAN_CHAINS = 12
export SCAN_MAX_LENGTH = 550
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/scripts/check_constraints.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/scripts/place_repair.tcl

# Power pricing. Placement, the tree and each repair weigh the power of
# the tile bench's workload run, played from the tile's inputs over its
# first 2,040 cycles (power_test.vcd, which make writes beside the
# layout). POWER_PRICE is the percent of area that 1% of power is worth.
export POWER_TEST_VCD = $(WORK_HOME)/power_test.vcd
export POWER_TEST_SCOPE = epc_tile_tb/dut
export POWER_PRICE = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/scripts/power_pricing.tcl
export PRE_RESIZE_TCL = $(PROJECT_FLOW)/scripts/power_pricing.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/scripts/power_pricing.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/scripts/power_pricing.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_FLOW)/scripts/power_pricing.tcl

# Clock tree. One tree runs from clk through the root clock gate to every
# register and inner gate, in LVT buffers up to BUFx24. Below two levels
# of clock gates an RVT tree of buffers up to BUFx12f took 311 ps at the
# slow corner, over half of the top's 595 ps; this one takes 236 ps, with
# fewer and stronger stages from the root gate to the inner gates (about
# a fifth fewer buffers) and faster cells in each. Its skew is bounded
# at 40 ps, a share of the top's 100 ps, because the tree builder would
# otherwise spend skew on setup; the bound is the tool's own option, so
# it comes from tools/ as CTS_TOOL_ARGS. Timing is repaired after the tree by
# cts_repair.tcl, which reads the constraints again so that the port
# budgets count from the built tree's mean arrival.
export PRE_CTS_TCL = $(PROJECT_FLOW)/scripts/cts_wires.tcl
export CTS_ARGS = -repair_clock_nets $(CTS_TOOL_ARGS) \
	-buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
	BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW)/scripts/cts_repair.tcl
export REPAIR_SDC = $(SDC_FILE)

# Repair margins in ps. Hold inside a block reads 4 to 6 ps worse in the
# top's flat timing than alone, so the tile keeps 10 ps.
export HOLD_SLACK_MARGIN = 10

# Repair hold and setup once more on the extracted wires after detailed
# routing, and route the changes.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_FLOW)/scripts/route_repair.tcl
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
