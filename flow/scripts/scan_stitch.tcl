# Scan chain stitching by location

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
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

# The clock port that a register's clock pin comes from, through buffers,
# inverters and clock gates.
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
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port found for [[$iterm getInst] getName]"
}

# Whether a net reaches a hardened block, whose own chains are wired to
# their ports in the netlist.
proc reaches_block {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [[load_net $net] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# find the chain ports that this level stitches
set ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] && ![reaches_block [$bterm getNet]]} {
        lappend ports $bit
    }
}
set ports [lsort -integer $ports]
set chains [llength $ports]
if {$chains == 0} {
    error "[$block getName] has no scan_in port of its own"
}
if {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) != $chains} {
    puts "scan stitch: $chains chain ports, where SCAN_CHAINS is $::env(SCAN_CHAINS); the ports decide"
}

# collect the scan flops with their places, by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set flop [list [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron}] $inst]
        dict lappend domains [clock_port [$inst findITerm CLK]] $flop
    }
}
set count 0
dict for {domain flops} $domains {
    incr count [llength $flops]
}
if {[dict size $domains] > $chains} {
    error "[dict size $domains] clock domains need more chains than the $chains ports"
}

# Give each domain the chains that its length needs, then share the rest
# out by flop count.
set shares {}
set given 0
dict for {domain flops} $domains {
    set least [expr {max(1, ([llength $flops] + $longest - 1) / $longest)}]
    dict set shares $domain $least
    incr given $least
}
while {$given < $chains} {
    set best ""
    dict for {domain flops} $domains {
        set per_chain [expr {double([llength $flops]) / [dict get $shares $domain]}]
        if {$best eq "" || $per_chain > $best_per_chain} {
            set best $domain
            set best_per_chain $per_chain
        }
    }
    dict incr shares $best
    incr given
}
puts "scan stitch: $count flops on $chains chains, at most $longest a chain"

# A chain must not end on the first stage of a synchronizer, whose output
# would then leave through a scan port.
proc first_stage {flop} {
    return [regexp {\.stage1(\\?\[\d+\\?\])?(\$.*)?$} [[lindex $flop 2] getName]]
}

# Cut each domain into one column a chain, west to east. Each chain snakes
# through four narrower columns, down, up, down and up, so that it starts
# and ends at the north edge beside its scan pins. The domains take the
# ports in the order of their clocks' names, so that the constraints can
# name the ports of each (clk first, then hclk on the highest bits).
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain\tclock\tflops\tfirst\tlast"
set next_port 0
foreach domain [lsort [dict keys $domains]] {
    set flops [dict get $domains $domain]
    set domain_chains [dict get $shares $domain]
    set length [expr {([llength $flops] + $domain_chains - 1) / $domain_chains}]
    if {$length > $longest} {
        puts "scan stitch: WARNING $domain needs chains of $length flops, above $longest"
    }
    set flops [lsort -real -index 0 $flops]
    for {set index 0} {$index < $domain_chains} {incr index} {
        set members [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
        set column_length [expr {([llength $members] + 3) / 4}]
        set order {}
        for {set column 0} {$column < 4} {incr column} {
            set part [lrange $members [expr {$column * $column_length}] [expr {($column + 1) * $column_length - 1}]]
            set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
            lappend order {*}[lsort -real $direction -index 1 $part]
        }
        for {set last [expr {[llength $order] - 1}]} {$last > 0 && [first_stage [lindex $order $last]]} {incr last -1} {}
        if {$last < [llength $order] - 1} {
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        }
        set chain [lindex $ports $next_port]
        incr next_port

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
            set old [$driver getNet]
            $driver disconnect
            remove_dead $old
            odb::dbInst_destroy $driver_inst
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
            set place [[lindex [lindex $order end] 2] getLocation]
            $buffer setLocation [lindex $place 0] [lindex $place 1]
            $buffer setPlacementStatus PLACED
        }
        puts $report "$chain\t$domain\t[llength $order]\t[[lindex [lindex $order 0] 2] getName]\t[[lindex [lindex $order end] 2] getName]"
    }
}
close $report
dict for {domain flops} $domains {
    puts [format "  %-6s %5d flops on %d chains" $domain [llength $flops] [dict get $shares $domain]]
}
puts "scan stitch: chains listed in $::env(REPORTS_DIR)/scan_chains.txt"

# give scan_en its buffer tree
source $::env(PROJECT_FLOW)/scripts/scan_enable_tree.tcl
