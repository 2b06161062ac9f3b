# Top floorplan

# swap the flops for scan flops
source $::env(PROJECT_FLOW)/scripts/scan_swap.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
    upvar micron micron
    return [expr {$value / $micron}]
}

# Round up to a whole number of steps, in microns.
proc round_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# find the tiles and the SRAMs by their masters
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {$name eq "epc_tile"} {
        if {![regexp {^u_tile_([tb])([0-7])$} [$inst getName] -> row column]} {
            error "tile [$inst getName] is named after no row and column"
        }
        dict set tiles $row$column $inst
    } else {
        dict lappend srams $name $inst
    }
}
if {[dict size $tiles] != 16} {
    error "found [dict size $tiles] tiles, expected 16"
}
foreach {name count} {fakeram_256x128 5 fakeram_256x64 2 fakeram7_256x32 2} {
    if {![dict exists $srams $name] || [llength [dict get $srams $name]] != $count} {
        error "expected $count instances of $name"
    }
}

# read the sizes from the abstracts
set tile_master [[dict get $tiles t0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set bank_master [[lindex [dict get $srams fakeram_256x128] 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
puts [format "tile %.3f x %.3f um, channel-row bank %.3f x %.3f um" $tile_width $tile_height $bank_width $bank_height]

# The tile pitch is a whole number of sites and of M3, M5 and M7 track
# pitches, so that every tile stands on the rows' site grid and meets the
# tracks and the top's straps alike. The channel is the least width of
# 4 um that allows it.
set tech [$db getTech]
set site [[lindex [$block getRows] 0] getSite]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set grid_period [$site getWidth]
foreach layer {M3 M5 M7} {
    # least common multiple of the pitches so far
    set pitch [[$tech findLayer $layer] getPitch]
    set divisor $grid_period
    set rest $pitch
    while {$rest} {
        lassign [list $rest [expr {$divisor % $rest}]] divisor rest
    }
    set grid_period [expr {$grid_period / $divisor * $pitch}]
}
set grid_period [microns $grid_period]
set tile_pitch [round_up [expr {$tile_width + 4.0}] $grid_period]
set channel [expr {$tile_pitch - $tile_width}]

# The strip holds the upright 256x128 banks and a band above and below
# them. The bands carry the tiles' interface logic and the buses that
# pass the SRAMs, which leave them only M6 to cross. At 14 um the buses
# that cross bank 2 lacked up to 250 tracks, so each band takes 6 um more.
set band 20.0
set strip [expr {$bank_height + 2 * $band}]

# Along the north and south edges, 8 rows outside the tile rows take the
# port cells of the pins there, so that the ports cross the tiles on M7
# straight from their buffers.
set edge_rows [expr {8 * $row_height}]
set row_halo $::env(MACRO_ROWS_HALO_Y)

# keep the core two rows inside the die, room for the pins' shapes
set margin [expr {2 * $row_height}]

# Size the core in whole sites and rows, and the die around it. The
# first tile starts on the grid period, and the core leaves a period
# spare at the east end, where the turned bottom row lands a little
# further east.
set tile_start [expr {[round_up $margin $grid_period] - $margin}]
set core_width [round_up [expr {$tile_start + 8 * $tile_width + 7 * $channel + $grid_period}] $site_width]
set core_height [round_up [expr {2 * ($edge_rows + $row_halo + $tile_height) + $strip}] $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, channels %.3f um" \
    $die_width $die_height $core_width $core_height $channel]

# A macro has its pins on the top's tracks only at some places, and a
# mirrored one at other places than an upright one. Give the least shift
# east and north, in whole sites and rows, that puts every signal pin of
# the master in the given orientation on a track of its layer.
proc pin_shift {master orientation x y} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set flip_x [expr {$orientation in {MY R180}}]
    set flip_y [expr {$orientation in {MX R180}}]
    set shift {}
    foreach {axis step start size flip} [list x [$site getWidth] $x [$master getWidth] $flip_x \
            y [$site getHeight] $y [$master getHeight] $flip_y] {
        # pin centres across the axis, by layer
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"
                            || [$layer getDirection] ne [expr {$axis eq "x" ? "VERTICAL" : "HORIZONTAL"}]} {
                        continue
                    }
                    set centre [expr {$axis eq "x" ? ([$shape xMin] + [$shape xMax]) / 2 : ([$shape yMin] + [$shape yMax]) / 2}]
                    dict lappend pins [$layer getName] [expr {$flip ? $size - $centre : $centre}]
                }
            }
        }

        # try one shift after the other
        set found -1
        for {set index 0} {$index < 200 && $found < 0} {incr index} {
            set offset [expr {$index * $step}]
            set aligned 1
            dict for {layer centres} $pins {
                set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
                set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
                set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
                foreach centre [lsort -unique -integer $centres] {
                    if {($start + $offset + $centre - [lindex $tracks 0]) % $pitch} {
                        set aligned 0
                    }
                }
            }
            if {$aligned} {
                set found $offset
            }
        }
        if {$found < 0} {
            error "no place near $x $y puts the pins of [$master getName] in $orientation on the tracks"
        }
        lappend shift $found
    }
    return $shift
}

# Place a macro with its origin on the first site at or above and right
# of a place, shifted further until its pins meet the tracks. A mirrored
# macro has its origin at its far edge.
proc place_on_grid {inst x y orientation} {
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set master [$inst getMaster]
    set far_x [expr {$orientation in {MY R180} ? [$master getWidth] : 0}]
    set far_y [expr {$orientation in {MX R180} ? [$master getHeight] : 0}]
    set x [expr {round($x * $micron) + $far_x}]
    set y [expr {round($y * $micron) + $far_y}]
    set x [expr {$x + ([$site getWidth] - ($x - [$core xMin]) % [$site getWidth]) % [$site getWidth] - $far_x}]
    set y [expr {$y + ([$site getHeight] - ($y - [$core yMin]) % [$site getHeight]) % [$site getHeight] - $far_y}]
    lassign [pin_shift $master $orientation $x $y] dx dy
    place_macro -macro_name [$inst getName] -location [list [expr {($x + $dx) / $micron}] [expr {($y + $dy) / $micron}]] \
        -orientation $orientation
    return [list [expr {$dx / $micron}] [expr {$dy / $micron}]]
}

# Place the top row R0 and the bottom row R180, so that both face the
# strip with their pin edge and t_k stands over b_k.
set bottom_y [expr {$margin + $edge_rows + $row_halo}]
set top_y [expr {$die_height - $margin - $edge_rows - $row_halo - $tile_height}]
for {set column 0} {$column < 8} {incr column} {
    set x [expr {$margin + $tile_start + $column * $tile_pitch}]
    place_on_grid [dict get $tiles t$column] $x $top_y R0
    set flip_shift [lindex [place_on_grid [dict get $tiles b$column] $x $bottom_y R180] 0]
}
puts [format "bottom row %.3f um east of the top row, for its pins on the tracks" $flip_shift]

# find the strip between the rows, with the SRAMs in its middle
set strip_bottom [expr {$bottom_y + $tile_height}]
set strip_top $top_y
set sram_y [expr {($strip_bottom + $strip_top - $bank_height) / 2}]
puts [format "strip %.3f um from %.3f to %.3f um" [expr {$strip_top - $strip_bottom}] $strip_bottom $strip_top]
set centre [expr {$die_width / 2}]

# Order a list of SRAM instances by the number in their names, and low
# before high.
proc by_name {instances} {
    set keyed {}
    foreach inst $instances {
        set name [$inst getName]
        set key 0
        regexp {g_bank\\?\[(\d+)\\?\]} $name -> key
        if {[string match *u_sram_high* $name]} {
            set key 1
        }
        lappend keyed [list $key $inst]
    }
    set ordered {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}
set banks [by_name [dict get $srams fakeram_256x128]]
set gram [by_name [dict get $srams fakeram_256x64]]
set eigen [by_name [dict get $srams fakeram7_256x32]]

# Gaps beside the SRAMs, derived in the floorplan guide: the link logic
# at each end, the sequencer, CORDIC unit, divider and row-stream logic
# between the two halves of the channel-row buffer, and the hold buffers
# at a bank that faces the back of its neighbour.
set link_room 20.0
set centre_room 280.0
set neighbour_room 8.0

# Split the channel-row buffer either side of the centre logic. Banks 0
# and 1 lie west and are mirrored (MY) so that their pins face east,
# banks 2 to 4 lie east with their pins facing west.
set placements {}
set x [expr {$centre - $centre_room / 2 - $bank_width}]
foreach inst [lreverse [lrange $banks 0 1]] {
    lappend placements $inst $x $sram_y MY
    set x [expr {$x - $neighbour_room - $bank_width}]
}
set x [expr {$centre + $centre_room / 2}]
foreach inst [lrange $banks 2 4] {
    lappend placements $inst $x $sram_y R0
    set x [expr {$x + $bank_width + $neighbour_room}]
}

foreach {inst x y orientation} $placements {
    place_on_grid $inst $x $y $orientation
}

# Stack each staging pair into one column, low half below, at the ends
# of the strip beyond the link's port logic. Both face the centre, where
# their receive FIFO and the broadcast bus lie.
set eigen_width [microns [[[lindex $eigen 0] getMaster] getWidth]]
set eigen_x [expr {$die_width - $margin - $link_room - $eigen_width}]
foreach {column x orientation} [list $gram [expr {$margin + $link_room}] MY $eigen $eigen_x R0] {
    set y $sram_y
    foreach inst $column {
        place_on_grid $inst $x $y $orientation
        set y [microns [[$inst getBBox] yMax]]
    }
}

# fix every macro where it stands
foreach inst [concat [dict values $tiles] $banks $gram $eigen] {
    $inst setPlacementStatus FIRM
}

# Keep the link port registers in the room between the core edge and the
# staging column of their end. A sent beat has only the period less the
# link's 510 ps outside from its register to the pin, too little to cross
# the strip.
set eigen_right [microns [[[lindex $eigen 0] getBBox] xMax]]
foreach {module x1 x2} [list u_up_port $margin [expr {$margin + $link_room}] \
        u_dn_port $eigen_right [expr {$die_width - $margin}]] {
    set region [odb::dbRegion_create $block $module]
    odb::dbBox_create $region [expr {round($x1 * $micron)}] [expr {round($strip_bottom * $micron)}] \
        [expr {round($x2 * $micron)}] [expr {round($strip_top * $micron)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $module]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $module.* [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "%s: %d cells kept between x %.2f and %.2f um" $module $members $x1 $x2]
}

# Reserve room for hold buffers at the SRAM pins: about five buffers for
# each input at 70% density. Global placement keeps out of it, and the
# buffers are legalized into it later. It starts past the endcaps.
set buffer [$db findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set buffer_area [expr {[microns [$buffer getWidth]] * [microns [$buffer getHeight]]}]
set endcap [microns [[$db findMaster $::env(TAP_CELL_NAME)] getWidth]]
set reserve_start [expr {$::env(MACRO_ROWS_HALO_X) + $endcap}]
foreach inst [concat $banks $gram $eigen] {
    set master [$inst getMaster]
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set box [$inst getBBox]
    set height [microns [$box dy]]
    set reserve [round_up [expr {5 * $inputs * $buffer_area / (0.7 * $height)}] $site_width]
    if {[$inst getOrient] eq "MY"} {
        set x1 [expr {[microns [$box xMax]] + $reserve_start}]
        set x2 [expr {$x1 + $reserve}]
    } else {
        set x2 [expr {[microns [$box xMin]] - $reserve_start}]
        set x1 [expr {$x2 - $reserve}]
    }
    create_blockage -soft -region [list $x1 [microns [$box yMin]] $x2 [microns [$box yMax]]]
    puts [format "%s: %d inputs, %.2f um kept for hold buffers" [[$inst getMaster] getName] $inputs $reserve]
}

# Keep global placement out of the channels between tiles. Repair and
# port buffers may still be legalized into their rows, except in the two
# channels at the die's middle, which top_rows.tcl leaves without rows.
foreach row {t b} {
    for {set column 0} {$column < 7} {incr column} {
        set left [[dict get $tiles $row$column] getBBox]
        set right [[dict get $tiles $row[expr {$column + 1}]] getBBox]
        create_blockage -soft -region [list [microns [$left xMax]] [microns [$left yMin]] \
            [microns [$right xMin]] [microns [$left yMax]]]
    }
}

# report the macros
set report [open $::env(REPORTS_DIR)/macro_placement.txt w]
puts $report [format "%-40s %-16s %-6s %9s %9s" instance master orient x_um y_um]
foreach inst [concat [dict values $tiles] $banks $gram $eigen] {
    set box [$inst getBBox]
    set line [format "%-40s %-16s %-6s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
    puts $line
    puts $report $line
}
close $report
