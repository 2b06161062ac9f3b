# Scan enable buffer tree

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Buffer the loads of each square of a given size with one buffer at
# their centre, and return the buffers.
proc buffer_by_squares {pins size cell name micron} {
    set groups {}
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set key [expr {int([$box xCenter] / $micron / $size)}],[expr {int([$box yCenter] / $micron / $size)}]
        dict lappend groups $key $pin
    }
    set buffers {}
    dict for {key group} $groups {
        set x 0.0
        set y 0.0
        foreach pin $group {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set x [expr {$x + [$box xCenter] / $micron}]
            set y [expr {$y + [$box yCenter] / $micron}]
        }
        set location [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        lappend buffers [insert_buffer -buffer_cell $cell -load_pins $group -location $location -buffer_name $name -net_name $name]
    }
    return $buffers
}

# Take out the buffers that synthesis put on scan_en, so that all its
# loads sit on one net.
set port_net [[$block findBTerm scan_en] getNet]
set nets [list $port_net]
set old_buffers {}
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend old_buffers [$inst getName]
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
if {[llength $old_buffers]} {
    remove_buffers [get_cells $old_buffers]
}
set loads {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
}

# Put a leaf buffer on each 8 um square of loads, then a branch buffer on
# each 32 um square of leaves. Both are kept as they are, because the
# placement steps take out any buffer that is free to go.
set leaves [buffer_by_squares $loads 8.0 BUFx4_ASAP7_75t_R scan_en_leaf $micron]
set leaf_inputs {}
foreach leaf $leaves {
    lappend leaf_inputs [get_pins -of_objects $leaf -filter "direction == input"]
}
set branches [buffer_by_squares $leaf_inputs 32.0 BUFx8_ASAP7_75t_R scan_en_branch $micron]
set_dont_touch [concat $leaves $branches]
puts "scan_en tree: [llength $old_buffers] buffers of synthesis taken out, [llength $loads] loads,\
    [llength $leaves] leaf and [llength $branches] branch buffers"
