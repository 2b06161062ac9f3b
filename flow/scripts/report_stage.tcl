# Timing of a layout stage at one corner

foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)

# Load the parasitics ahead of the constraints, so that the port delays
# take their reference from the timed tree.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PARASITICS) eq "extraction"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(REPORT).spef
    read_spef $::env(REPORT).spef
} elseif {$::env(PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
proc line {report text} {
    puts $text
    puts $report $text
}

# slack and clock arrival at the registers
line $report [format "design       %s, %s corner, %s parasitics" [$block getName] $::env(CORNER) $::env(PARASITICS)]
line $report [format "setup        %.1f ps worst, %.1f ps total negative" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
line $report [format "hold         %.1f ps worst, %.1f ps total negative" \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

# Take each register's arrival midway between early and late, as the port
# budgets do. Clock gates are no registers here.
set arrivals {}
dict for {corner pins} [::clock_arrival::sinks clk] {
    set arrivals [dict values $pins]
}
if {[llength $arrivals] == 0} {
    error "no register reached by clk"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
line $report [format "clk arrival  %.1f ps least, %.1f ps mean, %.1f ps most, over %d registers" \
    [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
line $report [format "clk spread   %.1f ps" [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
close $report

# the tree's skew and the worst paths
report_clock_skew -digits 1 >> $::env(REPORT)
report_clock_skew -hold -digits 1 >> $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
puts "paths in $::env(REPORT)"
