# Floorplan check of the tile and the top

# targets of the specification
set longest_chain 550
set tile_utilization 58.0
set utilization_tolerance 2.0
set channel_range {4.0 12.0}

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

# read the placed level
read_db $::env(DATABASE)
set block [ord::get_db_block]
set level [$block getName]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "checking $level: die [expr {[$die dx] / $micron}] x [expr {[$die dy] / $micron}] um"

# Pin sides, layers and settings of each level. A port takes the side of
# the first pattern that it matches.
if {$level eq "epc_tile"} {
    set top_layer M6
    set supply_layer M6
    set sides {south {clk rst_n tile_index* bcast_* gather_* ring_* pair_*} north {scan_*}}
    set expected [list CORE_UTILIZATION [expr {int($tile_utilization)}] MAX_ROUTING_LAYER $top_layer]
} elseif {$level eq "epc_top"} {
    set top_layer M7
    set supply_layer M9
    set sides {west {up_*} east {dn_*} south {chan_in_* prec_out_*} north {clk hclk rst_n hresetn ahb_* scan_en test_mode scan_*}}
    set expected [list MAX_ROUTING_LAYER $top_layer]
} else {
    error "no floorplan targets for $level"
}

# read the flow's settings
set settings {}
foreach config $::env(CONFIG) {
    set stream [open $config]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $stream
}
foreach {name wanted} $expected {
    set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
    verdict $report settings [expr {$value eq $wanted}] "$name is $value, target $wanted"
}
set chain_setting [expr {[dict exists $settings SCAN_MAX_LENGTH] ? [dict get $settings SCAN_MAX_LENGTH] : "unset"}]
verdict $report settings [expr {[string is integer -strict $chain_setting] && $chain_setting <= $longest_chain}] \
    "SCAN_MAX_LENGTH is $chain_setting, at most $longest_chain"

# utilization of cells, taps and macros over the core, fill and decap aside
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
if {$level eq "epc_tile"} {
    verdict $report utilization [expr {abs($utilization - $tile_utilization) <= $utilization_tolerance}] \
        [format "%.1f%% of %.0f um2, target %.0f%% +-%.0f" $utilization $core_area $tile_utilization $utilization_tolerance]
} else {
    puts $report [format "utilization  %.1f%% of %.0f um2, macros included" $utilization $core_area]
}
verdict $report placement [expr {$unplaced == 0}] "$unplaced instances unplaced"

# keep-outs: the core margin and hard placement blockages
verdict $report keep-outs [expr {$outside == 0}] "$outside instances outside the core"
set blocked 0
set hard 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    incr hard
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            incr blocked
        }
    }
}
verdict $report keep-outs [expr {$blocked == 0}] "$hard hard placement blockages, $blocked instances on them"

# macros of the top: tile rows, channels and upright SRAMs
if {$level eq "epc_top"} {
    set tiles {}
    set srams {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        if {[$master getName] eq "epc_tile"} {
            dict set tiles [$inst getName] $inst
        } else {
            lappend srams $inst
        }
    }
    set wrong {}
    set x_offset 0.0
    foreach column {0 1 2 3 4 5 6 7} {
        foreach {row orient} {t R0 b R180} {
            set name u_tile_$row$column
            if {![dict exists $tiles $name]} {
                lappend wrong "$name missing"
                continue
            }
            set inst [dict get $tiles $name]
            if {[$inst getOrient] ne $orient || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
                lappend wrong "$name [$inst getOrient] [$inst getPlacementStatus]"
            }
        }
        if {[dict exists $tiles u_tile_t$column] && [dict exists $tiles u_tile_b$column]} {
            set offset [expr {abs([[[dict get $tiles u_tile_t$column] getBBox] xMin] - [[[dict get $tiles u_tile_b$column] getBBox] xMin]) / $micron}]
            set x_offset [expr {max($x_offset, $offset)}]
        }
    }
    verdict $report macros [expr {[dict size $tiles] == 16 && [llength $wrong] == 0}] \
        "[dict size $tiles] tiles, top row R0 and bottom row R180, fixed [lrange $wrong 0 4]"
    verdict $report macros [expr {$x_offset <= 0.1}] [format "t_k over b_k within %.3f um, at most 0.1" $x_offset]

    # channels between neighbouring tiles of each row
    set narrowest 1e9
    set widest 0.0
    foreach row {t b} {
        for {set column 0} {$column < 7} {incr column} {
            set left [dict get $tiles u_tile_$row$column]
            set right [dict get $tiles u_tile_$row[expr {$column + 1}]]
            set channel [expr {([[$right getBBox] xMin] - [[$left getBBox] xMax]) / $micron}]
            set narrowest [expr {min($narrowest, $channel)}]
            set widest [expr {max($widest, $channel)}]
        }
    }
    lassign $channel_range least most
    verdict $report channels [expr {$narrowest >= $least && $widest <= $most}] \
        [format "channels from %.3f to %.3f um, within %.0f to %.0f" $narrowest $widest $least $most]

    # SRAMs stand upright in the strip between the tile rows
    set strip_bottom [expr {[[[dict get $tiles u_tile_b0] getBBox] yMax]}]
    set strip_top [expr {[[[dict get $tiles u_tile_t0] getBBox] yMin]}]
    set wrong {}
    foreach inst $srams {
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MY MX R180} || [$box yMin] < $strip_bottom || [$box yMax] > $strip_top} {
            lappend wrong "[$inst getName] [$inst getOrient]"
        }
    }
    verdict $report macros [expr {[llength $srams] == 9 && [llength $wrong] == 0}] \
        "[llength $srams] SRAMs upright in the strip [lrange $wrong 0 4]"
}

# pin sides
proc reaches_block {net} {
    if {$net eq "NULL"} {
        return "NULL"
    }
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                return $inst
            }
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    return "NULL"
}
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
    foreach {edge patterns} $sides {
        foreach pattern $patterns {
            if {$wanted eq "none" && [string match $pattern $name]} {
                set wanted $edge
            }
        }
    }

    # the scan pins of a bottom-row tile leave on the south edge
    if {$level eq "epc_top" && [string match scan_* $name]} {
        set tile [reaches_block [$bterm getNet]]
        if {$tile eq "NULL" && [$bterm getNet] ne "NULL"} {
            set driver [[$bterm getNet] getFirstOutput]
            while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
            }
            if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
                set tile [$driver getInst]
            }
        }
        if {$tile ne "NULL" && [$tile getOrient] eq "R180"} {
            set wanted south
        }
    }
    if {$side ne $wanted} {
        lappend misplaced "$name ($side, wanted $wanted)"
    }
}
verdict $report pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

# partner buses facing a tile turned by R180
if {$level eq "epc_tile"} {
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
}

# routing and supply layers
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
set supply_pins 0
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [$shape getTechLayer]
            if {$supply} {
                incr supply_pins
                if {[$layer getName] ne $supply_layer} {
                    lappend high "[$bterm getName] on [$layer getName]"
                }
            } elseif {[$layer getRoutingLevel] > $top_level} {
                lappend high "[$bterm getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    # the top's power mesh takes M8 and M9 by design
    if {$level eq "epc_top" && [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {![$shape isVia] && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                lappend high "[$net getName] on [$layer getName]"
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
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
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

# the clock port of a flop, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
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
    return none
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

# A tile's chains go straight from their top ports to the tile's pins of
# the same chain, tile t taking ports 12t to 12t+11 for 12 chains a tile.
set tile_chains 0
set chained 0
set chains 0
set tile_faults {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
        continue
    }
    lassign [loads_through_buffers [$bterm getNet]] iterms
    set tile_pin ""
    foreach iterm $iterms {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set tile_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$tile_pin ne ""} {
        incr tile_chains
        set tile_master [[ord::get_db] findMaster epc_tile]
        set per_tile 0
        foreach mterm [$tile_master getMTerms] {
            if {[string match {scan_in*} [$mterm getName]]} {
                incr per_tile
            }
        }
        set index [expr {$bit / $per_tile}]
        set wanted [format "u_tile_%s%d/scan_in\[%d\]" [expr {$index < 8 ? "t" : "b"}] [expr {$index % 8}] [expr {$bit % $per_tile}]]
        if {$tile_pin ne $wanted} {
            lappend tile_faults "scan_in\[$bit\] to $tile_pin"
        }

        # and back from the tile's scan_out to the port of the same bit
        set driver [[[$block findBTerm "scan_out\[$bit\]"] getNet] getFirstOutput]
        while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        set source [expr {$driver eq "NULL" ? "nothing" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
        if {$source ne [string map {scan_in scan_out} $wanted]} {
            lappend tile_faults "scan_out\[$bit\] from $source"
        }
        continue
    }

    # a chain of this level
    set length 0
    set net [$bterm getNet]
    set ended ""
    set clocks {}
    set last ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next "NULL"
        lassign [loads_through_buffers $net] iterms bterms
        foreach port $bterms {
            if {[string match scan_out* [$port getName]]} {
                set ended [$port getName]
            }
        }
        foreach iterm $iterms {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set last [$iterm getInst]
                set next [[$last findITerm QN] getNet]
                dict set clocks [clock_port [$last findITerm CLK]] 1
                incr length
            }
        }
        if {$ended ne ""} {
            break
        }
        set net $next
    }
    incr chained $length
    incr chains
    set first_stage [expr {$last ne "" && [regexp {\.stage1(\\?\[\d+\\?\])?(\$.*)?$} [$last getName]]}]
    verdict $report chains [expr {$ended eq "scan_out\[$bit\]" && $length <= $longest_chain && [dict size $clocks] == 1 && !$first_stage}] \
        "chain $bit: $length flops on [join [dict keys $clocks] {, }] from scan_in\[$bit\] to\
        [expr {$ended eq {} ? {no port} : $ended}], at most $longest_chain[expr {$first_stage ? {, ends on a synchronizer's first stage} : {}}]"
}
verdict $report chains [expr {$chains > 0 && $chained == $scan_flops}] "$chained of $scan_flops scan flops on $chains chains"
if {$level eq "epc_top"} {
    verdict $report chains [expr {$tile_chains > 0 && [llength $tile_faults] == 0}] \
        "$tile_chains tile chains on their own ports [lrange $tile_faults 0 4]"
}

close $report
puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
