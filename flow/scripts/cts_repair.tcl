# Timing repair after the clock tree

# Read the constraints again with the tree built, so that the port delays
# count from its mean arrival. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# repair setup and hold at both corners
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper

# legalize what the repair added
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
