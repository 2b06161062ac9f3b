# Abstract against the floorplan

set level $::env(LEVEL)
set check "abstract check $level"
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

# read the flow's settings of the level, as make would export them
set settings {}
foreach file $::env(SETTINGS) {
    set stream [open $file]
    foreach text [split [read $stream] \n] {
        if {[regexp {^\s*export\s+(\w+)\s*=\s*(.*?)\s*$} $text -> name value]} {
            dict set settings $name $value
        }
    }
    close $stream
}
foreach name {IO_PLACER_H IO_PLACER_V} {
    if {![dict exists $settings $name]} {
        fail "$name is set in none of $::env(SETTINGS)"
    }
}
set stream [open $::env(PDN)]
set pdn [read $stream]
close $stream
if {![regexp -line {^\s*define_pdn_grid\s.*-pins\s+(\S+)} $pdn -> supply_layer]} {
    fail "$::env(PDN) names no layer for the supply pins"
}
if {[llength $failures]} {
    finish
}

# Read the level's final layout, and the abstract beside it as a master
# of its own.
puts "$check: reading $::env(DATABASE) and $::env(LEF)"
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
read_lef $::env(LEF)
set master {}
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $level]
    if {$found ne "NULL" && $found ne ""} {
        set master $found
    }
}
if {$master eq ""} {
    fail "$::env(LEF) holds no macro $level"
    finish
}
proc um {value} {
    return [expr {$value / $::micron}]
}

# Size. The tile's die is sized from its cells, so its abstract must
# match the routed die, with the core on whole sites and rows and the
# margin of CORE_MARGIN rounded to them. The top's die is derived again
# from the tile's and the SRAMs' abstracts by the floorplan's own rules.
set width [$master getWidth]
set height [$master getHeight]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
line [format "size: abstract %.3f x %.3f um, routed die %.3f x %.3f um" [um $width] [um $height] [um [$die dx]] [um [$die dy]]]
if {$width != [$die dx] || $height != [$die dy]} {
    fail "the abstract's size differs from the routed die"
}
if {$level eq "epc_tile"} {
    set margin [dict get $settings CORE_MARGIN]
    set expected_x [expr {round(round($margin * $micron / $site_width) * $site_width)}]
    set expected_y [expr {round(round($margin * $micron / $row_height) * $row_height)}]
    if {[$core xMin] != $expected_x || [$core yMin] != $expected_y
            || [$die xMax] - [$core xMax] != $expected_x || [$die yMax] - [$core yMax] != $expected_y} {
        fail [format "core margins %.3f, %.3f, %.3f, %.3f um, expected %.3f um beside and %.3f um above and below" \
            [um [$core xMin]] [um [$core yMin]] [um [expr {[$die xMax] - [$core xMax]}]] \
            [um [expr {[$die yMax] - [$core yMax]}]] [um $expected_x] [um $expected_y]]
    }
    if {[$core dx] % $site_width || [$core dy] % $row_height} {
        fail "the core is not a whole number of sites and rows"
    }
} else {
    set tile_master [[ord::get_db] findMaster epc_tile]
    set bank_master [[ord::get_db] findMaster fakeram_256x128]
    set tile_width [$tile_master getWidth]
    set tile_height [$tile_master getHeight]

    # grid period: the least common multiple of the site and the M3, M5
    # and M7 pitches
    set period $site_width
    foreach layer {M3 M5 M7} {
        set pitch [[$tech findLayer $layer] getPitch]
        set a $period
        set b $pitch
        while {$b} {
            lassign [list $b [expr {$a % $b}]] a b
        }
        set period [expr {$period / $a * $pitch}]
    }
    proc round_up {value step} {
        return [expr {int(ceil(double($value) / $step - 1e-9)) * $step}]
    }

    # channels of at least 4 um, two rows of margin, a spare period east
    set tile_pitch [round_up [expr {$tile_width + round(4.0 * $micron)}] $period]
    set channel [expr {$tile_pitch - $tile_width}]
    set margin [expr {2 * $row_height}]
    set tile_start [expr {[round_up $margin $period] - $margin}]
    set core_width [round_up [expr {$tile_start + 8 * $tile_width + 7 * $channel + $period}] $site_width]

    # edge bands of eight rows, the row halo, two tile rows and the strip
    # of a bank between bands of 20 um
    set halo [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $micron)}]
    set strip [expr {[$bank_master getHeight] + 2 * round(20.0 * $micron)}]
    set core_height [round_up [expr {2 * (8 * $row_height + $halo + $tile_height) + $strip}] $row_height]
    set expected_width [expr {$core_width + 2 * $margin}]
    set expected_height [expr {$core_height + 2 * $margin}]
    line [format "size: floorplan rules give %.3f x %.3f um (tile pitch %.3f um, channel %.3f um)" \
        [um $expected_width] [um $expected_height] [um $tile_pitch] [um $channel]]
    if {$width != $expected_width || $height != $expected_height} {
        fail "the abstract's size differs from the floorplan's rules"
    }
}

# Side of a pin: the one die edge that its shapes touch.
proc pin_side {shapes width height} {
    set sides {}
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$x1 == 0} { lappend sides west }
        if {$x2 == $width} { lappend sides east }
        if {$y1 == 0} { lappend sides south }
        if {$y2 == $height} { lappend sides north }
    }
    return [lsort -unique $sides]
}

# shapes of a terminal: {layer x1 y1 x2 y2}
proc terminal_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            lappend shapes [list [expr {$layer eq "NULL" ? "none" : [$layer getName]}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# Expected side of each port, from the pin scripts. Scan bits 96 to 191
# of the top stand under the bottom row of tiles, the others over the top
# row or the strip.
proc expected_side {level name} {
    if {$level eq "epc_tile"} {
        if {[regexp {^(scan_in|scan_out)\[|^scan_en$} $name]} {
            return north
        }
        if {[regexp {^(clk|rst_n|pair_in_.*|pair_out_.*|bcast_.*|tile_index.*|ring_in_.*|ring_out_.*|gather_.*)$} $name]} {
            return south
        }
        return ""
    }
    if {[regexp {^up_} $name]} {
        return west
    }
    if {[regexp {^dn_} $name]} {
        return east
    }
    if {[regexp {^(chan_in_|prec_out_)} $name]} {
        return south
    }
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind bit]} {
        return [expr {$bit >= 96 && $bit < 192 ? "south" : "north"}]
    }
    if {[regexp {^(clk|hclk|rst_n|hresetn|scan_en|test_mode|ahb_.*)$} $name]} {
        return north
    }
    return ""
}

# Check every signal pin's side and layers, and that the abstract and the
# routed level have the same ports.
set layers_of [dict create north [dict get $settings IO_PLACER_V] south [dict get $settings IO_PLACER_V] \
    west [dict get $settings IO_PLACER_H] east [dict get $settings IO_PLACER_H]]
set counts {}
set centres {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies $name $mterm
        continue
    }
    if {[$block findBTerm $name] eq "NULL"} {
        fail "pin $name is no port of the routed $level"
        continue
    }
    set shapes [terminal_shapes $mterm]
    set side [pin_side $shapes $width $height]
    set expected [expected_side $level $name]
    if {$expected eq ""} {
        fail "pin $name belongs to no port group of the floorplan"
        continue
    }
    if {[llength $side] != 1} {
        fail "pin $name touches [expr {[llength $side] ? [join $side { and }] : {no edge}}], expected the $expected edge"
        continue
    }
    if {$side ne $expected} {
        fail "pin $name stands on the $side edge, expected the $expected edge"
    }
    foreach shape $shapes {
        if {[lindex $shape 0] ni [dict get $layers_of $side]} {
            fail "pin $name has a shape on [lindex $shape 0], expected [dict get $layers_of $side]"
        }
    }
    set layer [lindex $shapes 0 0]
    dict incr counts "$side $layer"
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    dict set centres $name [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$master findMTerm [$bterm getName]] eq "NULL"} {
        fail "port [$bterm getName] of the routed $level has no pin in the abstract"
    }
}
line "signal pins by edge and layer:"
dict for {key count} $counts {
    line [format "  %-14s %4d" $key $count]
}

# Places along the edges, for the groups that the pin scripts put on
# either side of the clock or the middle.
proc x_of {name} {
    return [lindex [dict get $::centres $name] 0]
}
proc y_of {name} {
    return [lindex [dict get $::centres $name] 1]
}
proc hold_place {pattern test description} {
    set names [lsearch -all -inline -regexp [dict keys $::centres] $pattern]
    if {![llength $names]} {
        fail "no pin matches $pattern"
        return
    }
    set wrong {}
    foreach name $names {
        if {![expr $test]} {
            lappend wrong $name
        }
    }
    if {[llength $wrong]} {
        fail "[llength $wrong] of [llength $names] pins of $pattern stand elsewhere than $description, [lindex $wrong 0] first"
    } else {
        line "  [llength $names] pins of $pattern $description"
    }
}
line "places along the edges:"
set middle [expr {$width / 2}]
if {![dict exists $centres clk]} {
    fail "no clock pin"
    finish
}
set clock_x [x_of clk]
if {abs($clock_x - $middle) > 1.0 * $micron} {
    fail [format "clk at x = %.3f um, more than 1 um from the middle at %.3f um" [um $clock_x] [um $middle]]
}
if {$level eq "epc_tile"} {
    hold_place {^pair_out_} {[x_of $name] < $::clock_x} "west of clk"
    hold_place {^pair_in_} {[x_of $name] > $::clock_x} "east of clk"
    hold_place {^(bcast_|tile_index|rst_n|ring_in_)} {[x_of $name] < $::clock_x} "west of clk"
    hold_place {^(gather_|ring_out_)} {[x_of $name] > $::clock_x} "east of clk"
    hold_place {^scan_en$} {abs([x_of $name] - $::clock_x) <= $::micron} "within 1 um of clk's x"
} else {
    # the strip between the tile rows, as the pin script finds it
    set strip_bottom 0
    set strip_top $height
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "epc_tile"} {
            continue
        }
        set box [$inst getBBox]
        set row [expr {[$inst getOrient] eq "R180" ? "bottom" : "top"}]
        dict lappend rows $row [list [$box xMin] [$box xMax]]
        if {$row eq "bottom"} {
            set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
        } else {
            set strip_top [expr {min($strip_top, [$box yMin])}]
        }
    }
    line [format "  strip from y = %.3f to %.3f um" [um $strip_bottom] [um $strip_top]]
    proc over_tile {row x} {
        foreach span [dict get $::rows $row] {
            if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                return 1
            }
        }
        return 0
    }
    hold_place {^(up|dn)_} {[y_of $name] > $::strip_bottom && [y_of $name] < $::strip_top} "beside the strip"
    hold_place {^ahb_} {[x_of $name] < $::clock_x} "west of clk"
    hold_place {^(hclk|rst_n|hresetn|scan_en|test_mode)$} {[x_of $name] > $::clock_x} "east of clk"
    hold_place {^chan_in_} {[x_of $name] < $::middle} "west of the middle"
    hold_place {^prec_out_} {[x_of $name] > $::middle} "east of the middle"
    hold_place {^scan_(in|out)\[([0-9]|[1-8][0-9]|9[0-5])\]$} {[over_tile top [x_of $name]]} "over a tile of the top row"
    hold_place {^scan_(in|out)\[(9[6-9]|1[0-8][0-9]|19[01])\]$} {[over_tile bottom [x_of $name]]} "under a tile of the bottom row"
}

# Supply pins lie on the level's straps of the pin layer that the power
# grid names, each shape on a strap of its own net across the die.
line "supply pins on $supply_layer:"
set direction [[$tech findLayer $supply_layer] getDirection]
foreach {name type} {VDD POWER VSS GROUND} {
    if {![dict exists $supplies $name]} {
        fail "no supply pin $name"
        continue
    }
    set mterm [dict get $supplies $name]
    if {[$mterm getSigType] ne $type} {
        fail "$name is [$mterm getSigType], expected $type"
    }
    set straps {}
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {![$wire isVia] && $layer ne "NULL" && [$layer getName] eq $supply_layer} {
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    set shapes [terminal_shapes $mterm]
    set across [expr {$direction eq "HORIZONTAL" ? $width : $height}]
    set places {}
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$layer ne $supply_layer} {
            fail "$name has a shape on $layer"
            continue
        }
        set length [expr {$direction eq "HORIZONTAL" ? $x2 - $x1 : $y2 - $y1}]
        if {$length < 0.95 * $across} {
            fail [format "%s shape at %.3f %.3f um runs %.3f um, less than 95%% of the die" $name [um $x1] [um $y1] [um $length]]
        }
        set on_strap 0
        foreach strap $straps {
            lassign $strap sx1 sy1 sx2 sy2
            if {$x1 >= $sx1 && $y1 >= $sy1 && $x2 <= $sx2 && $y2 <= $sy2} {
                set on_strap 1
                break
            }
        }
        if {!$on_strap} {
            fail [format "%s shape at %.3f %.3f um lies on no %s strap of its net" $name [um $x1] [um $y1] $supply_layer]
        }
        lappend places [expr {$direction eq "HORIZONTAL" ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
    }
    set places [lsort -integer $places]
    set gaps [lsort -unique -integer [lmap a [lrange $places 0 end-1] b [lrange $places 1 end] { expr {$b - $a} }]]
    line [format "  %-4s %3d straps on %d of the grid's, pitch %s um" $name [llength $shapes] [llength $straps] \
        [join [lmap gap $gaps { format %.3f [um $gap] }] {, }]]
    if {![llength $shapes]} {
        fail "$name has no shape"
    }
    if {[llength $gaps] > 1 && [lindex $gaps end] - [lindex $gaps 0] > 2} {
        fail "$name straps stand at uneven pitches"
    }
    dict set supplies $name $places
}
if {$level eq "epc_top" && [dict exists $supplies VDD] && [llength [dict get $supplies VDD]]} {
    set nearest [lindex [lsort -real [lmap place [dict get $supplies VDD] { expr {abs($place - $middle)} }]] 0]
    if {$nearest > 2} {
        fail [format "no VDD strap through the die's middle, the nearest %.3f um off" [um $nearest]]
    } else {
        line "  a VDD strap runs through the die's middle"
    }
}

# Obstructions. The level's routing layers, and the grid's above them,
# are blocked over the whole die, and the layers above the level's own
# stay free for the level above.
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set last [expr {max([[$tech findLayer $top_layer] getRoutingLevel], [[$tech findLayer $supply_layer] getRoutingLevel])}]
set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict lappend blocked [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
line "obstructions:"
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    set whole [expr {[dict exists $blocked $name] && [list 0 0 $width $height] in [dict get $blocked $name]}]
    if {[$layer getRoutingLevel] <= $last} {
        line "  $name [expr {$whole ? {blocked over the die} : {NOT blocked over the die}}]"
        if {!$whole} {
            fail "$name is not blocked over the whole die"
        }
    } elseif {[dict exists $blocked $name]} {
        fail "$name is blocked, above the level's own layers up to [[$tech findRoutingLayer $last] getName]"
    } else {
        line "  $name free"
    }
}
finish
