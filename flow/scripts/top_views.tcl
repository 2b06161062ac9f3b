# Views of the routed top

# Read one corner's libraries, the SRAMs' and the tile's view of that
# corner among them, when writing a timing view. A session writes one
# view only, because with several corners loaded every view takes the
# slow corner's clock-to-output delays.
set view $::env(VIEW)
if {$view ne "lef"} {
    foreach library $::env(LIBERTY) {
        read_liberty $library
    }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set design [$block getName]
puts "$design: $view view from $::env(DATABASE)"

# Write the abstract, as the tile's. Obstruct the routing layers of the
# top over its whole die first, so that the abstract blocks every one of
# them, not only those that routing has used. M8 and M9, which carry the
# grid, are blocked as occupied layers, and the M9 straps are the supply
# pins.
if {$view eq "lef"} {
    set die [$block getDieArea]
    foreach layer $::env(BLOCK_LAYERS) {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
    puts "abstract of $design written to $::env(OUTPUT)"
    exit
}

# Leave the driving cells out of the constraints, because the view would
# count the clock ports' driver into every arc.
set stream [open $::env(SDC)]
set text [read $stream]
close $stream
set constraints $::env(WORK)/${design}_${view}_timing.sdc
set stream [open $constraints w]
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $stream $line
    }
}
close $stream

# Read the routed top's parasitics of this corner ahead of the
# constraints, so that the port delays take their reference from the
# extracted tree.
read_spef $::env(SPEF)

# time the routed top with its clock trees and write the view
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
write_timing_model -library_name ${design}_$view -cell_name $design $::env(OUTPUT)
puts "$view timing view of $design written to $::env(OUTPUT)"
