# Cells barred before the floorplan

# The floorplan step repairs timing with no dont_use list of its own, and
# would put the cells that the flow bars into the netlist.
set_dont_use $::env(DONT_USE_CELLS)
