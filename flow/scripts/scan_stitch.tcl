# Scan chain stitching by location

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set chains $::env(SCAN_CHAINS)
set longest $::env(SCAN_MAX_LENGTH)

# The net that a port's loads sit on, past the buffers that the flow put
# at the port.
proc load_net {net} {
    while {[$net getITermCount] == 1} {
        set iterm [lindex [$net getITerms] 0]
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# Remove a tie or buffer that nothing reads any more, and the ties and
# buffers behind it.
proc remove_dead {net} {
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver $iterm
        }
        if {[$net getBTermCount] > 0} {
            return
        }
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|TIE)} $master]} {
            return
        }
        set input "NULL"
        if {[string match BUF* $master]} {
            set input [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# The net that a pin drives, made if the pin drives nothing yet.
proc driven_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron}] $inst]
    }
}
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
puts "scan stitch: $count flops in $chains chains of at most $length"
if {$length > $longest} {
    error "$count flops need chains of $length, above $longest"
}

# Cut the flops into one column a chain, west to east. Each chain snakes
# through four narrower columns, down, up, down and up, so that it starts
# and ends at the north edge beside its scan pins.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain\tflops\tfirst\tlast"
set flops [lsort -real -index 0 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set column_length [expr {([llength $members] + 3) / 4}]
    set order {}
    for {set column 0} {$column < 4} {incr column} {
        set part [lrange $members [expr {$column * $column_length}] [expr {($column + 1) * $column_length - 1}]]
        set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -real $direction -index 1 $part]
    }

    # scan_in to the first flop
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    set net [load_net $net]

    # flop to flop, QN to SI
    foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        set net [driven_net $block [$inst findITerm QN]]
    }

    # last flop to scan_out, through the buffer that drives the port
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set driver [$port_net getFirstOutput]
    set driver_inst [$driver getInst]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
        set input [$driver_inst findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        remove_dead $old
    } else {
        $driver disconnect
        remove_dead [$driver getNet]
        odb::dbInst_destroy $driver_inst
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        set place [[lindex [lindex $order end] 2] getLocation]
        $buffer setLocation [lindex $place 0] [lindex $place 1]
        $buffer setPlacementStatus PLACED
    }
    puts $report "$chain\t[llength $order]\t[[lindex [lindex $order 0] 2] getName]\t[[lindex [lindex $order end] 2] getName]"
}
close $report

# Give scan_en a buffer tree: a leaf buffer for each 8 um square of its
# loads, then one for each 32 um square of leaves.
proc buffer_by_squares {pins size cell name micron} {
    set groups {}
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set key [expr {int([$box xCenter] / $micron / $size)}],[expr {int([$box yCenter] / $micron / $size)}]
        dict lappend groups $key $pin
    }
    set inputs {}
    dict for {key group} $groups {
        set x 0.0
        set y 0.0
        foreach pin $group {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set x [expr {$x + [$box xCenter] / $micron}]
            set y [expr {$y + [$box yCenter] / $micron}]
        }
        set location [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $group -location $location -buffer_name $name -net_name $name]
        lappend inputs [get_pins -of_objects $buffer -filter "direction == input"]
    }
    return $inputs
}
set enable_net [load_net [[$block findBTerm scan_en] getNet]]
set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
}
set leaves [buffer_by_squares $loads 8.0 BUFx4_ASAP7_75t_R scan_en_leaf $micron]
set branches [buffer_by_squares $leaves 32.0 BUFx8_ASAP7_75t_R scan_en_branch $micron]
puts "scan_en tree: [llength $loads] loads, [llength $leaves] leaf and [llength $branches] branch buffers"
