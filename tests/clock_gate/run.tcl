# Root clock gate check of the tile

package require json

set failures 0
proc fail {text} {
    upvar #0 failures failures
    puts "gate: FAIL $text"
    incr failures
}
proc finish {} {
    global failures
    if {$failures == 0} {
        puts "tile gate check: PASS"
        exit 0
    }
    puts "tile gate check: FAIL ($failures errors)"
    exit 1
}

# settings from the environment
foreach name {SOURCES MODELS OUT SIMULATOR DESIGN} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {$failures > 0} {
    finish
}
set out $::env(OUT)
file mkdir $out
set here [file dirname [info script]]

# read the bench and its runs from the design file
if {[catch {
    set stream [open $::env(DESIGN)]
    set design [json::json2dict [read $stream]]
    close $stream
    set bench_top [dict get $design bench top]
    set bench_files [dict get $design bench files]
    set runs [dict get $design bench plusargs]
} message]} {
    fail "can't read the bench from $::env(DESIGN): $message"
    finish
}
if {[llength $runs] == 0} {
    fail "$::env(DESIGN) lists no bench runs"
    finish
}

set sources {}
foreach path [concat $::env(SOURCES) $::env(MODELS) $bench_files \
        $here/epc_tile_gate_check.sv $here/epc_tile_gate_bind.sv] {
    if {![file exists $path]} {
        fail "no file $path"
    }
    lappend sources $path
}
set tile_index [lsearch -glob $sources */epc_tile.v]
if {$tile_index < 0} {
    fail "no tile RTL among the sources"
}
if {$failures > 0} {
    finish
}

# Write a file list, with the tile RTL replaced by a copy if one is given
proc file_list {name {tile ""}} {
    global out sources tile_index
    set list_sources $sources
    if {$tile ne ""} {
        lset list_sources $tile_index $tile
    }
    set list $out/$name.f
    set stream [open $list w]
    puts $stream [join $list_sources \n]
    close $stream
    return $list
}

# Run the bench once and read its outcome from the log. The result is
# {exit bench checker text}, where bench and checker are PASS, FAIL or
# MISSING and text is the checker's summary.
proc run_bench {list plusargs log} {
    global bench_top
    set command {}
    foreach word $::env(SIMULATOR) {
        switch -- $word {
            FILE_LIST {lappend command $list}
            PLUSARGS {lappend command $plusargs}
            TOP {lappend command $bench_top}
            default {lappend command $word}
        }
    }
    set exit 0
    if {[catch {exec {*}$command > $log 2>@1}]} {
        set exit 1
    }
    set bench MISSING
    set checker MISSING
    set text ""
    set summaries 0
    if {[file exists $log]} {
        set stream [open $log]
        set lines [split [read $stream] \n]
        close $stream
        foreach line $lines {
            if {$line eq "BENCH PASS" && $bench ne "FAIL"} {
                set bench PASS
            } elseif {[string match "BENCH FAIL*" $line]} {
                set bench FAIL
            } elseif {[regexp {^gate check: (PASS|FAIL), (.*)$} $line -> verdict text]} {
                set checker $verdict
                incr summaries
            }
        }
    }
    if {$summaries > 1} {
        set checker FAIL
        set text "$summaries summary lines for one tile"
    }
    return [list $exit $bench $checker $text]
}

# check that the simulator's command line has its place holders
foreach word {TOP FILE_LIST PLUSARGS} {
    if {[lsearch -exact $::env(SIMULATOR) $word] < 0} {
        fail "SIMULATOR has no $word in '$::env(SIMULATOR)'"
    }
}
if {$failures > 0} {
    finish
}
set start [clock milliseconds]

# every run on the RTL must pass the bench and the checker
set list [file_list rtl]
puts "gate: [llength $runs] runs of $bench_top on the RTL, checker bound into epc_tile"
foreach plusargs $runs {
    set name [string map {+ "" = _} $plusargs]
    set log $out/rtl_$name.log
    lassign [run_bench $list $plusargs $log] exit bench checker text
    if {$exit == 0 && $bench eq "PASS" && $checker eq "PASS"} {
        puts "gate: $plusargs passed, $text"
    } else {
        fail "$plusargs: exit $exit, bench $bench, checker $checker $text, see $log"
    }
}

# Mutants of the root enable, each made by one exact substitution in a
# copy of the tile RTL. Both only keep the root clock running, which the
# bench can't see, so the checker must fail in at least one run of each.
set mutants {
    106 {wire busy_operation = bcast_valid_q & (active_q | op_hot[OP_CONFIG]);}
        {wire busy_operation = bcast_valid_q & (active_q | 1'b1);}
    108 {wire work_arriving = active_q & (bcast_valid | ring_in_valid | pair_in_valid);}
        {wire work_arriving = 1'b1;}
}
set stream [open [lindex $sources $tile_index]]
set original [read $stream]
close $stream
foreach {number before after} $mutants {
    set found 0
    set at 0
    while {[set at [string first $before $original $at]] >= 0} {
        incr found
        incr at [string length $before]
    }
    if {$found != 1} {
        fail "mutant $number: '$before' is found $found times in [lindex $sources $tile_index], expected once"
        continue
    }
    set mutated [string map [list $before $after] $original]
    file mkdir $out/mutant_$number
    set copy $out/mutant_$number/epc_tile.v
    set stream [open $copy w]
    puts -nonewline $stream $mutated
    close $stream
    set list [file_list mutant_$number $copy]
    puts "gate: mutant $number, '$after'"

    set caught 0
    foreach plusargs $runs {
        set name [string map {+ "" = _} $plusargs]
        set log $out/mutant_${number}_$name.log
        lassign [run_bench $list $plusargs $log] exit bench checker text
        if {$checker eq "FAIL" && [regexp {^[0-9]+ violations} $text]} {
            incr caught
            puts "gate: mutant $number $plusargs caught, bench $bench, $text"
        } else {
            puts "gate: mutant $number $plusargs not caught, bench $bench, checker $checker $text"
        }
    }
    if {$caught == 0} {
        fail "mutant $number survived every run"
    } else {
        puts "gate: mutant $number caught in $caught of [llength $runs] runs"
    }
}

puts [format "gate: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
finish
