# Clock wire estimate

# bar the flow's cells
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires as M5. The platform's clock value has about 2.7
# times the resistance of M5, where the tree's trunks run, and would size
# the tree for wires that it never gets.
set_wire_rc -clock -layer M5

# price power in the tree and its repair
source $::env(PROJECT_FLOW)/scripts/power_pricing.tcl
