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

# floorplan: about 88 x 63 um at 58%, scan flops counted
export CORE_UTILIZATION = 58
export CORE_ASPECT_RATIO = 0.72
export CORE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/scripts/tile_floorplan.tcl
export PDN_TCL = $(PROJECT_FLOW)/scripts/tile_pdn.tcl

# routing layers, up to M6 for every net
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# pins
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PRE_IO_PLACEMENT_TCL = $(PROJECT_FLOW)/scripts/tile_pins.tcl

# placement, with the scan chains stitched after the first global
# placement and the constraints checked after the second
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_FLOW)/scripts/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_MAX_LENGTH = 550
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW)/scripts/check_constraints.tcl
