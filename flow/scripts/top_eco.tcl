# Threshold-voltage ECO on the routed top

foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNER)
set setup_margin $::env(SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
set block [ord::get_db_block]

proc report_slack {corner when} {
    puts [format "eco: %s %-6s setup %6.1f ps worst, %4d endpoints failing, hold %5.1f ps worst, %d endpoints failing" \
        $corner $when [expr {[sta::worst_slack_cmd max] * 1e12}] [sta::endpoint_violation_count max] \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::endpoint_violation_count min]]
}

# Return the same cell in the next faster flavour, or nothing
proc faster_master {name} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            set faster [string range $name 0 end-[string length $from]]$to
            if {[llength [get_lib_cells -quiet */$faster]] > 0} {
                return $faster
            }
            return ""
        }
    }
    return ""
}

# Combinational cells of a path's data part, each with its stage delay.
# The pins run back from the endpoint, and the walk stops at the
# startpoint, so that no cell of the clock tree is taken.
proc data_stages {path} {
    set stages {}
    set output ""
    foreach pin [lrange [$path pins] 1 end] {
        set term [sta::sta_to_db_pin $pin]
        if {$term eq "NULL"} {
            break
        }
        set inst [$term getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            break
        }
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        if {[get_property $pin direction] eq "output"} {
            set output $arrival
        } elseif {$output ne ""} {
            lappend stages $inst [expr {$output - $arrival}]
            set output ""
        }
    }
    return $stages
}

# Worst path to each endpoint of the clocks and the reset bound below a
# margin in ps
proc failing_ends {type margin} {
    set ends {}
    foreach end [find_timing_paths -path_delay $type -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $margin] {
        if {[$end path_group_name] in {clk hclk {path delay}}} {
            lappend ends $end
        }
    }
    return $ends
}

report_slack $corner before
set original {}

# Swap at the slow corner. In each round every failing endpoint has the
# slowest cell of its worst path moved one flavour faster (R to L, L to
# SL). Launching registers stay, because a faster clock-to-output
# shortens every hold path from the register, the scan path included.
# Where the path has no slower cell left and still fails, the capturing
# register is swapped instead for its shorter setup time.
if {$corner eq "slow"} {
    for {set round 1} {$round <= 30} {incr round} {
        set chosen {}
        foreach end [failing_ends max $setup_margin] {
            set best ""
            set best_delay 0.0
            foreach {inst delay} [data_stages [$end path]] {
                if {[faster_master [[$inst getMaster] getName]] ne "" && $delay > $best_delay} {
                    set best $inst
                    set best_delay $delay
                }
            }
            if {$best eq ""} {
                set best [[sta::sta_to_db_pin [[$end path] pin]] getInst]
                if {[$end slack] >= 0 || [faster_master [[$best getMaster] getName]] eq ""} {
                    continue
                }
            }
            dict set chosen [$best getName] 1
        }
        if {[dict size $chosen] == 0} {
            break
        }
        foreach name [dict keys $chosen] {
            set inst [$block findInst $name]
            if {![dict exists $original $name]} {
                dict set original $name [[$inst getMaster] getName]
            }
            replace_cell $name [faster_master [[$inst getMaster] getName]]
        }
        puts [format "eco: round %d swapped %d cells, setup %.1f ps worst" $round [dict size $chosen] \
            [expr {[sta::worst_slack_cmd max] * 1e12}]]
    }
    set short [failing_ends max $setup_margin]
    if {[llength $short] > 0} {
        puts [format "eco: %d endpoints stay under the %s ps margin, worst %.1f ps" \
            [llength $short] $setup_margin [expr {[tcl::mathfunc::min {*}[lmap end $short {$end slack}]] * 1e12}]]
    }
} else {
    set list [open $::env(SWAPS)]
    foreach {name from to} [read $list] {
        dict set original $name $from
        replace_cell $name $to
    }
    close $list
    puts "eco: [dict size $original] swaps applied"
}

# Take back the swaps on any hold path that now misses
for {set round 1} {$round <= 20} {incr round} {
    set undone {}
    foreach end [failing_ends min $hold_margin] {
        foreach pin [[$end path] pins] {
            set term [sta::sta_to_db_pin $pin]
            if {$term eq "NULL"} {
                continue
            }
            set name [[$term getInst] getName]
            if {[dict exists $original $name]} {
                dict set undone $name 1
            }
        }
    }
    if {[dict size $undone] == 0} {
        break
    }
    foreach name [dict keys $undone] {
        replace_cell $name [dict get $original $name]
        dict unset original $name
    }
    puts "eco: took back [dict size $undone] swaps on hold paths"
}

report_slack $corner after

# share of SLVT among the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match -nocase {*FILLER*} $master] || [string match {TAPCELL*} $master]
            || [string match {DECAP*} $master]} {
        continue
    }
    incr cells
    if {[string match *_SL $master]} {
        incr slvt
    }
}
puts [format "eco: %d cells swapped, SLVT %d of %d cells (%.1f%%)" [dict size $original] $slvt $cells \
    [expr {100.0 * $slvt / $cells}]]

# list of swaps, and the database
set list [open $::env(SWAPS) w]
dict for {name from} $original {
    puts $list [list $name $from [[[$block findInst $name] getMaster] getName]]
}
close $list
if {$::env(OUTPUT) ne ""} {
    write_db $::env(OUTPUT)
    puts "eco: database written to $::env(OUTPUT)"
}
