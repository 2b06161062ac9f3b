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

# scan chains of the top's own flops
export SCAN_CHAINS = 24
export SCAN_MAX_LENGTH = 550
