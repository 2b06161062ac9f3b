# Flat design of the top and its tiles

set tile_cell epc_tile
set tile_count 16
set unannotated_limit [expr {[info exists ::env(UNANNOTATED_LIMIT)] ? $::env(UNANNOTATED_LIMIT) : 10}]

set failures {}
set report [open $::env(REPORT) w]
proc line {text} {
    puts $text
    puts $::report $text
}
proc fail {text} {
    lappend ::failures $text
    line "FAIL: $text"
}
proc finish {} {
    set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
    line "$::check: $verdict"
    close $::report
    exit [expr {$verdict eq "FAIL"}]
}
puts "$check: reading the levels"

# read the libraries of this corner only
foreach library $::env(LIBERTY) {
    read_liberty $library
}

# link the top with every tile
foreach netlist [list $::env(TILE_NETLIST) $::env(TOP_NETLIST)] {
    if {![file readable $netlist]} {
        fail "netlist $netlist is missing"
    }
}
if {[llength $failures]} {
    finish
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -hier -no_black_boxes epc_top]} {
    fail "the top does not link: a cell is in no netlist or library"
    finish
}
set tiles [get_cells -filter "ref_name == $tile_cell" *]
line "linked epc_top: [sta::network_leaf_instance_count] cells, [llength $tiles] tiles"
if {[llength $tiles] != $tile_count} {
    fail "[llength $tiles] instances of $tile_cell, $tile_count expected"
}

# Read the mode's constraints as sign-off does. The routed levels have a
# built tree, so the port budgets count from the mean arrival at the
# registers. Levels without a tree are timed with ideal clocks.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]
puts "reading $::env(SDC)"
read_sdc $::env(SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    line "NOTE: ideal clocks, since the levels have no clock tree yet"
}

# read the parasitics of each level, a tile's once for every copy
set parasitics [list $::env(TOP_SPEF) {}]
foreach tile $tiles {
    lappend parasitics $::env(TILE_SPEF) [get_full_name $tile]
}
foreach spef [lsort -unique [list $::env(TOP_SPEF) $::env(TILE_SPEF)]] {
    if {![file readable $spef]} {
        fail "parasitics $spef are missing"
    }
}
foreach {spef path} $parasitics {
    if {![file readable $spef]} {
        continue
    }
    puts "reading $spef [expr {$path eq {} ? {at the top} : "into $path"}]"
    if {$path eq {}} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# Count the drivers without parasitics. Drivers without loads and tie
# cells are left out, because no transition is timed on their nets.
set annotation [file rootname $::env(REPORT)]_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set text [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $text -> listed partial]} {
    fail "no count of unannotated drivers in $annotation"
} else {
    set unannotated {}
    foreach name [split [string range $text [string first Found $text] end] \n] {
        set name [string trim $name]
        if {$name eq {} || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne {} && [string match TIE* [get_property [get_property $pin instance] ref_name]]} {
            continue
        }
        if {$pin eq {}} {
            set pin [get_ports -quiet $name]
        }
        if {$pin ne {}} {
            set loads [lmap load [get_fanout -from $pin -pin_levels 1] {
                if {[get_full_name $load] eq $name || [get_property $load direction] ne "input"} {
                    continue
                }
                set load
            }]
            if {![llength $loads]} {
                continue
            }
        }
        lappend unannotated $name
    }
    line "[llength $unannotated] loaded drivers without parasitics ($listed and $partial in part in all), at most $unannotated_limit"
    foreach name [lrange $unannotated 0 19] {
        line "  $name"
    }
    if {[llength $unannotated] > $unannotated_limit} {
        fail "[llength $unannotated] loaded drivers without parasitics"
    }
}

