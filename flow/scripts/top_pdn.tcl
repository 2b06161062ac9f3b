# Top power grid

# connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $micron}]
set core_y [expr {[$core yMin] / $micron}]
set die [$block getDieArea]

# find the macros by master, and the tile pitch from the top row
set tile_masters {}
set sram_masters {}
set tile_x {}
set edge_top [expr {[$core yMax] / $micron}]
set edge_bottom $core_y
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {$master eq "epc_tile"} {
        dict set tile_masters $master 1
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            lappend tile_x [expr {[$box xMin] / $micron}]
            set edge_top [expr {min($edge_top, [$box yMax] / $micron)}]
        } else {
            set edge_bottom [expr {max($edge_bottom, [$box yMin] / $micron)}]
        }
    } else {
        dict set sram_masters $master 1
    }
}
set tile_x [lsort -real $tile_x]
set tile_pitch [expr {[lindex $tile_x 1] - [lindex $tile_x 0]}]
set tile_master [[ord::get_db] findMaster [lindex [dict keys $tile_masters] 0]]
set channel [expr {$tile_pitch - [$tile_master getWidth] / $micron}]

# Offsets count from the core's corner to the middle of the first strap.
# Give the offset of a pair of straps, repeated at a pitch, whose middle
# is to fall on a given place.
proc pair_offset {middle pitch width spacing} {
    set offset [expr {fmod($middle - ($width + $spacing) / 2.0, $pitch)}]
    return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

# rails of the strip and channel rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 at a sixteenth of the tile pitch, with a pair in the middle of
# every channel, and M6 across the strip
set m5_pitch [expr {$tile_pitch / 16}]
set middle [expr {[lindex $tile_x 1] - $channel / 2 - $core_x}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
    -offset [pair_offset $middle $m5_pitch 0.12 0.072]

# M6 across the strip at about 5.4 um, at a pitch that also puts a pair
# in the middle of the rows along the north and south edges, whose M5
# pieces reach M7 through it
set row_halo $::env(MACRO_ROWS_HALO_Y)
set core_top [expr {[$core yMax] / $micron}]
set low [expr {($edge_bottom - $row_halo - $core_y) / 2}]
set high [expr {($edge_top + $row_halo + $core_top) / 2 - $core_y}]
set m6_pitch [expr {round(($high - $low) / round(($high - $low) / 5.4) * 1000) / 1000.0}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
    -offset [pair_offset $low $m6_pitch 0.288 0.096]

# M7 pairs at an eighth of the tile pitch, one of them over every
# channel, so that every tile sees the same straps over its M6 supply
# pins and the channel rows reach M7 where they stand
set m7_pitch [expr {$tile_pitch / 8}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch $m7_pitch \
    -offset [pair_offset $middle $m7_pitch 0.544 0.192]

# Run M9 under the bump columns, VDD through the die's middle and VSS
# half a bump pitch away, and M8 across with the nets alternating every
# eighth of the bump pitch. The M9 pattern starts with a VSS strap, so
# that the VSS column west of the first VDD column gets its strap too:
# without it the west end of the strip, with its two staging SRAMs, drew
# its ground current from 60 um away and dropped 2.5%.
set bump_pitch 50.0
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron - $core_x}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $micron - $core_y}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing [expr {$bump_pitch / 8 - 1.6}] \
    -pitch [expr {$bump_pitch / 4}] -offset [expr {fmod($centre_y, $bump_pitch / 4)}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] \
    -pitch $bump_pitch -offset [expr {fmod($centre_x - $bump_pitch / 2, $bump_pitch)}] -starts_with GROUND

puts [format "straps: M5 at %.3f um, M6 at %.3f um, M7 at %.3f um, M8 and M9 from bumps %.0f um apart" \
    $m5_pitch $m6_pitch $m7_pitch $bump_pitch]

# Space the via cuts between M6 and M7 and between M8 and M9 wider than
# pdngen would, to meet the rule deck's cut spacing on those layers.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: the top's M7 straps land on their M6 supply pins
define_pdn_grid -macro -name tiles -voltage_domains CORE -cells [dict keys $tile_masters]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMs: M5 straps at a quarter of the strip's pitch land on their M4
# supply pins and rise to the strip's M6, because each SRAM draws about
# as much as a tile from a far smaller area
define_pdn_grid -macro -name srams -voltage_domains CORE -cells [dict keys $sram_masters]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$m5_pitch / 4}] -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
