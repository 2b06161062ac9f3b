# Views of a hardened block

# Read one corner's libraries, when writing a timing view. A session
# writes one view only, because with several corners loaded every view
# takes the slow corner's clock-to-output delays.
set view $::env(VIEW)
if {$view ne "lef"} {
    foreach library $::env(LIBERTY) {
        read_liberty $library
    }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set design [$block getName]

# Write the abstract. Obstruct the routing layers of the block over its
# whole area first, so that the abstract blocks every one of them, not
# only those that placement has used so far.
if {$view eq "lef"} {
    set die [$block getDieArea]
    foreach layer $::env(BLOCK_LAYERS) {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)

    # The abstract comes without symmetry. The top turns the bottom row of
    # tiles by R180, which a LEF allows only with symmetry in X and Y, so
    # add it after the size.
    set stream [open $::env(OUTPUT)]
    set text [read $stream]
    close $stream
    if {![regsub -line {^(\s*)(SIZE .*;)$} $text "\\1\\2\n\\1SYMMETRY X Y ;" text]} {
        error "no SIZE in $::env(OUTPUT)"
    }
    set stream [open $::env(OUTPUT) w]
    puts -nonewline $stream $text
    close $stream
    puts "abstract of $design written to $::env(OUTPUT)"
    exit
}

# Leave the driving cells out of the constraints, because the view would
# count the clock port's driver into every arc.
set stream [open $::env(SDC)]
set text [read $stream]
close $stream
set constraints [file rootname $::env(OUTPUT)].sdc
set stream [open $constraints w]
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $stream $line
    }
}
close $stream

# Extract the routed block, and keep the parasitics for the top's flat
# timing. They are read ahead of the constraints, so that the port delays
# take their reference from the extracted tree.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)
puts "parasitics of $design written to $::env(SPEF)"

# time the routed block with its clock tree and write the view
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
write_timing_model -library_name ${design}_$view -cell_name $design $::env(OUTPUT)
puts "$view timing view of $design written to $::env(OUTPUT)"
