# Power pricing of a step

# Let placement and repair weigh the power of a level's workload test,
# where the level has one and the tools give a way to.
if {[info exists ::env(POWER_TEST_VCD)] && [info exists ::env(POWER_PRICING_TCL)] && $::env(POWER_PRICING_TCL) ne ""} {
    source $::env(POWER_PRICING_TCL)
}
