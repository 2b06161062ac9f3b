# Tile floorplan check

# targets of the specification
set target_utilization 58.0
set utilization_tolerance 2.0
set top_layer M6
set supply_layer M6
set longest_chain 550
set south_ports {clk rst_n tile_index* bcast_* gather_* ring_* pair_*}
set north_ports {scan_*}

set failures 0
set report [open $::env(REPORT) w]
proc verdict {report name passed text} {
    upvar failures failures
    set line [format "%-12s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $text]
    puts $line
    puts $report $line
    if {!$passed} {
        incr failures
    }
}

# read the flow's settings
set settings {}
set stream [open $::env(CONFIG)]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $stream
foreach {name expected} [list CORE_UTILIZATION [expr {int($target_utilization)}] MAX_ROUTING_LAYER $top_layer] {
    set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
    verdict $report settings [expr {$value eq $expected}] "$name is $value, target $expected"
}
set chain_setting [expr {[dict exists $settings SCAN_MAX_LENGTH] ? [dict get $settings SCAN_MAX_LENGTH] : "unset"}]
verdict $report settings [expr {[string is integer -strict $chain_setting] && $chain_setting <= $longest_chain}] \
    "SCAN_MAX_LENGTH is $chain_setting, at most $longest_chain"

# read the placed tile
read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking [$block getName]: die [expr {[$die dx] / $micron}] x [expr {[$die dy] / $micron}] um"

# utilization of cells and taps over the core, fill and decap aside
set area 0.0
set unplaced 0
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
}
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set utilization [expr {100.0 * $area / $core_area}]
verdict $report utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of %.0f um2, target %.0f%% +-%.0f" $utilization $core_area $target_utilization $utilization_tolerance]
verdict $report placement [expr {$unplaced == 0}] "$unplaced instances unplaced"

# keep-outs: the core margin, placement blockages and macro halos
verdict $report keep-outs [expr {$outside == 0}] "$outside instances outside the core"
set blocked 0
set blockages [$block getBlockages]
foreach blockage $blockages {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            incr blocked
        }
    }
}
verdict $report keep-outs [expr {$blocked == 0}] "[llength $blockages] placement blockages, $blocked instances on them"

# pin sides
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    set side none
    if {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    }
    set wanted none
    foreach pattern $south_ports {
        if {[string match $pattern $name]} {
            set wanted south
        }
    }
    foreach pattern $north_ports {
        if {[string match $pattern $name]} {
            set wanted north
        }
    }
    if {$side ne $wanted} {
        lappend misplaced "$name ($side, wanted $wanted)"
    }
}
verdict $report pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# partner buses facing a tile turned by R180
set width [$die dx]
set worst 0.0
foreach bterm [$block getBTerms] {
    if {![regexp {^pair_out_(.*)$} [$bterm getName] -> bit]} {
        continue
    }
    set facing [$block findBTerm pair_in_$bit]
    set offset [expr {abs([[$bterm getBBox] xCenter] + [[$facing getBBox] xCenter] - [$die xMin] - [$die xMax]) / $micron}]
    set worst [expr {max($worst, $offset)}]
}
verdict $report pins [expr {$worst <= 1.0}] [format "partner pins mirror each other within %.2f um, at most 1" $worst]

# routing and supply layers
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
set supply_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
            if {[$bterm getSigType] in {POWER GROUND}} {
                incr supply_pins
                if {[$layer getName] ne $supply_layer} {
                    lappend high "[$bterm getName] on [$layer getName]"
                }
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                lappend high "[$net getName] strap on [$layer getName]"
            }
        }
    }
}
verdict $report layers [expr {[llength $high] == 0 && $supply_pins > 0}] \
    "$supply_pins supply pin shapes on $supply_layer, [llength $high] shapes above $top_layer or supply pins elsewhere [lrange [lsort -unique $high] 0 4]"

# scan chains, traced from scan_in through the flops to scan_out
proc loads_through_buffers {net} {
    set iterms {}
    set bterms {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst getFirstOutput] getNet]
            } else {
                lappend iterms $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend bterms $bterm
            }
        }
    }
    return [list $iterms $bterms]
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|SDFL)} $master]} {
        incr plain_flops
    }
}
verdict $report chains [expr {$plain_flops == 0}] "$plain_flops flops outside the chains' cell type, $scan_flops scan flops"

set chained 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set length 0
    set net [$port getNet]
    set ended ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next "NULL"
        lassign [loads_through_buffers $net] iterms bterms
        foreach bterm $bterms {
            if {[string match scan_out* [$bterm getName]]} {
                set ended [$bterm getName]
            }
        }
        foreach iterm $iterms {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [[[$iterm getInst] findITerm QN] getNet]
                incr length
            }
        }
        if {$ended ne ""} {
            break
        }
        set net $next
    }
    incr chained $length
    verdict $report chains [expr {$ended eq "scan_out\[$chain\]" && $length <= $longest_chain}] \
        "chain $chain: $length flops from scan_in\[$chain\] to [expr {$ended eq {} ? {no port} : $ended}], at most $longest_chain"
    incr chain
}
verdict $report chains [expr {$chain > 0 && $chained == $scan_flops}] "$chained of $scan_flops scan flops on $chain chains"

close $report
puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
