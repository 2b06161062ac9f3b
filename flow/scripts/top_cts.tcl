# SRAM clocks and repair after the tree

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
estimate_parasitics -placement

# Collect the nets of a clock's tree from its port down to the clock
# gates, through buffers alone, so that every net found carries the
# free-running clock.
proc tree_nets {block port} {
    set nets {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return $nets
}

# late arrival of a rising clock edge at a pin, in ps
proc arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

# Insertion delay inside a macro from its slow timing view, for a clock
# edge of 20 ps at its pin. The SRAM views have none.
source $::env(PROJECT_FLOW)/scripts/top_insertion.tcl
proc insertion {master} {
    foreach library $::env(SLOW_LIB_FILES) {
        if {[file tail $library] eq "${master}_slow.lib"} {
            return [insertion_delay $library 20]
        }
    }
    return 0.0
}

# Time the tree: the mean arrival at its registers, and the delay of a
# leaf stage from a leaf buffer's input to its registers.
set sources {}
set register_arrivals {}
set stage_delays {}
foreach {iterm name} $::macro_clock_pins {
    if {[dict exists $sources $name]} {
        continue
    }
    set drivers {}
    foreach net [tree_nets $block $name] {
        set driver ""
        set registers {}
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isOutputSignal]} {
                set driver [$load getInst]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend registers [arrival [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
        }
        if {$driver eq ""} {
            continue
        }
        set output [arrival [$driver getName]/Y]
        lappend drivers [list $driver $output]
        if {[llength $registers]} {
            lappend register_arrivals {*}$registers
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            lappend stage_delays [expr {$mean - [arrival [$driver getName]/A]}]
        }
    }
    dict set sources $name $drivers
}
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set stage [expr {[tcl::mathop::+ {*}$stage_delays] / [llength $stage_delays]}]
puts [format "clock tree: registers at %.1f ps mean, a leaf stage takes %.1f ps" $mean $stage]

# Give every macro a clock buffer of its own, and aim its arrival at the
# mean of the registers less the macro's own insertion delay.
set buffers {}
set count 0
foreach {iterm name} $::macro_clock_pins {
    set macro [$iterm getInst]
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_macro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setPlacementStatus PLACED
    set target [expr {$mean - [insertion [[$macro getMaster] getName]]}]
    lappend buffers [list $buffer $macro $name $target $pin_x $pin_y]
    incr count
}

# Feed each buffer from a tree net within 150 um of its macro, and place
# it beside that net's driver. The buffer then drives the wire to the
# macro itself, and the net's other branches see only its input. The
# macro's clock comes a buffer and that wire after the net, a delay taken
# as a + b times the wire's length: a leaf stage and 0.1 ps a micron at
# first, then fitted to the macros' measured arrivals, three times over.
set reach [expr {150 * $micron}]
set fixed $stage
set per_micron 0.1
for {set round 1} {$round <= 4} {incr round} {
    set lengths {}
    foreach entry $buffers {
        lassign $entry buffer macro name target pin_x pin_y
        set best ""
        set best_miss 0
        foreach candidate [dict get $sources $name] {
            lassign $candidate driver output
            lassign [$driver getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
            if {$distance > $reach} {
                continue
            }
            set miss [expr {abs($output + $fixed + $per_micron * $distance / $micron - $target)}]
            if {$best eq "" || $miss < $best_miss} {
                set best $driver
                set best_miss $miss
                set best_output $output
                set best_length [expr {$distance / $micron}]
            }
        }
        if {$best eq ""} {
            error "no clock tree net within reach of [$macro getName]"
        }
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [[$best findITerm Y] getNet]
        lassign [$best getLocation] driver_x driver_y
        $buffer setLocation [expr {$driver_x + round($micron)}] $driver_y
        lappend lengths [list $entry $best_output $best_length]
    }

    # measure, and fit the delay behind the net to length by least squares
    estimate_parasitics -placement
    set misses {}
    set sums {0 0 0 0 0}
    foreach item $lengths {
        lassign $item entry output length
        lassign $entry buffer macro name target
        set arrival [arrival [$macro getName]/clk]
        lappend misses [expr {abs($arrival - $target)}]
        set delay [expr {$arrival - $output}]
        lassign $sums count sum_x sum_y sum_xx sum_xy
        set sums [list [expr {$count + 1}] [expr {$sum_x + $length}] [expr {$sum_y + $delay}] \
            [expr {$sum_xx + $length * $length}] [expr {$sum_xy + $length * $delay}]]
    }
    lassign $sums count sum_x sum_y sum_xx sum_xy
    set spread [expr {$count * $sum_xx - $sum_x * $sum_x}]
    if {$spread > 0} {
        set per_micron [expr {max(0.0, ($count * $sum_xy - $sum_x * $sum_y) / $spread)}]
    }
    set fixed [expr {($sum_y - $per_micron * $sum_x) / $count}]
    puts [format "clock tree: round %d, macros %.1f ps off their aim at most, delay behind the net %.1f ps and %.2f ps/um" \
        $round [tcl::mathfunc::max {*}$misses] $fixed $per_micron]
}
global_connect
detailed_placement

# show where the macros' clocks arrive
estimate_parasitics -placement
foreach entry $buffers {
    lassign $entry buffer macro name target
    puts [format "clock tree: %s clock at %.1f ps on %s from %s, aimed at %.1f ps" [$macro getName] \
        [arrival [$macro getName]/clk] [$buffer getName] [[[$buffer findITerm A] getNet] getName] $target]
}

# group the scan chains by leaf clock net
source $::env(PROJECT_FLOW)/scripts/scan_reorder.tcl

# repair setup and hold on the built tree
source $::env(PROJECT_FLOW)/scripts/cts_repair.tcl
