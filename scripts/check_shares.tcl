# SLVT and clock-gated shares of a level

set slvt_limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 25.0}]
set gated_limit [expr {[info exists ::env(GATED_LIMIT)] ? $::env(GATED_LIMIT) : 92.0}]
set tile_master epc_tile

set failures 0
set report [open $::env(REPORT) w]
proc verdict {passed text} {
    set line [format "%-5s %s" [expr {$passed ? "pass" : "FAIL"}] $text]
    puts $line
    puts $::report $line
    if {!$passed} {
        incr ::failures
    }
}

if {![file readable $::env(DATABASE)]} {
    verdict 0 "no database $::env(DATABASE)"
    close $report
    puts "share check: FAIL"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set level [$block getName]
puts "shares of $level in $::env(DATABASE)"

# Follow a clock pin back through buffers and inverters to the gate or
# port that drives it.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[$net getBTermCount] > 0} {
            return port
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return gate
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            return [$master getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return none
}

# count cells, SLVT cells and flops by their clock source
set cells 0
set slvt 0
set flops 0
set gated 0
set tiles 0
set ungated {}
set other {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq $tile_master} {
        incr tiles
        continue
    }
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
    }
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
        continue
    }
    incr flops
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq "gate"} {
        incr gated
    } elseif {$source eq "port"} {
        lappend ungated [$inst getName]
    } else {
        lappend other "[$inst getName] ($source)"
    }
}

# judge this level
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict [expr {$cells > 0 && $share <= $slvt_limit}] \
    [format "%-10s SLVT %d of %d cells, %.1f%%, at most %.1f%%" $level $slvt $cells $share $slvt_limit]
set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
verdict [expr {$flops > 0 && $share >= $gated_limit}] \
    [format "%-10s gated %d of %d flops, %.1f%%, at least %.1f%%" $level $gated $flops $share $gated_limit]
verdict [expr {![llength $other]}] "$level: [llength $other] flops clocked through a cell that is no buffer or gate"

# Keep the counts for the top, which adds one tile's counts for each
# instance.
if {[info exists ::env(COUNTS)]} {
    set stream [open $::env(COUNTS) w]
    puts $stream [list level $level cells $cells slvt $slvt flops $flops gated $gated]
    close $stream
}
if {$tiles > 0} {
    if {![info exists ::env(TILE_COUNTS)] || ![file readable $::env(TILE_COUNTS)]} {
        verdict 0 "all levels: no counts of $tile_master"
    } else {
        set stream [open $::env(TILE_COUNTS)]
        set tile [read $stream]
        close $stream
        foreach key {cells slvt flops gated} {
            set all_$key [expr {[set $key] + $tiles * [dict get $tile $key]}]
        }
        set share [expr {100.0 * $all_slvt / $all_cells}]
        verdict [expr {$share <= $slvt_limit}] \
            [format "%-10s SLVT %d of %d cells, %.1f%%, at most %.1f%% (%d tiles)" \
                "all" $all_slvt $all_cells $share $slvt_limit $tiles]
        set share [expr {100.0 * $all_gated / $all_flops}]
        verdict [expr {$share >= $gated_limit}] \
            [format "%-10s gated %d of %d flops, %.1f%%, at least %.1f%% (%d tiles)" \
                "all" $all_gated $all_flops $share $gated_limit $tiles]
    }
}

# list the flops that the clock port drives without a gate
puts $report ""
puts $report "ungated flops"
foreach name [lsort $ungated] {
    puts $report "  $name"
}
foreach name $other {
    puts $report "  clocked through another cell: $name"
}
close $report
puts "details in $::env(REPORT)"
puts "share check $level: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures > 0}]
