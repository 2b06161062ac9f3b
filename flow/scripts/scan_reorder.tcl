# Scan chain reorder by leaf clock net

if {![info exists ::env(REPORTS_DIR)]} {
    error "scan reorder: REPORTS_DIR, where the stitch report lies, is not set"
}
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# The scan loads that a net reaches through buffers and inverters: SI pins
# of scan flops, scan ports and pins of hardened blocks, each with the
# number of inversions on the way.
proc scan_loads {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create [$net getId] 1]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parity
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list out $bterm $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[string match scan_* [[$iterm getMTerm] getName]]} {
                    lappend found [list block $iterm $parity]
                }
            } elseif {[is_scan_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list si $iterm $parity]
                }
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL" && ![dict exists $seen [$next getId]]} {
                    dict set seen [$next getId] 1
                    lappend queue [list $next [expr {$parity ^ [string match *INV* $master]}]]
                }
            }
        }
    }
    return $found
}

# The clock port above a clock pin, through buffers, inverters and gates.
proc clock_root {iterm} {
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
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan reorder: no clock port above [[$iterm getInst] getName]"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Trace every chain that starts at a scan_in port of this level, through
# the SI and QN pins of its flops, to its scan_out port. Each chain is a
# dict of its flops in order, the net at the first SI pin, the driver of
# its scan_out port, and its inversions.
proc trace_chains {block} {
    set chains [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set net [$bterm getNet]
        set flops {}
        set inverted 0
        set seen [dict create]
        set head ""
        while {1} {
            set found [scan_loads $net]
            if {[llength $found] != 1} {
                error "scan reorder: chain $bit has [llength $found] scan loads after [llength $flops] flops"
            }
            lassign [lindex $found 0] kind term parity
            set inverted [expr {$inverted ^ $parity}]
            if {$kind eq "block"} {
                if {[llength $flops] > 0} {
                    error "scan reorder: chain $bit enters [[$term getInst] getName] after [llength $flops] flops"
                }
                break
            }
            if {$kind eq "out"} {
                if {[$term getName] ne "scan_out\[$bit\]"} {
                    error "scan reorder: chain $bit ends at [$term getName]"
                }
                break
            }
            set inst [$term getInst]
            if {[dict exists $seen [$inst getName]]} {
                error "scan reorder: chain $bit returns to [$inst getName]"
            }
            dict set seen [$inst getName] 1
            if {$head eq ""} {
                set head [$term getNet]
            }
            lappend flops $inst
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                error "scan reorder: chain $bit stops at [$inst getName], whose QN drives nothing"
            }
        }
        if {$kind eq "block"} {
            continue
        }
        if {[llength $flops] == 0} {
            error "scan reorder: chain $bit holds no flop"
        }

        set tail [[$term getNet] getFirstOutput]
        if {$tail eq "NULL"} {
            error "scan reorder: scan_out\[$bit\] has no driver"
        }
        dict set chains $bit [dict create flops $flops head $head tail $tail inverted $inverted]
    }
    return $chains
}

# Remove a buffer or inverter that nothing reads any more, and those
# behind it.
proc remove_dead {net} {
    while {$net ne "NULL"} {
        if {[$net getBTermCount] > 0} {
            return
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            set driver $iterm
        }
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Scan wire: the distance from each QN to the next SI, from the first SI's
# driver and to the scan_out port's driver included, and the half-perimeter of
# the nets that reach SI pins.
proc scan_wire {chains} {
    set links 0.0
    set shared 0
    set count 0
    set nets [dict create]
    dict for {bit chain} $chains {
        set flops [dict get $chain flops]
        set driver [[dict get $chain head] getFirstOutput]
        set previous [expr {$driver eq "NULL" ? "" : [center [$driver getInst]]}]
        set previous_clock ""
        foreach flop $flops {
            if {$previous ne ""} {
                set links [expr {$links + [distance $previous [center $flop]]}]
            }
            set clock [[$flop findITerm CLK] getNet]
            if {$previous_clock ne ""} {
                incr count
                if {$clock eq $previous_clock} {
                    incr shared
                }
            }
            set previous [center $flop]
            set previous_clock $clock
            set net [[$flop findITerm SI] getNet]
            dict set nets [$net getId] $net
        }
        set tail [[dict get $chain tail] getInst]
        if {$tail ne [lindex $flops end]} {
            set links [expr {$links + [distance $previous [center $tail]]}]
        }
    }
    set perimeter 0.0
    dict for {id net} $nets {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] > 1} {
            set perimeter [expr {$perimeter + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        }
    }
    return [list $links $perimeter $shared $count]
}

proc report_wire {label chains micron} {
    lassign [scan_wire $chains] links perimeter shared count
    puts [format "scan reorder: %s, flop links %.0f um, SI nets %.0f um half-perimeter, %d of %d links within one leaf clock net" \
        $label [expr {$links / $micron}] [expr {$perimeter / $micron}] $shared $count]
}

# trace the chains of this level
set chains [trace_chains $block]
if {[dict size $chains] == 0} {
    error "scan reorder: [$block getName] has no scan chain of its own"
}
set total 0
dict for {bit chain} $chains {
    incr total [llength [dict get $chain flops]]
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}
if {$total != $scan_flops} {
    error "scan reorder: the chains hold $total flops, the design $scan_flops scan flops"
}
puts "scan reorder: [dict size $chains] chains, $total flops"
report_wire before $chains $micron

# Every chain must keep to one clock and one clock edge, as stitched.
dict for {bit chain} $chains {
    set domains {}
    foreach flop [dict get $chain flops] {
        regexp {^SDF(.)} [[$flop getMaster] getName] -> edge
        set domain "[clock_root [$flop findITerm CLK]] $edge"
        if {$domain ni $domains} {
            lappend domains $domain
        }
    }
    if {[llength $domains] != 1} {
        error "scan reorder: chain $bit mixes clocks or edges: [join $domains {, }]"
    }
}

# Check the stitch report against the traced chains, their clocks and
# lengths, before anything changes. The report stays valid afterwards,
# because every chain keeps its length and its first and last flop.
set report_path $::env(REPORTS_DIR)/scan_chains.txt
set stream [open $report_path]
gets $stream
set rows 0
while {[gets $stream line] >= 0} {
    if {![regexp {^(\d+)\t(\w+)\t(\d+)\t} $line -> bit clock length]} {
        error "scan reorder: unparsed line in $report_path: $line"
    }
    if {![dict exists $chains $bit]} {
        error "scan reorder: chain $bit of $report_path is not in the design"
    }
    set flops [dict get $chains $bit flops]
    if {[llength $flops] != $length} {
        error "scan reorder: chain $bit has [llength $flops] flops, $report_path says $length"
    }
    set root [clock_root [[lindex $flops 0] findITerm CLK]]
    if {$root ne $clock} {
        error "scan reorder: chain $bit is clocked by $root, $report_path says $clock"
    }
    incr rows
}
close $stream
if {$rows != [dict size $chains]} {
    error "scan reorder: $report_path lists $rows chains, the design has [dict size $chains]"
}

# The clock drivers above a clock pin, from the root down to its leaf.
proc tree_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getBTermCount] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set path [linsert $path 0 [$inst getId]]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return $path
}

# The index of the flop nearest to a place.
proc nearest {flops position} {
    set best 0
    set best_distance Inf
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set gap [distance $position [center [lindex $flops $index]]]
        if {$gap < $best_distance} {
            set best $index
            set best_distance $gap
        }
    }
    return $best
}

# Order flops from a place by always taking the nearest one left.
proc nearest_order {flops position} {
    set order {}
    while {[llength $flops]} {
        set best [nearest $flops $position]
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $flop
        set position [center $flop]
    }
    return $order
}

# The middle of a list of flops.
proc middle {flops} {
    set xs [lmap flop $flops {lindex [center $flop] 0}]
    set ys [lmap flop $flops {lindex [center $flop] 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Walk a tree of clock drivers from a place, always into the nearest
# branch not yet taken, and return the groups in the order met and the
# place where the walk ends.
proc walk {node position children under} {
    if {[string match group* $node]} {
        return [list [list [lindex $node 1]] [middle [dict get $under $node]]]
    }
    set order {}
    set left [dict get $children $node]
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        for {set index 0} {$index < [llength $left]} {incr index} {
            set flops [dict get $under [lindex $left $index]]
            set gap [distance $position [center [lindex $flops [nearest $flops $position]]]]
            if {$gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
        }
        lassign [walk [lindex $left $best] $position $children $under] groups position
        lappend order {*}$groups
        set left [lreplace $left $best $best]
    }
    return [list $order $position]
}

# Group each chain's flops by the net at their clock pin, so that a chain
# changes leaf only once a group. With SCAN_GROUP_ORDER=tree (the default)
# the groups are visited down the clock tree, so that groups that meet
# share as deep a tree driver as they can, and each driver's branches are
# taken nearest first. With SCAN_GROUP_ORDER=location the groups are
# taken nearest first alone, which gives shorter wires and more hold
# misses where a chain crosses between branches of the tree.
set group_order [expr {[info exists ::env(SCAN_GROUP_ORDER)] ? $::env(SCAN_GROUP_ORDER) : "tree"}]
if {$group_order ni {tree location}} {
    error "scan reorder: SCAN_GROUP_ORDER is tree or location, not $group_order"
}
set orders [dict create]
dict for {bit chain} $chains {
    set flops [dict get $chain flops]

    # The stitched first and last flops keep their places beside the scan
    # ports, so that the paths from scan_in and to scan_out stay as they
    # are, and the stitch's choice of the last flop holds. Their groups
    # open and close the chain.
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set first_group [[[$first findITerm CLK] getNet] getId]
    set last_group [[[$last findITerm CLK] getNet] getId]
    set groups [dict create]
    foreach flop [lrange $flops 1 end-1] {
        dict lappend groups [[[$flop findITerm CLK] getNet] getId] $flop
    }

    # the tree of clock drivers above the other groups
    set children [dict create root {}]
    set under [dict create]
    dict for {clock members} $groups {
        if {$clock eq $first_group || $clock eq $last_group} {
            continue
        }
        set path root
        if {$group_order eq "tree"} {
            lappend path {*}[tree_path [[lindex $members 0] findITerm CLK]]
        }
        lappend path [list group $clock]
        foreach parent [lrange $path 0 end-1] child [lrange $path 1 end] {
            if {![dict exists $children $parent] || $child ni [dict get $children $parent]} {
                dict lappend children $parent $child
            }
        }
        foreach node $path {
            dict lappend under $node {*}$members
        }
    }

    # Take the first group from the first flop, then the others, then the
    # last group up to the last flop.
    set order [list $first]
    set head {}
    if {$first_group ne $last_group && [dict exists $groups $first_group]} {
        set head [dict get $groups $first_group]
    }
    lappend order {*}[nearest_order $head [center $first]]
    set sequence {}
    if {[llength [dict get $children root]]} {
        set sequence [lindex [walk root [center [lindex $order end]] $children $under] 0]
    }

    # Enter each group at the flop nearest to the end of the group before,
    # and leave it at the flop nearest to the middle of the next group.
    set position [center [lindex $order end]]
    for {set index 0} {$index < [llength $sequence]} {incr index} {
        set members [dict get $groups [lindex $sequence $index]]
        set leaving {}
        if {$index < [llength $sequence] - 1 && [llength $members] > 1} {
            set best [nearest $members [middle [dict get $groups [lindex $sequence [expr {$index + 1}]]]]]
            set leaving [lindex $members $best]
            set members [lreplace $members $best $best]
        }
        lappend order {*}[nearest_order $members $position] {*}$leaving
        set position [center [lindex $order end]]
    }
    if {[dict exists $groups $last_group]} {
        lappend order {*}[nearest_order [dict get $groups $last_group] $position]
    }
    if {$last ne $first} {
        lappend order $last
    }
    if {[lsort [lmap flop $order {$flop getName}]] ne [lsort [lmap flop $flops {$flop getName}]]} {
        error "scan reorder: chain $bit would not hold the same flops"
    }
    dict set orders $bit $order
}
puts "scan reorder: flops grouped by leaf clock net, groups in $group_order order"

# Connect each chain anew, every SI after the first to the QN of the flop
# before. A link longer than SCAN_LINK_LENGTH (um) goes through a buffer
# placed beside its driver, so that the functional net on that QN does not
# carry the wire. Buffers left without a load go.
set link_length [expr {([info exists ::env(SCAN_LINK_LENGTH)] ? $::env(SCAN_LINK_LENGTH) : 25) * $micron}]
set link_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set old_nets {}
set buffered 0
dict for {bit order} $orders {
    foreach flop [lrange $order 1 end] {
        set si [$flop findITerm SI]
        lappend old_nets [[$si getNet] getName]
        $si disconnect
    }
    set previous [lindex $order 0]
    foreach flop [lrange $order 1 end] {
        set net [[$previous findITerm QN] getNet]
        if {[distance [center $previous] [center $flop]] > $link_length} {
            set buffer [odb::dbInst_create $block $link_buffer "scan_link_buffer_$buffered"]
            if {$buffer eq "NULL"} {
                error "scan reorder: scan_link_buffer_$buffered exists already"
            }
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block "scan_link_$buffered"]
            [$buffer findITerm Y] connect $net
            lassign [$previous getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr buffered
        }
        [$flop findITerm SI] connect $net
        set previous $flop
    }
}
if {$buffered > 0} {
    global_connect
}
set before [llength [$block getInsts]]
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        remove_dead $net
    }
}
puts "scan reorder: [expr {$before - [llength [$block getInsts]]}] buffers without load removed, $buffered links buffered"

# Trace the chains again. Each keeps its ports, flops and inversion.
set traced [trace_chains $block]
dict for {bit chain} $chains {
    if {![dict exists $traced $bit]} {
        error "scan reorder: chain $bit is lost"
    }
    set new [dict get $traced $bit]
    set old_names [lsort [lmap flop [dict get $chain flops] {$flop getName}]]
    set new_names [lsort [lmap flop [dict get $new flops] {$flop getName}]]
    if {$old_names ne $new_names} {
        error "scan reorder: chain $bit holds other flops than before"
    }
    if {[dict get $new flops] ne [dict get $orders $bit]} {
        error "scan reorder: chain $bit does not trace in the planned order"
    }
    if {[dict get $new inverted] != [dict get $chain inverted]} {
        error "scan reorder: chain $bit changed its inversion"
    }
}
if {[dict size $traced] != [dict size $chains]} {
    error "scan reorder: [dict size $traced] chains traced after, [dict size $chains] before"
}
report_wire after $traced $micron
