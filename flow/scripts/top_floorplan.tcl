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

# The tile pitch is a whole number of M3, M5 and M7 track pitches, so
# that every tile meets the tracks and the top's straps alike. The
# channel is the least width of 4 um that allows it.
set tech [$db getTech]
set track_period 1
foreach layer {M3 M5 M7} {
    # least common multiple of the pitches so far
    set pitch [[$tech findLayer $layer] getPitch]
    set divisor $track_period
    set rest $pitch
    while {$rest} {
        lassign [list $rest [expr {$divisor % $rest}]] divisor rest
    }
    set track_period [expr {$track_period / $divisor * $pitch}]
}
set track_period [microns $track_period]
set tile_pitch [round_up [expr {$tile_width + 4.0}] $track_period]
set channel [expr {$tile_pitch - $tile_width}]

# The strip holds the upright 256x128 banks and a band above and below
# them. The bands carry the tiles' interface logic and the buses that
# pass the SRAMs, which leave them only M6 to cross.
set site [[lindex [$block getRows] 0] getSite]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set band 14.0
set strip [expr {$bank_height + 2 * $band}]

# Along the north and south edges, 8 rows outside the tile rows take the
# port cells of the pins there, so that the ports cross the tiles on M7
# straight from their buffers.
set edge_rows [expr {8 * $row_height}]
set row_halo $::env(MACRO_ROWS_HALO_Y)

# keep the core two rows inside the die, room for the pins' shapes
set margin [expr {2 * $row_height}]

# Size the core in whole sites and rows, and the die around it. The
# first tile starts on the track period, and the core leaves a period
# spare at the east end, where the turned bottom row lands a little
# further east.
set tile_start [expr {[round_up $margin $track_period] - $margin}]
set core_width [round_up [expr {$tile_start + 8 * $tile_width + 7 * $channel + $track_period}] $site_width]
set core_height [round_up [expr {2 * ($edge_rows + $row_halo + $tile_height) + $strip}] $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, channels %.3f um" \
    $die_width $die_height $core_width $core_height $channel]

# Place the top row R0 and the bottom row R180, so that both face the
# strip with their pin edge and t_k stands over b_k.
set bottom_y [expr {$margin + $edge_rows + $row_halo}]
set top_y [expr {$die_height - $margin - $edge_rows - $row_halo - $tile_height}]
for {set column 0} {$column < 8} {incr column} {
    set x [expr {$margin + $tile_start + $column * $tile_pitch}]
    place_macro -macro_name [[dict get $tiles t$column] getName] -location [list $x $top_y] -orientation R0
    place_macro -macro_name [[dict get $tiles b$column] getName] -location [list $x $bottom_y] -orientation R180
}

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

# Stack each staging pair into one column, low half below, at the ends
# of the strip beyond the link's port logic. Both face the centre, where
# their receive FIFO and the broadcast bus lie.
set y $sram_y
foreach inst $gram {
    lappend placements $inst [expr {$margin + $link_room}] $y MY
    set y [expr {$y + [microns [[$inst getMaster] getHeight]]}]
}
set y $sram_y
set eigen_width [microns [[[lindex $eigen 0] getMaster] getWidth]]
set eigen_x [expr {$die_width - $margin - $link_room - $eigen_width}]
foreach inst $eigen {
    lappend placements $inst $eigen_x $y R0
    set y [expr {$y + [microns [[$inst getMaster] getHeight]]}]
}

foreach {inst x y orientation} $placements {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# fix every macro where it stands
foreach inst [concat [dict values $tiles] $banks $gram $eigen] {
    $inst setPlacementStatus FIRM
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
# port buffers may still be legalized into their rows.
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
