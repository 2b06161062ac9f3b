# Four-state reset check of the top

set failures 0
proc fail {text} {
    upvar #0 failures failures
    puts "four-state: FAIL $text"
    incr failures
}
proc finish {} {
    global failures
    if {$failures == 0} {
        puts "four-state check of epc_top: PASS"
        exit 0
    }
    puts "four-state check of epc_top: FAIL ($failures errors)"
    exit 1
}

# settings from the environment
foreach name {SOURCES MODELS OUT SIMULATOR} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {$failures > 0} {
    finish
}
set out $::env(OUT)
file mkdir $out

# BREAK=1 takes the reset off one register of the tile's RTL
set break_reset [expr {[info exists ::env(BREAK)] && $::env(BREAK) eq "1"}]

set sources {}
foreach path [concat $::env(SOURCES) $::env(MODELS)] {
    if {![file exists $path]} {
        fail "no file $path"
    }
    lappend sources $path
}
if {$failures > 0} {
    finish
}

# cell models for netlists
if {[info exists ::env(CELL_LIBRARY)] && $::env(CELL_LIBRARY) ne ""} {
    source [file join [file dirname [info script]] scan_shift_cells.tcl]
    if {[catch {cell_models $::env(CELL_LIBRARY) $out/cells} models]} {
        fail $models
        finish
    }
    lassign $models cell_files defined
    foreach path $::env(MODELS) {
        dict set defined [file rootname [file tail $path]] 1
    }
    set missing [missing_models $::env(SOURCES) $defined]
    if {[llength $missing] > 0} {
        fail "no model for [join $missing {, }]"
        finish
    }
    lappend sources {*}$cell_files
    puts "four-state: netlists [join $::env(SOURCES) {, }]"
}

# Take the reset off the tile's gather_valid register in a copy of the
# RTL, to show that the check sees one register without reset.
if {$break_reset} {
    set index [lsearch -glob $sources */epc_tile.v]
    if {$index < 0} {
        fail "no tile RTL to break"
        finish
    }
    set stream [open [lindex $sources $index]]
    set text [read $stream]
    close $stream
    set pattern {(if \(reset\) begin\n)(\s*gather_valid_q <= 1'b0;\n)}
    if {[regsub -all $pattern $text {\1} text] != 1} {
        fail "the reset of gather_valid_q is not where it was expected in [lindex $sources $index]"
        finish
    }
    set copy $out/epc_tile.v
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    lset sources $index $copy
    puts "four-state: $copy has gather_valid_q without reset"
}

# file list
set list $out/four_state.f
set stream [open $list w]
puts $stream [join $sources \n]
puts $stream [file join [file dirname [info script]] four_state_tb.sv]
close $stream

# run the bench
set log $out/four_state.log
puts "four-state: simulating from an all-unknown start, log in $log"
set start [clock milliseconds]
set plusargs [expr {[info exists ::env(PLUSARGS)] ? $::env(PLUSARGS) : ""}]
set command [concat $::env(SIMULATOR) -f $list --top four_state_tb $plusargs]
if {[catch {exec {*}$command > $log 2>@1} message]} {
    fail "the simulator ended with an error: [lindex [split $message \n] end]"
}
puts [format "four-state: simulation took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Every unknown output fails. The bench must reach its end.
if {![file exists $log]} {
    fail "no simulator log $log"
    finish
}
set stream [open $log]
set lines [split [read $stream] \n]
close $stream
set done 0
foreach line $lines {
    if {[regexp {^unknown: (.*)$} $line -> text]} {
        fail $text
    } elseif {[regexp {^four-state bench: (.*)$} $line -> text]} {
        if {$text eq "done"} {
            set done 1
        } else {
            puts "four-state: $text"
        }
    } elseif {[regexp -nocase {\m(error|fatal)\M} $line]} {
        fail "simulator: $line"
    }
}
if {!$done} {
    fail "the bench did not finish, see $log"
}
finish
