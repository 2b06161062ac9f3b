# Top floorplan, pins and power grid

# The floorplan script sizes the die from the tile's abstract and places
# every macro. The flow still needs an outline to start from, which the
# script replaces.
export CORE_UTILIZATION = 30
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW)/scripts/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW)/scripts/top_floorplan.tcl

# Rows stop about 1 um short of every macro, so that 4 um channels keep
# rows. The halo above and below is four whole rows, so that the tiles
# stand on the rows' grid. The macro placer adds no keep-outs of its own
# around the placed macros.
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 0 0

# no rows in the channels under the north and south ports
export POST_TAPCELL_TCL = $(PROJECT_FLOW)/scripts/top_rows.tcl

# power grid
export PDN_TCL = $(PROJECT_FLOW)/scripts/top_pdn.tcl

# pins: M4 and M6 on the west and east edges, M7 on the north and south
# edges, where ports cross the tiles
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M7
export PRE_IO_PLACEMENT_TCL = $(PROJECT_FLOW)/scripts/top_pins.tcl
