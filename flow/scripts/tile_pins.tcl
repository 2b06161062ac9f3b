# Tile pin placement

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $micron}]
set bottom [expr {[$die yMin] / $micron}]
set port_names {}
foreach port [get_ports *] {
    lappend port_names [get_name $port]
}

# find the M5 track nearest the middle of the south edge
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / $micron}]
set middle 0
set centre [expr {[$die xMin] / $micron + $width / 2}]
for {set index 0} {$index < [llength $tracks]} {incr index} {
    if {abs([lindex $tracks $index] / $micron - $centre) < abs([lindex $tracks $middle] / $micron - $centre)} {
        set middle $index
    }
}
set centre [expr {[lindex $tracks $middle] / $micron}]

# Put the clock at the middle of the strip-facing (south) edge, between the
# partner buses, so that facing tiles take it from one trunk in the strip.
place_pin -pin_name clk -layer M5 -location [list $centre $bottom] -force_to_die_boundary

# Place the partner buses next to the clock on every second M5 track,
# pair_out to the west and pair_in to the east, bit for bit at mirrored
# places. A facing tile, turned by R180, then has each pair_in just across
# the strip from the pair_out that drives it. The buses start 20 tracks
# (about 1 um) from the clock pin to keep its access clear.
set pair_out [lsort -dictionary [lsearch -all -inline $port_names pair_out_*]]
set count [llength $pair_out]
set first 20
for {set bit 0} {$bit < $count} {incr bit} {
    set name [lindex $pair_out $bit]
    set step [expr {$first + 2 * ($count - 1 - $bit)}]
    set west [expr {[lindex $tracks [expr {$middle - $step}]] / $micron}]
    set east [expr {[lindex $tracks [expr {$middle + $step}]] / $micron}]
    place_pin -pin_name $name -layer M5 -location [list $west $bottom] -force_to_die_boundary
    regsub {^pair_out_} $name pair_in_ facing
    place_pin -pin_name $facing -layer M5 -location [list $east $bottom] -force_to_die_boundary
}
set partner [expr {($first + 2 * $count) * $pitch}]
puts [format "south edge: clk at %.3f um, %d partner pins a side out to %.2f um from it" $centre $count $partner]

# list the other south groups from the partner buses outward
set west_groups [list \
    broadcast [lsort -dictionary [concat [lsearch -all -inline $port_names bcast_*] \
        [lsearch -all -inline $port_names tile_index*] rst_n]] \
    ring_in [lsort -dictionary [lsearch -all -inline $port_names ring_in_*]]]
set east_groups [list \
    gather [lsort -dictionary [lsearch -all -inline $port_names gather_*]] \
    ring_out [lsort -dictionary [lsearch -all -inline $port_names ring_out_*]]]

# share the rest of each half edge by pin count
set corner 2.0
set west_count 0
foreach {group pins} $west_groups {
    incr west_count [llength $pins]
}
set east_count 0
foreach {group pins} $east_groups {
    incr east_count [llength $pins]
}
set room [expr {$width / 2 - $partner - $corner}]
set slot [expr {$room / max($west_count, $east_count)}]

# check that every second track of the pin layers holds them
set tracks_per_um 0.0
foreach layer $::env(IO_PLACER_V) {
    set layer_pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / $micron}]
    set tracks_per_um [expr {$tracks_per_um + 1.0 / (2 * $layer_pitch)}]
}
if {$slot * $tracks_per_um < 1.0} {
    error [format "the south edge holds %.0f pins a side on %s, and needs %d" \
        [expr {$room * $tracks_per_um}] $::env(IO_PLACER_V) [expr {max($west_count, $east_count)}]]
}

# Ring buses keep bit order, so that ring_out of one tile lines up with
# ring_in of the next.
set edge [expr {$centre - $partner}]
foreach {group pins} $west_groups {
    set start [expr {$edge - [llength $pins] * $slot}]
    set_io_pin_constraint -pin_names $pins -region [format "bottom:%.3f-%.3f" $start $edge] -group -order
    puts [format "  %-9s %3d pins at %.2f-%.2f um" $group [llength $pins] $start $edge]
    set edge $start
}
set edge [expr {$centre + $partner}]
foreach {group pins} $east_groups {
    set end [expr {$edge + [llength $pins] * $slot}]
    set_io_pin_constraint -pin_names $pins -region [format "bottom:%.3f-%.3f" $edge $end] -group -order
    puts [format "  %-9s %3d pins at %.2f-%.2f um" $group [llength $pins] $edge $end]
    set edge $end
}

# Give each scan chain a stretch of the outward (north) edge over its own
# column of flops, and scan_en the middle.
set chains [llength [lsearch -all -inline $port_names scan_in*]]
set stretch [expr {$width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set start [expr {[$die xMin] / $micron + $chain * $stretch}]
    set pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    set_io_pin_constraint -pin_names $pins -region [format "top:%.3f-%.3f" $start [expr {$start + $stretch}]] -group -order
}
set_io_pin_constraint -pin_names scan_en -region [format "top:%.3f-%.3f" [expr {$centre - 1}] [expr {$centre + 1}]]
