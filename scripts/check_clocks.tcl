# Clock insertion and skew across the hierarchy

set corner $::env(CORNER)
set mode func
set check "clock check $corner"
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 595.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 100.0}]
set port_group_limit [expr {[info exists ::env(PORT_GROUP_LIMIT)] ? $::env(PORT_GROUP_LIMIT) : 50.0}]
source [file join [file dirname [info script]] read_flat.tcl]
if {!$::clock_tree_built} {
    fail "the clock tree must be built and propagated for this check"
    finish
}

# Collect the clock pins of clk: flops at every level and the SRAMs.
# Clock gates drive the tree and are no sinks of it.
puts "collecting the clock pins of clk"
set sinks {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
    foreach pin [get_pins -of_objects $sram] {
        if {[get_property $pin is_register_clock]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}

# Take each sink's latency midway between the early and late arrival, so
# that the derates do not count as skew. The late arrival bounds the
# insertion delay.
set latency {}
set latest 0.0
set latest_pin {}
foreach {name pin} $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no arrival of clk at $name"
        continue
    }
    dict set latency $name [expr {($early + $late) / 2.0}]
    if {$late > $latest} {
        set latest $late
        set latest_pin $name
    }
}
if {![dict size $latency]} {
    fail "clk reaches no register"
    finish
}

# Summarize a set of sinks as count, least, mean and greatest latency.
proc summary {names} {
    set values [lmap name $names { dict get $::latency $name }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

# summarize every level, then the whole tree
set groups {}
foreach name [dict keys $latency] {
    if {[regexp {^(u_tile_[tb]\d)/} $name -> tile]} {
        dict lappend groups $tile $name
    } elseif {[string match fakeram* [get_property [get_property [dict get $sinks $name] instance] ref_name]]} {
        dict lappend groups SRAMs $name
    } else {
        dict lappend groups top $name
    }
}
line ""
line [format "%-12s %7s %9s %9s %9s %9s" sinks count "least ps" "mean ps" "most ps" "spread ps"]
foreach group [lsort [dict keys $groups]] {
    lassign [summary [dict get $groups $group]] count least mean most
    line [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f" $group $count $least $mean $most [expr {$most - $least}]]
}
lassign [summary [dict keys $latency]] count least mean most
line [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f" all $count $least $mean $most [expr {$most - $least}]]
line ""

# Report the tiles' clock pins, each tile's registers from its own pin,
# and the hclk registers. None of these is judged here.
proc midway {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set pin_arrivals {}
set own_means {}
set own_spreads {}
foreach pin [get_pins u_tile_*/clk] {
    set tile [get_full_name [get_property $pin instance]]
    set arrival [midway $pin]
    lappend pin_arrivals $arrival
    if {[dict exists $groups $tile]} {
        lassign [summary [dict get $groups $tile]] tile_count tile_least tile_mean tile_most
        lappend own_means [expr {$tile_mean - $arrival}]
        lappend own_spreads [expr {$tile_most - $tile_least}]
    }
}
if {![llength $pin_arrivals] || ![llength $own_means]} {
    fail "no tile clock pin found"
} else {
    line [format "tile clock pins: %d, %.1f to %.1f ps" [llength $pin_arrivals] \
        [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals]]
    line [format "tile registers from their own pin: mean %.1f to %.1f ps, spread at most %.1f ps" \
        [tcl::mathfunc::min {*}$own_means] [tcl::mathfunc::max {*}$own_means] [tcl::mathfunc::max {*}$own_spreads]]
}
set hclk_arrivals [lmap pin [all_registers -rise_clock hclk -edge_triggered -clock_pins] { midway $pin }]
if {![llength $hclk_arrivals]} {
    fail "hclk reaches no register"
} else {
    line [format "hclk registers: %d, %.1f to %.1f ps" [llength $hclk_arrivals] \
        [tcl::mathfunc::min {*}$hclk_arrivals] [tcl::mathfunc::max {*}$hclk_arrivals]]
}
line ""

# judge insertion delay and skew
line [format "insertion delay %.1f ps late at %s, at most %.1f ps" $latest $latest_pin $insertion_limit]
if {$latest > $insertion_limit} {
    fail [format "insertion delay %.1f ps" $latest]
}
set skew [expr {$most - $least}]
line [format "skew %.1f ps over %d sinks, at most %.1f ps" $skew $count $skew_limit]
if {$skew > $skew_limit} {
    fail [format "skew %.1f ps" $skew]
}
set ranked [lsort -real -stride 2 -index 1 $latency]
line "earliest sinks"
foreach {name value} [lrange $ranked 0 19] {
    line [format "  %9.1f  %s" $value $name]
}
line "latest sinks"
foreach {name value} [lrange $ranked end-19 end] {
    line [format "  %9.1f  %s" $value $name]
}

# Find the port registers of clk: the ends of the timed paths from its
# inputs and the starts of those to its outputs.
puts "collecting the port registers"
set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in {clk hclk rst_n scan_en test_mode}} {
        continue
    }
    set port
}]
set port_sinks {}
set from_inputs [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
set to_outputs [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
puts "[llength $from_inputs] paths from [llength $inputs] inputs, [llength $to_outputs] paths to outputs"
foreach end [concat $from_inputs $to_outputs] {
    foreach side {startpoint endpoint} {
        set pin [get_property $end $side]
        if {[get_property $pin is_port]} {
            continue
        }
        foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
            if {[get_property $clock_pin is_register_clock]} {
                dict set port_sinks [get_full_name $clock_pin] 1
            }
        }
    }
}
# Judge the top's own port registers, as sign-off does. Those inside the
# tiles are the ends of the tile scan chains, which carry no functional
# data, and are only reported.
set port_group {}
set tile_port_group {}
foreach name [dict keys $port_sinks] {
    if {![dict exists $latency $name]} {
        continue
    }
    if {[string match u_tile_* $name]} {
        lappend tile_port_group $name
    } else {
        lappend port_group $name
    }
}
if {[llength $tile_port_group]} {
    lassign [summary $tile_port_group] count least mean most
    line [format "tile registers on top ports: %d, mean %.1f ps, %.1f to %.1f ps" $count $mean $least $most]
}
if {![llength $port_group]} {
    fail "no port register of clk found"
} else {
    lassign [summary $port_group] count least mean most
    set spread [expr {max($most - $mean, $mean - $least)}]
    line [format "port registers: %d, mean %.1f ps, %.1f to %.1f ps, %.1f ps from the mean, at most %.1f ps" \
        $count $mean $least $most $spread $port_group_limit]
    set ranked [lsort -real -index 1 [lmap name $port_group { list $name [dict get $latency $name] }]]
    foreach item [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
        line [format "  %9.1f  %s" [lindex $item 1] [lindex $item 0]]
    }
    if {$spread > $port_group_limit} {
        fail [format "port registers %.1f ps from their mean" $spread]
    }
}
finish
