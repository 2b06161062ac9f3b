# Scan shift simulation

set failures 0
proc fail {text} {
    upvar #0 failures failures
    puts "scan shift: FAIL $text"
    incr failures
}
proc finish {} {
    global failures level
    if {$failures == 0} {
        puts "scan shift of $level: PASS"
        exit 0
    }
    puts "scan shift of $level: FAIL ($failures errors)"
    exit 1
}

# settings from the environment
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "unknown"}]
foreach name {LEVEL NETLIST STITCH_REPORT CELL_LIBRARY MODELS OUT SIMULATOR} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach name {TILE_NETLIST TILE_STITCH_REPORT} {
    if {$level eq "epc_top" && ![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {$failures > 0} {
    finish
}
set out $::env(OUT)
file mkdir $out
set extra_cycles 48

# BREAK=1 runs the bench on a copy in which two chains swap their tails
set break_chains [expr {[info exists ::env(BREAK)] && $::env(BREAK) eq "1"}]

# Turn a port or wire reference into its net names, one for each bit, most
# significant first. Widths come from the module's declarations.
proc expand {module text} {
    upvar #0 widths widths
    set text [string trim $text]
    if {[regexp {^\{(.*)\}$} $text -> inner]} {
        set bits {}
        foreach part [split $inner ,] {
            lappend bits {*}[expand $module $part]
        }
        return $bits
    }
    if {[string index $text 0] eq "\\"} {
        return [list [string range $text 1 end]]
    }
    if {[regexp {^\d+'[bBhHdD]} $text]} {
        return [list "const:$text"]
    }
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $text -> name msb lsb]} {
        set bits {}
        for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
            lappend bits "$name\[$bit\]"
        }
        return $bits
    }
    if {[dict exists $widths $module $text]} {
        lassign [dict get $widths $module $text] msb lsb
        set bits {}
        for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
            lappend bits "$text\[$bit\]"
        }
        return $bits
    }
    return [list $text]
}

# Read a structural netlist. For each module this keeps the flops' scan
# pins, the buffers and inverters, and the scan ports of hardened blocks,
# which is all that a chain passes through. The statements are kept too,
# so that a broken copy can be written.
proc read_netlist {path} {
    upvar #0 widths widths loads loads instances instances
    set stream [open $path]
    set statements [split [read $stream] ";"]
    close $stream
    set module ""
    set index -1
    foreach statement $statements {
        incr index
        set statement [string trim $statement]
        if {[regexp {^module\s+(\w+)} $statement -> module]} {
            dict set widths $module {}
            continue
        }
        if {$module eq ""} {
            continue
        }
        if {[regexp {^(input|output|wire)\s+\[(\d+):(\d+)\]\s+(\w+)$} $statement -> kind msb lsb name]} {
            dict set widths $module $name [list $msb $lsb]
            continue
        }
        if {[regexp {^(input|output|wire|endmodule)\M} $statement]} {
            if {[string match endmodule* $statement]} {
                set module ""
            }
            continue
        }
        if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master name body]} {
            error "unparsed statement in $path: [string range $statement 0 80]"
        }
        set name [string trimleft $name \\]
        set pins {}
        foreach {all pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
            dict set pins $pin [expand $module $expression]
        }
        if {[regexp {^SDF} $master]} {
            set kind flop
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set kind buffer
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set kind inverter
        } elseif {[dict exists $widths $master]} {
            set kind block
        } else {
            continue
        }
        dict set instances $module $name [list $kind $master $pins $index]
        switch $kind {
            flop {
                lappend loads($module,[lindex [dict get $pins SI] 0]) [list si $name]
            }
            buffer - inverter {
                lappend loads($module,[lindex [dict get $pins A] 0]) [list $kind $name]
            }
            block {
                if {[dict exists $pins scan_in]} {
                    set bits [dict get $pins scan_in]
                    set width [llength $bits]
                    for {set bit 0} {$bit < $width} {incr bit} {
                        lappend loads($module,[lindex $bits [expr {$width - 1 - $bit}]]) [list block $name $bit]
                    }
                }
            }
        }
    }
    return $statements
}

# The scan loads that a net reaches through buffers and inverters, each
# with the number of inversions on the way.
proc scan_loads {module net} {
    upvar #0 loads loads instances instances
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create $net 1]
    if {[regexp {^scan_out\[(\d+)\]$} $net -> bit]} {
        lappend found [list out $bit 0]
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net parity
        if {![info exists loads($module,$net)]} {
            continue
        }
        foreach load $loads($module,$net) {
            switch [lindex $load 0] {
                si {
                    lappend found [list si [lindex $load 1] $parity]
                }
                block {
                    lappend found [list block [lindex $load 1] $parity [lindex $load 2]]
                }
                buffer - inverter {
                    set cell [dict get $instances $module [lindex $load 1]]
                    set next [lindex [dict get [lindex $cell 2] Y] 0]
                    set next_parity [expr {$parity ^ ([lindex $load 0] eq "inverter")}]
                    if {[dict exists $seen $next]} {
                        continue
                    }
                    dict set seen $next 1
                    if {[regexp {^scan_out\[(\d+)\]$} $next -> bit]} {
                        lappend found [list out $bit $next_parity]
                    }
                    lappend queue [list $next $next_parity]
                }
            }
        }
    }
    return $found
}

# Follow every chain of a module from scan_in to scan_out. A chain through
# a hardened block takes the block's own chain from the results of that
# module. Each result is {length inverted flops parts error}.
proc trace_chains {module} {
    upvar #0 widths widths instances instances chains chains
    set results {}
    lassign [dict get $widths $module scan_in] msb lsb
    for {set chain $lsb} {$chain <= $msb} {incr chain} {
        set net "scan_in\[$chain\]"
        set length 0
        set inverted 0
        set flops {}
        set parts {}
        set error ""
        set visited {}
        while {1} {
            set found [scan_loads $module $net]
            if {[llength $found] != 1} {
                set where [expr {$length == 0 ? "at scan_in\[$chain\]" : "after $length flops"}]
                set error "[llength $found] scan loads found $where"
                break
            }
            lassign [lindex $found 0] kind target parity bit
            set inverted [expr {$inverted ^ $parity}]
            if {$kind eq "out"} {
                if {$target != $chain} {
                    set error "ends at scan_out\[$target\]"
                }
                break
            }
            if {$kind eq "si"} {
                if {[dict exists $visited $target]} {
                    set error "returns to $target"
                    break
                }
                dict set visited $target 1
                lappend flops $target
                incr length
                set inverted [expr {!$inverted}]
                set net [lindex [dict get [lindex [dict get $instances $module $target] 2] QN] 0]
                continue
            }
            set cell [dict get $instances $module $target]
            set inner [dict get $chains [lindex $cell 1] $bit]
            if {[lindex $inner 4] ne ""} {
                set error "$target chain $bit: [lindex $inner 4]"
                break
            }
            incr length [lindex $inner 0]
            set inverted [expr {$inverted ^ [lindex $inner 1]}]
            lappend parts "$target chain $bit"
            set bits [dict get [lindex $cell 2] scan_out]
            set net [lindex $bits [expr {[llength $bits] - 1 - $bit}]]
        }
        dict set results $chain [list $length $inverted $flops $parts $error]
    }
    return $results
}

# read the netlists
set start [clock milliseconds]
set widths {}
set instances {}
set paths [list $::env(NETLIST)]
if {$level eq "epc_top"} {
    set paths [list $::env(TILE_NETLIST) $::env(NETLIST)]
}
foreach path $paths {
    puts "scan shift: reading $path"
    if {![file exists $path]} {
        fail "no netlist $path"
        finish
    }
    if {[catch {read_netlist $path} statements]} {
        fail $statements
        finish
    }
}
if {![dict exists $widths $level scan_in]} {
    fail "$::env(NETLIST) holds no $level with scan_in"
    finish
}
puts [format "scan shift: netlists read in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# trace the chains, the tile's first
set chains {}
if {$level eq "epc_top"} {
    dict set chains epc_tile [trace_chains epc_tile]
}
dict set chains $level [trace_chains $level]
set results [dict get $chains $level]

# Name each chain, and read the lengths that the layout reports. A chain
# through a tile is held to the tile's report.
proc chain_name {chain} {
    upvar #0 results results
    set parts [lindex [dict get $results $chain] 3]
    if {[llength $parts] > 0} {
        return "scan chain $chain ([join $parts {, }])"
    }
    return "scan chain $chain"
}
set reports [list $level $::env(STITCH_REPORT)]
if {$level eq "epc_top"} {
    lappend reports epc_tile $::env(TILE_STITCH_REPORT)
}
set reported {}
foreach {design report} $reports {
    if {![file exists $report]} {
        fail "no stitch report $report"
        continue
    }
    set stream [open $report]
    set header [gets $stream]
    while {[gets $stream line] >= 0} {
        if {[regexp {^(\d+)\t(\w+)\t(\d+)\t} $line -> chain clock length]} {
            dict set reported $design $chain $length
        } elseif {[string trim $line] ne ""} {
            fail "unparsed line in $report: $line"
        }
    }
    close $stream
}

# Check each trace against the reports. A chain whose trace failed is
# still shifted, with its reported length.
set longest 0
set shifted {}
dict for {chain result} $results {
    lassign $result length inverted flops parts error
    set name [chain_name $chain]
    if {[llength $parts] > 0} {
        set report_chain [lindex [split [lindex $parts 0]] end]
        set design epc_tile
    } else {
        set report_chain $chain
        set design $level
    }
    set expected_length [expr {[dict exists $reported $design $report_chain] ? [dict get $reported $design $report_chain] : 0}]
    if {$error ne ""} {
        fail "$name: $error"
        set length $expected_length
    } elseif {$expected_length == 0} {
        fail "$name: not in the stitch report of $design"
    } elseif {$expected_length != $length} {
        fail "$name: $length flops in the netlist, $expected_length in the stitch report"
    }
    dict set shifted $chain [list [expr {max($length, 1)}] $inverted]
    set longest [expr {max($longest, $length)}]
}
set lengths {}
dict for {chain result} $results {
    lappend lengths [lindex $result 0]
}
puts "scan shift: [dict size $results] chains traced, [tcl::mathop::+ {*}$lengths] flops, longest $longest"

# Swap the scan inputs of two flops in different chains of this level, so
# that each chain takes the other's tail.
set netlist $::env(NETLIST)
if {$break_chains} {
    set own {}
    dict for {chain result} $results {
        if {[llength [lindex $result 3]] == 0 && [llength [lindex $result 2]] > 40} {
            lappend own $chain
        }
    }
    if {[llength $own] < 2} {
        fail "fewer than two chains of $level to break"
        finish
    }
    set first_chain [lindex $own 0]
    set second_chain [lindex $own end]
    set first [lindex [dict get $results $first_chain] 2 10]
    set second [lindex [dict get $results $second_chain] 2 20]
    set first_index [lindex [dict get $instances $level $first] 3]
    set second_index [lindex [dict get $instances $level $second] 3]
    set first_text [lindex $statements $first_index]
    set second_text [lindex $statements $second_index]
    regexp {\.SI\(([^()]*)\)} $first_text -> first_si
    regexp {\.SI\(([^()]*)\)} $second_text -> second_si
    lset statements $first_index [string map [list ".SI($first_si)" ".SI($second_si)"] $first_text]
    lset statements $second_index [string map [list ".SI($second_si)" ".SI($first_si)"] $second_text]
    set netlist $out/broken_$level.v
    set stream [open $netlist w]
    puts -nonewline $stream [join $statements ";"]
    close $stream
    puts "scan shift: broken copy $netlist, scan inputs of $first (chain $first_chain, flop 11)"
    puts "scan shift: and $second (chain $second_chain, flop 21) swapped"
}

# expected length and inversion of every chain
set expect $out/expect_$level.hex
set stream [open $expect w]
dict for {chain values} $shifted {
    lassign $values length inverted
    puts $stream [format %x [expr {($inverted << 16) | $length}]]
}
close $stream
set cycles [expr {$longest + $extra_cycles}]

# cell and macro models
source [file join [file dirname [info script]] scan_shift_cells.tcl]
if {[catch {cell_models $::env(CELL_LIBRARY) $out/cells} models]} {
    fail $models
    finish
}
lassign $models model_files defined
foreach path $::env(MODELS) {
    if {![file exists $path]} {
        fail "no model $path"
        continue
    }
    lappend model_files $path
    dict set defined [file rootname [file tail $path]] 1
}

# every cell of the netlists needs a model
set netlists [list $netlist]
if {$level eq "epc_top"} {
    set netlists [list $::env(TILE_NETLIST) $netlist]
}
set missing [missing_models $netlists $defined]
if {[llength $missing] > 0} {
    fail "no model for [join $missing {, }]"
    finish
}

# file list and bench
set list $out/scan_shift_$level.f
set stream [open $list w]
if {$level eq "epc_top"} {
    puts $stream "+define+SCAN_TOP"
    puts $stream $::env(TILE_NETLIST)
}
puts $stream $netlist
puts $stream [join $model_files \n]
puts $stream [file join [file dirname [info script]] scan_shift_tb.sv]
close $stream

# run the bench
set log $out/scan_shift_$level.log
puts "scan shift: simulating $cycles shift cycles, log in $log"
set start [clock milliseconds]
set command [concat $::env(SIMULATOR) -f $list --top scan_shift_tb +expect=$expect +cycles=$cycles]
if {[catch {exec {*}$command > $log 2>@1} message]} {
    fail "the simulator ended with an error: [lindex [split $message \n] end]"
}
puts [format "scan shift: simulation took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Read the verdict of each chain. Every chain must report, and nothing
# else may fail.
if {![file exists $log]} {
    fail "no simulator log $log"
    finish
}
set stream [open $log]
set lines [split [read $stream] \n]
close $stream
set verdicts {}
set done 0
foreach line $lines {
    if {[regexp {^chain (\d+): ok, (\d+) bits} $line -> chain bits]} {
        dict set verdicts $chain ok
        puts "scan shift: [chain_name $chain]: [lindex [dict get $results $chain] 0] flops,\
            [expr {[lindex [dict get $results $chain] 1] ? "inverting" : "not inverting"}], $bits bits ok"
    } elseif {[regexp {^chain (\d+): (.*)$} $line -> chain text]} {
        dict set verdicts $chain failed
        fail "[chain_name $chain]: $text"
    } elseif {[regexp {^scan shift bench: done} $line]} {
        set done 1
    } elseif {[regexp -nocase {error|fatal} $line]} {
        fail "simulator: $line"
    }
}
if {!$done} {
    fail "the bench did not finish, see $log"
}
dict for {chain result} $results {
    if {![dict exists $verdicts $chain]} {
        fail "[chain_name $chain]: no result from the bench"
    }
}
finish
