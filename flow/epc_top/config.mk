# Top layout settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_FLOW = $(PROJECT_ROOT)/flow
include $(PROJECT_FLOW)/epc_top/layout.mk
TILE_VIEWS = $(PROJECT_ROOT)/build/epc_tile

# design and libraries, with the SRAMs and the hardened tile
export PLATFORM = asap7
export DESIGN_NAME = epc_top
export DESIGN_NICKNAME = epc_top
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
SRAM_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_256x32
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) $(TILE_VIEWS)/epc_tile.lef
export ADDITIONAL_GDS = $(TILE_VIEWS)/final.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/epc_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/epc_tile_fast.lib
export SDC_FILE = $(PROJECT_FLOW)/constraints/epc_top.sdc

# synthesis, done beforehand with the tile as a black box
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/epc_top.v

# routing layers: signals up to M7, and M8 and M9 for the power mesh
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement. The top's own scan chains, one set for each clock on the
# scan ports that no tile takes, and the scan_en tree are built after the
# first global placement, the constraints are checked after the second,
# and setup is repaired on the legal placement.
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_FLOW)/scripts/scan_stitch.tcl
export SCAN_CHAINS = 32
export SCAN_MAX_LENGTH = 550
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/scripts/check_constraints.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_FLOW)/scripts/place_repair.tcl

# final report, which analyses the power grid
export PRE_FINAL_REPORT_TCL = $(PROJECT_FLOW)/scripts/layer_rc.tcl

# Clock tree. The tiles stay in the tree, which clocks their pins ahead
# of the registers by the insertion delay in their timing views. The
# SRAM clock pins are held back while the trees of clk and hclk are
# built, and each SRAM then gets a buffer of its own on the register
# tree. Timing is repaired after the tree by cts_repair.tcl, which reads
# the constraints again so that the port budgets count from the built
# tree's mean arrival. The tree takes LVT buffers up to BUFx24, because
# the tiles' own insertion delay must fit under the specification's
# 595 ps with the top's tree in front of it.
export PRE_CTS_TCL = $(PROJECT_FLOW)/scripts/top_cts_macros.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
	BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW)/scripts/top_cts.tcl
export REPAIR_SDC = $(SDC_FILE)

# Global route. The flow's own repair after global routing buffers
# every net into or over a tile against crosstalk, which no limit asks
# for, and took 73,000 buffers and an overflow of 200,000 tracks. Setup
# and hold are repaired by top_route_repair.tcl instead.
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_FLOW)/scripts/top_route_repair.tcl

# Repair margins in ps. Setup keeps 20 ps in hand, because the CORDIC
# and divider stages lost up to 20 ps from global routes to extracted
# wires. Hold keeps 10 ps for the difference between the tiles' timing
# views and flat timing across the levels.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 10
