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
