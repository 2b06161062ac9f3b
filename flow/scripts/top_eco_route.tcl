# Second ECO round on the routed top: clock-path flavours, repeaters on
# long nets and hold buffers, with the touched nets routed again.
#
# STEP=choose  (slow corner) chooses the clock-path swaps and the nets
#              that break the slew limit, and writes them to PLAN.
# STEP=check   (fast corner) applies the swaps, takes back those that
#              make a hold path miss, and adds the inputs whose hold
#              slack stays under HOLD_MARGIN.
# STEP=apply   applies PLAN to the database, places the new cells, routes
#              their nets, moves the drivers of routed nets that still
#              break the slew limit one flavour faster and fills the rows
#              again; OUTPUT gets the result.
#
# Port buffers. Every input port that reaches logic with no buffer
# between gets one, beside the load nearest to its pin. The flow's port
# buffering passed over prec_out_ready without a message, and sign-off
# asks for a buffer or pad at every port. Clock ports, and the ports in
# PORT_BUFFER_SKIP, which sign-off holds constant in every mode, are left
# as they are.
#
# Clock paths. The top's registers that the tree reaches last set the
# insertion delay, and the SRAM clock pins that it reaches first set the
# skew. The four bounds below are in ps from the mean arrival of all
# sinks before any swap, so that they follow the tree when the tiles'
# insertion delay changes. A clock buffer or gate whose every sink
# arrives after LATE_FLOOR moves one flavour faster (RVT to LVT, LVT to
# SLVT) while a sink arrives after LATE_TARGET; one whose every sink
# arrives before EARLY_CEILING moves one flavour slower while a sink
# arrives before EARLY_TARGET. The cells keep their footprint, so no wire
# changes. Arrivals are those of
# top_report.tcl: midway between early and late, and a tile's clock pin
# counts with the insertion delay of its timing view.

foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)
set step $::env(STEP)
set block [ord::get_db_block]
if {$step ne "apply"} {
    read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/top_insertion.tcl

set tile_insertion 0.0
foreach library $::env(LIBERTY) {
    if {[string match *epc_tile_* [file tail $library]]} {
        set tile_insertion [insertion_delay $library 20]
    }
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc report_slack {when} {
    puts [format "eco: %s %-6s setup %6.1f ps worst, %4d endpoints failing, hold %5.1f ps worst, %d endpoints failing" \
        $::env(CORNER) $when [ps [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
        [ps [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
}

# the same cell one flavour faster or slower, or nothing
proc flavour {name direction} {
    set order {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
    foreach suffix $order {
        if {[string match *$suffix $name]} {
            set index [expr {[lsearch $order $suffix] + $direction}]
            if {$index < 0 || $index >= [llength $order]} {
                return ""
            }
            set other [string range $name 0 end-[string length $suffix]][lindex $order $index]
            if {[llength [get_lib_cells -quiet */$other]] > 0} {
                return $other
            }
            return ""
        }
    }
    return ""
}

# clock arrival of every sink of clk: the top's registers and SRAM clock
# pins, and each tile's clock pin plus the tile's own insertion delay
proc sinks {} {
    global block tile_insertion
    set found {}
    dict for {corner pins} [::clock_arrival::sinks clk] {
        dict for {pin time} $pins {
            dict set found [get_full_name $pin] $time
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "epc_tile"} {
            set pin [get_pins [$inst getName]/clk]
            dict set found [get_full_name $pin] [expr {([get_property $pin arrival_min_rise] \
                + [get_property $pin arrival_max_rise]) / 2 + $tile_insertion}]
        }
    }
    return $found
}

# clock cells between the clock port and a sink pin, nearest first
proc clock_path {pin} {
    global block
    set cells {}
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set term [string range $pin [expr {[string last / $pin] + 1}] end]
    while {1} {
        set net [[[$block findInst $name] findITerm $term] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $cells
        }
        lappend cells [$driver getName]
        set name [$driver getName]
        set term [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    }
}

proc summary {arrivals} {
    set values [dict values $arrivals]
    return [format "latest %.1f ps, earliest %.1f ps, skew %.1f ps" [tcl::mathfunc::max {*}$values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# original master of each swapped cell
set swapped {}
proc swap {name master} {
    global swapped block
    set inst [$block findInst $name]
    if {![dict exists $swapped $name]} {
        dict set swapped $name [[$inst getMaster] getName]
    }
    replace_cell $name $master
}

# endpoints under a hold margin in ps, worst path each
proc hold_ends {margin} {
    return [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
}

if {$step ne "apply"} {
    report_slack before
}

if {$step eq "choose"} {
    set arrivals [sinks]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    puts [format "eco: clk before, %s, mean %.1f ps" [summary $arrivals] $mean]
    set paths {}
    dict for {pin time} $arrivals {
        dict set paths $pin [clock_path $pin]
    }
    # faster cells ahead of late sinks, then slower ones ahead of early sinks
    foreach {direction target bound} [list \
            1 [expr {$mean + $::env(LATE_TARGET)}] [expr {$mean + $::env(LATE_FLOOR)}] \
            -1 [expr {$mean + $::env(EARLY_TARGET)}] [expr {$mean + $::env(EARLY_CEILING)}]] {
        for {set round 1} {$round <= 5} {incr round} {
            set extreme {}
            dict for {pin time} $arrivals {
                foreach cell [dict get $paths $pin] {
                    if {![dict exists $extreme $cell]
                            || $direction * $time < $direction * [dict get $extreme $cell]} {
                        dict set extreme $cell $time
                    }
                }
            }
            set chosen {}
            dict for {pin time} $arrivals {
                if {$direction * $time <= $direction * $target} {
                    continue
                }
                foreach cell [dict get $paths $pin] {
                    if {$direction * [dict get $extreme $cell] >= $direction * $bound} {
                        set other [flavour [[[$block findInst $cell] getMaster] getName] $direction]
                        if {$other ne ""} {
                            dict set chosen $cell $other
                        }
                    }
                }
            }
            if {[dict size $chosen] == 0} {
                break
            }
            dict for {cell master} $chosen {
                swap $cell $master
            }
            set arrivals [sinks]
            puts "eco: clk round $round, [dict size $chosen] cells [expr {$direction > 0 ? "faster" : "slower"}], [summary $arrivals]"
        }
    }

    # nets whose pins break the slew limit, less a margin: a repeater
    # beside the driver. Most are lines of about 50 um from weak drivers,
    # so the repeater serves as a stronger driver, and the new net between
    # the two stays short. Placed halfway, the new nets of two repeaters
    # beside a tile's pins were routed 221 and 289 um round through the
    # strip, for 27 um between the pins, and broke the limit again.
    #
    # A net routed longer than LONG_NET um gets stronger repeaters, one
    # beside the driver and a second on its own route, at the corner of
    # the wire outside the tiles and SRAMs that lies midway between the
    # driver and the farthest load. Such nets join cells in the channel
    # under the bottom tiles, which must route up a gap between two tiles
    # and along the strip, and one BUFx4 beside the driver drove 300 um of
    # wire at 480 ps. The corner can lie in that channel, whose tracks are
    # full, so the net between the two repeaters can still be long.
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set limit [expr {$::env(SLEW_LIMIT) - $::env(SLEW_MARGIN)}]
    set nets {}
    foreach pin [get_pins -hierarchical *] {
        # in ps; pins that the timer has no slew for (supplies,
        # unconnected) are passed over
        if {[catch {get_property $pin slew_max} slew] || $slew eq ""} {
            continue
        }
        if {$slew > $limit} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                dict set nets [get_full_name $net] 1
            }
        }
    }
    set repeaters {}
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] == 0} {
            puts "eco: net $name has no driver or no load and gets no repeater"
            continue
        }
        lassign [$driver getAvgXY] - dx dy
        set far 0
        foreach load $loads {
            lassign [$load getAvgXY] - lx ly
            set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
            if {$distance > $far} {
                set far $distance
                set fx $lx
                set fy $ly
            }
        }
        set dbu [$block getDbUnitsPerMicron]
        set repeater [list $name [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] \
            [expr {$far / double($dbu)}]]
        puts [format "eco: repeater on %s, %.1f um from driver to farthest load" $name [expr {$far / double($dbu)}]]

        # Find the corner of a long route for the second repeater
        set wire [$net getWire]
        if {$wire ne "NULL" && [$wire getLength] > $::env(LONG_NET) * $dbu} {
            set best ""
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$op != $odb::dbWireDecoder_PATH && $op != $odb::dbWireDecoder_JUNCTION
                        && $op != $odb::dbWireDecoder_POINT} {
                    continue
                }
                lassign [$decoder getPoint] px py
                set inside 0
                foreach box $blocks {
                    lassign $box x0 y0 x1 y1
                    if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
                        set inside 1
                        break
                    }
                }
                if {$inside} {
                    continue
                }
                set balance [expr {abs(abs($px - $dx) + abs($py - $dy) - abs($px - $fx) - abs($py - $fy))}]
                if {$best eq "" || $balance < [lindex $best 0]} {
                    set best [list $balance $px $py]
                }
            }
            if {$best ne ""} {
                lassign $best - px py
                lappend repeater [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]
                puts [format "eco: second repeater on %s at %.1f %.1f um, routed %.1f um" $name \
                    [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] [expr {[$wire getLength] / double($dbu)}]]
            }
        }
        lappend repeaters $repeater
    }

    # input ports that reach logic with no buffer between
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set port_buffers {}
    set dbu [$block getDbUnitsPerMicron]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || $name in $clock_sources || $name in $::env(PORT_BUFFER_SKIP)} {
            continue
        }
        set logic 0
        set near {}
        set box [$bterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                incr logic
            }
            lassign [[$iterm getInst] getLocation] lx ly
            set distance [expr {abs($lx - $px) + abs($ly - $py)}]
            if {$near eq "" || $distance < [lindex $near 0]} {
                set near [list $distance $lx $ly]
            }
        }
        if {$logic == 0} {
            continue
        }
        lappend port_buffers [list $name [expr {[lindex $near 1] / double($dbu)}] [expr {[lindex $near 2] / double($dbu)}]]
        puts "eco: port buffer on $name, which reaches $logic logic inputs with no buffer"
    }
    report_slack after

    set plan [open $::env(PLAN) w]
    dict for {name from} $swapped {
        puts $plan [list swap $name $from [[[$block findInst $name] getMaster] getName]]
    }
    foreach repeater $repeaters {
        puts $plan [list repeat {*}$repeater]
    }
    foreach port $port_buffers {
        puts $plan [list port {*}$port]
    }
    close $plan
    puts "eco: [dict size $swapped] swaps, [llength $repeaters] repeaters and [llength $port_buffers] port buffers planned"
    exit
}

# read the plan
set plan [open $::env(PLAN)]
set lines [split [string trim [read $plan]] \n]
close $plan
set repeaters {}
set holds {}
set port_buffers {}
foreach line $lines {
    switch [lindex $line 0] {
        port {
            lappend port_buffers [lrange $line 1 end]
        }
        swap {
            dict set swapped [lindex $line 1] [lindex $line 2]
            replace_cell [lindex $line 1] [lindex $line 3]
        }
        repeat {
            lappend repeaters [lrange $line 1 end]
        }
        hold {
            lappend holds [lrange $line 1 end]
        }
    }
}
puts "eco: plan of [dict size $swapped] swaps, [llength $repeaters] repeaters, [llength $port_buffers] port buffers and [llength $holds] hold buffers"

if {$step eq "check"} {
    report_slack swapped
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
    # Take back the swaps that make a hold path miss: a faster cell that
    # only the launching register's clock passes, or a slower one that
    # only the capturing register's clock passes.
    for {set round 1} {$round <= 10} {incr round} {
        set undone {}
        foreach end [hold_ends 0] {
            set path [$end path]
            set capture [get_full_name [$path pin]]
            set start [get_full_name [get_property $end startpoint]]
            puts [format "eco: hold %.1f ps from %s to %s" [ps [$end slack]] $start $capture]
            set launch_cells {}
            set capture_cells {}
            foreach {pin var} [list $start launch_cells $capture capture_cells] {
                set clock_pin [string range $pin 0 [string last / $pin]]CLK
                if {[string first / $pin] >= 0 && [llength [get_pins -quiet $clock_pin]] > 0} {
                    set $var [clock_path $clock_pin]
                }
            }
            foreach cell $launch_cells {
                if {[dict exists $swapped $cell] && $cell ni $capture_cells
                        && [flavour [dict get $swapped $cell] 1] eq [[[$block findInst $cell] getMaster] getName]} {
                    dict set undone $cell 1
                }
            }
            foreach cell $capture_cells {
                if {[dict exists $swapped $cell] && $cell ni $launch_cells
                        && [flavour [dict get $swapped $cell] -1] eq [[[$block findInst $cell] getMaster] getName]} {
                    dict set undone $cell 1
                }
            }
        }
        if {[dict size $undone] == 0} {
            break
        }
        foreach cell [dict keys $undone] {
            replace_cell $cell [dict get $swapped $cell]
            dict unset swapped $cell
        }
        puts "eco: took back [dict size $undone] swaps on hold paths"
    }
    report_slack checked

    # hold buffers ahead of register inputs fed from ports whose hold
    # slack stays under the margin
    set holds {}
    foreach end [hold_ends $::env(HOLD_MARGIN)] {
        set path [$end path]
        set start [get_full_name [get_property $end startpoint]]
        if {[string first / $start] >= 0 || [llength [get_ports -quiet $start]] == 0} {
            continue
        }
        set pin [get_full_name [$path pin]]
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        lassign [$inst getLocation] x y

        # Put the buffers at a tile's pin, not at the tile's origin, which
        # lies up to 100 um away and would leave a long net behind them.
        if {[[$inst getMaster] isBlock]} {
            set box [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        set dbu [$block getDbUnitsPerMicron]
        # one buffer for each HOLD_STEP ps short of the margin
        set count [expr {max(1, int(ceil(($::env(HOLD_MARGIN) - [ps [$end slack]]) / $::env(HOLD_STEP))))}]
        lappend holds [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [ps [$end slack]] $count]
        puts [format "eco: %d hold buffers ahead of %s, %.1f ps" $count $pin [ps [$end slack]]]
    }
    set plan [open $::env(PLAN) w]
    dict for {name from} $swapped {
        puts $plan [list swap $name $from [[[$block findInst $name] getMaster] getName]]
    }
    foreach repeater $repeaters {
        puts $plan [list repeat {*}$repeater]
    }
    foreach port $port_buffers {
        puts $plan [list port {*}$port]
    }
    foreach hold $holds {
        puts $plan [list hold {*}$hold]
    }
    close $plan
    puts "eco: [dict size $swapped] swaps, [llength $repeaters] repeaters, [llength $port_buffers] port buffers and [llength $holds] hold buffers kept"
    exit
}

# STEP=apply: new cells, placed among locked ones, and their nets routed
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set dbu [$block getDbUnitsPerMicron]

# free the rows around each new cell: fillers and decaps within CLEAR um
set clear [expr {round($::env(CLEAR) * $dbu)}]
proc clear_around {x y} {
    global block clear dbu
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    set removed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match FILLER* $master] && ![string match DECAP* $master]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $cx - $clear && [$box xMin] < $cx + $clear
                && [$box yMax] > $cy - $clear && [$box yMin] < $cy + $clear} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# insert_buffer may give the timer's instance or the database's
proc instance_name {inst} {
    if {[catch {get_full_name $inst} name]} {
        set name [$inst getName]
    }
    return $name
}

global_route -start_incremental
set touched {}
set added {}
set count 0
foreach repeater $repeaters {
    lassign $repeater name x y length mid_x mid_y
    clear_around $x $y
    set net [get_nets $name]

    # Release a driver marked to stay, such as a buffer of the scan_en
    # tree, for the insertion alone, because insert_buffer refuses to
    # touch it. It is marked again right after.
    set kept {}
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
            lappend kept [$iterm getInst]
            [$iterm getInst] setDoNotTouch 0
        }
    }
    set cell $::env(REPEATER_CELL)
    if {$mid_x ne ""} {
        set cell $::env(LONG_REPEATER_CELL)
    }
    set inst [insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
        -buffer_name eco_rep[incr count] -net_name eco_rep_net$count]
    foreach driver $kept {
        $driver setDoNotTouch 1
    }
    lappend added [instance_name $inst]
    dict set touched $name 1

    # Drive the loads of a long route from its middle
    if {$mid_x ne ""} {
        foreach iterm [[$block findInst [instance_name $inst]] getITerms] {
            if {[$iterm isOutputSignal]} {
                set load_net [[$iterm getNet] getName]
            }
        }
        clear_around $mid_x $mid_y
        set inst [insert_buffer -buffer_cell $::env(LONG_REPEATER_CELL) -net [get_nets $load_net] \
            -location [list $mid_x $mid_y] -buffer_name eco_rep[incr count] -net_name eco_rep_net$count]
        lappend added [instance_name $inst]
    }
}
foreach port $port_buffers {
    lassign $port name x y
    clear_around $x $y
    set net [get_nets -of_objects [get_ports $name]]
    set inst [insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net $net -location [list $x $y] \
        -buffer_name eco_port[incr count] -net_name eco_port_net$count]
    lappend added [instance_name $inst]
    dict set touched [get_full_name $net] 1
}
foreach hold $holds {
    lassign $hold pin x y slack buffers
    dict set touched [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
    clear_around $x $y
    for {set index 0} {$index < $buffers} {incr index} {
        set inst [insert_buffer -buffer_cell $::env(HOLD_CELL) -load_pins [get_pins $pin] -location [list $x $y] \
            -buffer_name eco_hold[incr count] -net_name eco_hold_net$count]
        lappend added [instance_name $inst]
    }
}
# the new cells' nets
foreach inst $added {
    set db_inst [$block findInst $inst]
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
# every cell but the new ones is locked while the new ones are legalised
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
        lappend fixed $inst
    }
}
foreach inst $fixed {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $added] cells added, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(DRC_REPORT) -verbose 1
# Move the driver of each routed net that still breaks the slew limit,
# less the margin, one flavour faster. The cell keeps its footprint, so no
# wire changes. Incremental routing can still detour a new net where the
# tracks are full.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set routed_spef [file rootname $::env(OUTPUT)]_routed.spef
write_spef $routed_spef
read_spef $routed_spef
set limit [expr {$::env(SLEW_LIMIT) - $::env(SLEW_MARGIN)}]
for {set round 1} {$round <= 2} {incr round} {
    set drivers {}
    foreach pin [get_pins -hierarchical *] {
        if {[catch {get_property $pin slew_max} slew] || $slew eq "" || $slew <= $limit} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach iterm [[$block findNet [get_full_name $net]] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] $slew
            }
        }
    }
    puts "eco: slew round $round, [dict size $drivers] drivers of routed nets over [format %.0f $limit] ps"
    dict for {name slew} $drivers {
        set master [[[$block findInst $name] getMaster] getName]
        set faster [flavour $master 1]
        if {$faster eq ""} {
            puts "eco: $name ($master) has no faster flavour, [format %.1f $slew] ps at a load"
            continue
        }
        swap $name $faster
        puts [format "eco: %s to %s, %.1f ps at a load before" $name $faster $slew]
    }
}

filler_placement $::env(FILL_MASTERS)
global_connect
check_placement
write_db $::env(OUTPUT)
puts "eco: database written to $::env(OUTPUT)"
