# Placed design summary at the slow corner

foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(REPORT) w]
proc line {report text} {
    puts $text
    puts $report $text
}

# count cells by kind, leaving out taps, fill and macros
set cells 0
set flops 0
set gates 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    set area [expr {$area + $size}]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    if {[regexp {^(DFF|SDF)} $name]} {
        incr flops
    }
    if {[string match ICG* $name]} {
        incr gates
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
line $report [format "design      %s" [$block getName]]
line $report [format "die         %.3f x %.3f um" [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}]]
line $report [format "cells       %d, of them %d flops and %d clock gates" $cells $flops $gates]
line $report [format "SLVT        %d cells, %.1f%%" $slvt [expr {100.0 * $slvt / max(1, $cells)}]]
line $report [format "utilization %.1f%% of the core, macros included (cells %.0f um2, macros %.0f um2)" \
    [expr {100.0 * ($area + $macro_area) / $core_area}] $area $macro_area]

# slack of setup at the slow corner, with ideal clocks
line $report [format "setup slack %.1f ps worst, %.1f ps total negative" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $report
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 >> $::env(REPORT)
report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end >> $::env(REPORT)
puts "paths in $::env(REPORT)"
