# Top pin placement

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $micron}]
set die_right [expr {[$die xMax] / $micron}]
set die_bottom [expr {[$die yMin] / $micron}]
set die_top [expr {[$die yMax] / $micron}]
set centre [expr {($die_left + $die_right) / 2}]
set port_names {}
foreach port [get_ports *] {
    lappend port_names [get_name $port]
}

# find the strip between the tile rows
set strip_bottom $die_bottom
set strip_top $die_top
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "epc_tile"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R180"} {
        set strip_bottom [expr {max($strip_bottom, [$box yMax] / $micron)}]
    } else {
        set strip_top [expr {min($strip_top, [$box yMin] / $micron)}]
    }
}
puts [format "strip from %.2f to %.2f um" $strip_bottom $strip_top]

# Place each tile's scan pin across the margin from the tile's own pin,
# north for the top row and south for the bottom row.
set tile_scan {}
foreach name [lsearch -all -inline -regexp $port_names {^scan_(in|out)\[}] {
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "epc_tile"} {
            continue
        }
        set x [expr {[[$iterm getBBox] xCenter] / $micron}]
        set y [expr {[$inst getOrient] eq "R180" ? $die_bottom : $die_top}]
        place_pin -pin_name $name -layer M7 -location [list $x $y] -force_to_die_boundary
        lappend tile_scan $name
    }
}
puts "[llength $tile_scan] tile scan pins placed over their tiles"

# The clock enters at the middle of the north edge.
place_pin -pin_name clk -layer M7 -location [list $centre $die_top] -force_to_die_boundary

# Share a stretch of one edge among groups of pins in proportion to their
# counts, each group kept together and in bus order.
proc place_groups {edge start end groups} {
    set total 0
    foreach {group pins} $groups {
        incr total [llength $pins]
    }
    set step [expr {($end - $start) / $total}]
    foreach {group pins} $groups {
        set stop [expr {$start + [llength $pins] * $step}]
        set_io_pin_constraint -pin_names $pins -region [format "%s:%.3f-%.3f" $edge $start $stop] -group -order
        puts [format "  %-6s %-12s %3d pins at %.2f-%.2f um" $edge $group [llength $pins] $start $stop]
        set start $stop
    }
}

proc ports {pattern} {
    upvar port_names port_names
    return [lsort -dictionary [lsearch -all -inline $port_names $pattern]]
}

# Links on the west and east edges, within the strip: received beats and
# their credits below, sent beats and theirs above, the readies between.
set low [expr {$strip_bottom + 2.0}]
set high [expr {$strip_top - 2.0}]
foreach {edge link} {left up right dn} {
    place_groups $edge $low $high [list \
        receive [concat [ports ${link}_rx_data*] [ports ${link}_rx_valid] [ports ${link}_rx_credit]] \
        ready [concat [ports ${link}_node_ready] [ports ${link}_peer_ready]] \
        send [concat [ports ${link}_tx_data*] [ports ${link}_tx_valid] [ports ${link}_tx_credit]]]
}

# Put groups of pins anywhere in one stretch of an edge, each group kept
# together and in bus order. The stretch starts at a given place and
# runs east (1) or west (-1) far enough for six M7 tracks a pin. The
# tiles' scan pins already stand in these stretches, so a group must fit
# between two of them.
proc share_stretch {label edge start direction groups} {
    set pitch [[[ord::get_db_tech] findLayer M7] getPitch]
    set spacing [expr {6.0 * $pitch / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set count [llength [concat {*}[dict values $groups]]]
    set end [expr {$start + $direction * $count * $spacing}]
    set region [format "%s:%.3f-%.3f" $edge [expr {min($start, $end)}] [expr {max($start, $end)}]]
    foreach {group pins} $groups {
        set_io_pin_constraint -pin_names $pins -region $region -group -order
    }
    puts [format "  %-6s %-12s %3d pins at %s" $edge $label $count $region]
}

# Split a 128-bit data bus into its four 32-bit lanes, one complex entry
# each.
proc lanes {name} {
    set groups {}
    for {set lane 0} {$lane < 4} {incr lane} {
        set pins {}
        for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
            lappend pins "$name\[$bit\]"
        }
        lappend groups $name$lane $pins
    }
    return $groups
}

# row streams on the south edge, either side of the middle
share_stretch channel bottom [expr {$centre - 1.0}] -1 \
    [concat [lanes chan_in_data] [list handshake {chan_in_valid chan_in_ready}]]
share_stretch precoder bottom [expr {$centre + 1.0}] 1 \
    [concat [lanes prec_out_data] [list handshake {prec_out_valid prec_out_ready}]]

# Register port west of the clock, the other clock, resets and test
# controls east of it.
share_stretch register top [expr {$centre - 1.0}] -1 [list \
    address [ports ahb_haddr*] \
    write [ports ahb_hwdata*] \
    read [ports ahb_hrdata*] \
    control [concat [ports ahb_hsel] [ports ahb_htrans*] [ports ahb_hwrite] [ports ahb_hsize*] \
        [ports ahb_hburst*] [ports ahb_hprot*] [ports ahb_hready] [ports ahb_hreadyout] [ports ahb_hresp]]]
share_stretch control top [expr {$centre + 1.0}] 1 \
    [list control [concat [ports hclk] [ports rst_n] [ports hresetn] [ports scan_en] [ports test_mode]]]

# The top's own chains leave on the north edge, each over its first and
# last flops, which the stitching put at the north end of the chain's
# column. A chain's pins may stand anywhere within 4 um of that place.
proc flop_x {iterm micron} {
    if {$iterm in {"" NULL} || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        return ""
    }
    return [expr {[[[$iterm getInst] getBBox] xCenter] / $micron}]
}
set chains 0
foreach name [ports scan_in*] {
    if {$name in $tile_scan} {
        continue
    }
    regexp {\[(\d+)\]} $name -> bit
    set first [flop_x [lindex [[[$block findBTerm $name] getNet] getITerms] 0] $micron]
    set buffer [[[[$block findBTerm "scan_out\[$bit\]"] getNet] getFirstOutput] getInst]
    set last [flop_x [[[$buffer findITerm A] getNet] getFirstOutput] $micron]
    if {$first eq "" || $last eq ""} {
        error "chain $bit is not stitched"
    }
    set middle [expr {($first + $last) / 2}]
    set_io_pin_constraint -pin_names [list "scan_in\[$bit\]" "scan_out\[$bit\]"] \
        -region [format "top:%.3f-%.3f" [expr {max($die_left, $middle - 4.0)}] [expr {min($die_right, $middle + 4.0)}]] -group -order
    incr chains
}
puts "$chains chains of the top on the north edge"
