# Timing repair on the routed wires

# Time the extracted wires. The estimates of global routing read hold on
# the clock tree's leaves a few ps better than extraction does.
set_dont_use $::env(DONT_USE_CELLS)
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair hold, then setup, keeping the margin of the earlier steps
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
repair_timing -setup
detailed_placement
check_placement -verbose
global_route -end_incremental

# route what the repair changed
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -verbose 1

# time the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
