# Hold endpoints by class

foreach name {DATABASE LIBERTY SDC REPORT MARGIN} {
    if {![info exists ::env($name)]} {
        error "hold classes: $name is not set"
    }
}
set margin $::env(MARGIN)
set sample_size [expr {[info exists ::env(SAMPLE)] ? $::env(SAMPLE) : 20}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func flow}} {
    error "hold classes: MODE is func or flow, not $mode"
}

# read the design at one corner
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Take the hold buffers out by name when REMOVE_HOLD_BUFFERS is 1, to see
# the design as hold repair found it. An empty list would remove every
# buffer, the clock tree's too, so it is never passed.
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend hold_buffers [$inst getName]
    }
}
set remove [expr {[info exists ::env(REMOVE_HOLD_BUFFERS)] && $::env(REMOVE_HOLD_BUFFERS) eq "1"}]
puts "hold classes: [llength $hold_buffers] hold buffers in $::env(DATABASE)"
if {$remove && [llength $hold_buffers] > 0} {
    remove_buffers {*}$hold_buffers
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} {
            error "hold classes: [$inst getName] was not removed"
        }
    }
    puts "hold classes: removed [llength $hold_buffers] hold buffers"
    set hold_buffers {}
}

# Parasitics from SPEF when given, else estimated from the placement.
# They are read ahead of the constraints, so that the port delays take
# their reference from the timed tree.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics $::env(SPEF)
} else {
    if {![info exists ::env(PLATFORM_DIR)]} {
        error "hold classes: PLATFORM_DIR is needed to estimate parasitics"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# Read the constraints as sign-off does in the functional mode, with
# scan_en held low. MODE=flow reads them as the layout flow does, with
# scan_en free and the hold check from rst_n kept.
set ::clock_tree_built 1
if {$mode eq "func"} {
    set ::env(SIGNOFF_MODE) func
} else {
    unset -nocomplain ::env(SIGNOFF_MODE)
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Describe a pin of the timing graph: its odb instance and master, or a port.
proc pin_owner {pin} {
    if {[get_property $pin is_port]} {
        return [list port [get_full_name $pin] "" ""]
    }
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    set inst [$iterm getInst]
    return [list instance $inst [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
}

proc is_sram {master} {
    return [string match fakeram* $master]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]}]
}

# Class of a hold path, from its start and end pins.
proc path_class {start end} {
    lassign [pin_owner $end] end_kind end_inst end_master end_pin
    lassign [pin_owner $start] start_kind start_inst start_master start_pin
    if {$end_kind eq "port"} {
        return "port output"
    }
    if {[is_sram $end_master]} {
        return "SRAM pins"
    }
    if {[[$end_inst getMaster] isBlock]} {
        return "tile pins"
    }
    if {[is_register $end_inst] && $end_pin in {SI SE}} {
        return "scan shift"
    }
    if {$start_kind eq "port"} {
        if {[regexp {^(scan_in|scan_out|scan_en|test_mode)} $start_inst]} {
            return "scan shift"
        }
        return "port input"
    }
    if {[is_sram $start_master]} {
        return "SRAM pins"
    }
    if {[[$start_inst getMaster] isBlock]} {
        return "tile pins"
    }
    if {[string match ICG* $end_master]} {
        return "clock gate enable"
    }
    if {[is_register $end_inst] && [is_register $start_inst]} {
        return "pipeline"
    }
    return "other"
}

# The clock network above a clock pin, from its leaf driver up to the
# port, as a list of driver pins through buffers, inverters and gates.
proc clock_drivers {iterm} {
    set drivers {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        lappend drivers $driver
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return $drivers
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc nearest_gate {drivers} {
    foreach driver $drivers {
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            return [$driver getInst]
        }
    }
    return ""
}

# Clock relation of launch and capture: arrivals, the last common driver,
# the clock delay below it on each side, and whether both hang on one
# leaf driver or behind one clock gate.
proc clock_relation {launch capture} {
    set relation [dict create launch "" capture "" common "" below_launch "" below_capture "" share "" leaf ""]
    if {$capture ne ""} {
        dict set relation capture [get_property $capture arrival_max_rise]
    }
    if {$launch ne ""} {
        dict set relation launch [get_property $launch arrival_min_rise]
    }
    if {$launch eq "" || $capture eq ""} {
        return $relation
    }
    set launch_arrival [dict get $relation launch]
    set capture_arrival [dict get $relation capture]
    set launch_drivers [clock_drivers [lindex [sta::sta_to_db_pin $launch] 0]]
    set capture_drivers [clock_drivers [lindex [sta::sta_to_db_pin $capture] 0]]
    set common ""
    set launch_up [lreverse $launch_drivers]
    set capture_up [lreverse $capture_drivers]
    for {set level 0} {$level < min([llength $launch_up], [llength $capture_up])} {incr level} {
        if {[lindex $launch_up $level] ne [lindex $capture_up $level]} {
            break
        }
        set common [lindex $launch_up $level]
    }
    if {$common ne ""} {
        set common_pin [get_pins [iterm_name $common]]
        set common_name [iterm_name $common]
        set common_early [get_property $common_pin arrival_min_rise]
        set common_late [get_property $common_pin arrival_max_rise]
    } else {
        set common_name "port"
        set common_early 0.0
        set common_late 0.0
    }
    set below_launch [expr {$launch_arrival - $common_early}]
    set below_capture [expr {$capture_arrival - $common_late}]
    set total [expr {$launch_arrival + $capture_arrival}]
    set share [expr {$total > 0 ? ($below_launch + $below_capture) / $total : 0.0}]
    if {[llength $launch_drivers] && [lindex $launch_drivers 0] eq [lindex $capture_drivers 0]} {
        set leaf "same leaf"
    } elseif {[nearest_gate $launch_drivers] ne "" && [nearest_gate $launch_drivers] eq [nearest_gate $capture_drivers]} {
        set leaf "same gate"
    } else {
        set leaf "apart"
    }
    return [dict create launch $launch_arrival capture $capture_arrival common $common_name \
        below_launch $below_launch below_capture $below_capture share $share leaf $leaf]
}

# The clock pin of the register or macro that launches a path.
proc launch_pin {start} {
    if {[get_property $start is_port]} {
        return ""
    }
    foreach iterm [[[lindex [sta::sta_to_db_pin $start] 0] getInst] getITerms] {
        if {[$iterm isClocked]} {
            return [get_pins [iterm_name $iterm]]
        }
    }
    return ""
}

# collect every endpoint under the margin
set start_time [clock seconds]
set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -slack_max $margin]
puts "hold classes: [llength $ends] endpoints under $margin ps, mode $mode, $parasitics"

# The negative endpoints must agree with the timer's own count, or the
# search above has missed some.
set negative 0
foreach path_end $ends {
    if {[get_property $path_end slack] < 0} {
        incr negative
    }
}
set violations [sta::endpoint_violation_count min]
if {$negative != $violations} {
    error "hold classes: $negative negative endpoints found, the timer counts $violations"
}

# classify and measure each endpoint
set classes [dict create]
foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set class [path_class $start $end]
    set capture ""
    if {![get_property $end is_port]} {
        set capture [get_property $path_end endpoint_clock_pin]
    }
    set relation [clock_relation [launch_pin $start] $capture]
    dict lappend classes $class [list $slack [get_full_name $start] [get_full_name $end] $relation]
}
puts "hold classes: classified in [expr {[clock seconds] - $start_time}] s"

set report [open $::env(REPORT) w]
proc line {text} {
    upvar report report
    puts $text
    puts $report $text
}

line "design    [$block getName], $::env(DATABASE)"
line "corner    [file tail [lindex $::env(LIBERTY) 0]], parasitics: $parasitics, mode $mode"
line "endpoints with hold slack under $margin ps: [llength $ends]"
line ""

# summary by class, worst first
set order {}
dict for {class items} $classes {
    set items [lsort -real -index 0 $items]
    dict set classes $class $items
    lappend order [list $class [lindex $items 0 0]]
}
set order [lsort -real -index 1 $order]
line [format "%-18s %9s %9s %11s %13s %9s %9s %9s %7s" class endpoints "worst ps" "TNS ps" "under margin" \
    "same leaf" "same gate" apart share]
foreach entry $order {
    set class [lindex $entry 0]
    set items [dict get $classes $class]
    set tns 0.0
    set deficit 0.0
    set leaves [dict create "same leaf" 0 "same gate" 0 apart 0]
    set shares {}
    foreach item $items {
        lassign $item slack start end relation
        set tns [expr {$tns + min(0.0, $slack)}]
        set deficit [expr {$deficit + ($margin - $slack)}]
        if {[dict get $relation leaf] ne ""} {
            dict incr leaves [dict get $relation leaf]
            lappend shares [dict get $relation share]
        }
    }
    set mean_share [expr {[llength $shares] ? [format %.2f [expr {[tcl::mathop::+ {*}$shares] / [llength $shares]}]] : "-"}]
    line [format "%-18s %9d %9.1f %11.1f %13.1f %9d %9d %9d %7s" $class [llength $items] [lindex $items 0 0] \
        $tns $deficit [dict get $leaves "same leaf"] [dict get $leaves "same gate"] [dict get $leaves apart] $mean_share]
}
line ""
line "Under margin sums (margin - slack) over the class. Same leaf, same gate and apart count the"
line "endpoints whose launch and capture clock pins share a leaf driver, share the nearest clock gate"
line "above them, or neither. Share is the mean fraction of launch plus capture clock arrival that lies"
line "below their last common clock driver."

# the worst of each class, with the clock relation
foreach entry $order {
    set class [lindex $entry 0]
    line ""
    line "$class, the [expr {min($sample_size, [llength [dict get $classes $class]])}] worst"
    line [format "%8s %8s %8s %8s %8s %6s  %-9s  %s" slack launch capture "nc lnch" "nc capt" share leaf "startpoint -> endpoint (last common clock driver)"]
    foreach item [lrange [dict get $classes $class] 0 [expr {$sample_size - 1}]] {
        lassign $item slack start end relation
        set values {}
        foreach key {launch capture below_launch below_capture} {
            set value [dict get $relation $key]
            lappend values [expr {$value eq "" ? "-" : [format %.1f $value]}]
        }
        set share [dict get $relation share]
        line [format "%8.1f %8s %8s %8s %8s %6s  %-9s  %s -> %s (%s)" $slack {*}$values \
            [expr {$share eq "" ? "-" : [format %.2f $share]}] [expr {[dict get $relation leaf] eq "" ? "-" : [dict get $relation leaf]}] \
            $start $end [expr {[dict get $relation common] eq "" ? "-" : [dict get $relation common]}]]
    }
}

# Count the hold buffers by the class of the path that their chain
# serves: each chain is followed from its first buffer through the hold
# buffers below it to the pins that it ends at, and takes the class of
# the worst hold path through those pins.
if {[llength $hold_buffers] > 0} {
    puts "hold classes: tracing [llength $hold_buffers] hold buffers"
    set is_hold [dict create]
    foreach name $hold_buffers {
        dict set is_hold $name 1
    }
    set by_class [dict create]
    set by_pin [dict create]
    set class_chains [dict create]
    set pin_chains [dict create]
    set chains 0
    foreach name $hold_buffers {
        set inst [$block findInst $name]
        set input_net [[$inst findITerm A] getNet]
        set driver [$input_net getFirstOutput]
        if {$driver ne "NULL" && [dict exists $is_hold [[$driver getInst] getName]]} {
            continue
        }
        incr chains
        set members {}
        set ends_at {}
        set queue [list $inst]
        while {[llength $queue]} {
            set queue [lassign $queue buffer]
            lappend members $buffer
            set net [[$buffer findITerm Y] getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                lappend ends_at [list port [get_ports [$bterm getName]]]
            }
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set load_inst [$load getInst]
                if {[dict exists $is_hold [$load_inst getName]]} {
                    lappend queue $load_inst
                } else {
                    lappend ends_at [list $load [get_pins [iterm_name $load]]]
                }
            }
        }

        # kind of pin that the chain ends at
        set kinds {}
        set pins {}
        foreach item $ends_at {
            lassign $item load pin
            lappend pins $pin
            if {$load eq "port"} {
                set kind "output port"
            } else {
                set load_master [[$load getInst] getMaster]
                set pin_name [[$load getMTerm] getName]
                if {[is_sram [$load_master getName]]} {
                    set kind "SRAM pin"
                } elseif {[$load_master isBlock]} {
                    set kind "tile pin"
                } elseif {[is_register [$load getInst]] && $pin_name in {SI SE}} {
                    set kind "scan input"
                } elseif {[is_register [$load getInst]]} {
                    set kind "data input"
                } else {
                    set kind "logic input"
                }
            }
            if {$kind ni $kinds} {
                lappend kinds $kind
            }
        }
        set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
        dict incr by_pin $kind [llength $members]
        dict incr pin_chains $kind

        # class of the worst hold path through those pins
        set class "unconstrained"
        if {[llength $pins]} {
            set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths]} {
                set worst [lindex $paths 0]
                set class [path_class [get_property $worst startpoint] [get_property $worst endpoint]]
            }
        }
        dict incr by_class $class [llength $members]
        dict incr class_chains $class
    }
    line ""
    line "hold buffers: [llength $hold_buffers] in $chains chains"
    line [format "%-18s %9s %9s" "path class" chains buffers]
    foreach class [lsort [dict keys $by_class]] {
        line [format "%-18s %9d %9d" $class [dict get $class_chains $class] [dict get $by_class $class]]
    }
    line [format "%-18s %9s %9s" "chain ends at" chains buffers]
    foreach kind [lsort [dict keys $by_pin]] {
        line [format "%-18s %9d %9d" $kind [dict get $pin_chains $kind] [dict get $by_pin $kind]]
    }
}
close $report
puts "hold classes: report in $::env(REPORT), [expr {[clock seconds] - $start_time}] s"
