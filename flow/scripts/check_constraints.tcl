# Constraint check after placement

# Stop on an unconstrained endpoint, an unclocked register, a port without
# a delay or a loop, which the flow would otherwise time as met.
set report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose > $report
if {[file size $report] > 0} {
    error "check_setup found gaps in the constraints, listed in $report"
}
puts "check_setup: no gaps in the constraints"
