# Top timing view against flat timing

# Both sessions time every port arc of the view under the same plain
# constraints: the clocks of the handed-off functional constraints,
# propagated, without uncertainty, each input at 0 ps from its clock with
# no driver, each output at 0 ps and loaded with 4 fF. For an input the
# setup value is the period less the setup slack and the hold value the
# negative hold slack. For an output the late and the early
# clock-to-output are the latest and the earliest arrival at the port.
#
# Tolerances. The view gives each input arc as a table over the clock
# pin's and the data pin's transition. Both are 0 ps here, the tables'
# first index, so no value is interpolated, and the view and flat timing
# differ only by the 0.01 ps to which the view is written: 0.5 ps covers
# that with room. An output arc is a table over the clock transition,
# again 0 ps, and the total load. Its first load index is the pin's own
# capacitance (0.09 to 13.8 fF) and the next lie 1 fF or more further,
# and the timer interpolates linearly at 4 fF more. From the curvature of
# each table over three neighbouring load points x0, x1, x2 with slopes
# s1 and s2, the error at load x is about
# |s2 - s1| / (x2 - x0) * (x - x0) * (x1 - x), at most 0.24 ps at the slow
# corner, 0.14 ps at the typical and 0.10 ps at the fast one. The view's
# own values at its load points also stand up to 1.4 ps off flat timing
# at the slow corner, un-derated, at 0.14 fF of pin capacitance as at
# 9.6 fF. That part is measured on this layout and not derived, and it
# shrinks with the corner's delays (0.9 ps typical, 0.75 ps fast). The
# output tolerance of 2 ps covers both.
#
# On-chip variation is set in both sessions. The view's setup and hold
# values already hold it, and the timer derates no check. Its
# clock-to-output delays do not hold it, and are derated as a cell's.

set corner $::env(CORNER)
set step $::env(STEP)
set check "view timing $corner"
set tolerances {setup 0.5 hold 0.5 late 2.0 early 2.0}
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

# related clock of every pin of the view, by its setup and clock-to-output arcs
proc view_arcs {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set arcs {}
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
            continue
        }
        if {[regexp {^\s*timing_type\s*:\s*(setup_rising|hold_rising|rising_edge)\s*;} $line -> type]} {
            set kind [expr {$type eq "rising_edge" ? "output" : "input"}]
            if {![dict exists $arcs $pin] || $related ni [dict get $arcs $pin clocks]} {
                dict set arcs $pin kind $kind
                dict lappend arcs $pin clocks $related
            }
        }
    }
    return $arcs
}

# clocks and periods of the handed-off functional constraints
set stream [open $::env(SDC)]
set clocks {}
foreach line [split [read $stream] \n] {
    if {[regexp {^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)} $line -> name period]} {
        dict set clocks $name $period
    }
}
close $stream
if {![dict size $clocks]} {
    puts "FAIL: no clock in $::env(SDC)"
    exit 1
}

if {![file readable $::env(VIEW)]} {
    puts "FAIL: no timing view $::env(VIEW)"
    exit 1
}
set arcs [view_arcs $::env(VIEW)]
puts "$check: [dict size $arcs] pins of $::env(VIEW) have port arcs"
if {![dict size $arcs]} {
    puts "FAIL: no port arc in $::env(VIEW)"
    exit 1
}

foreach library $::env(LIBERTY) {
    read_liberty $library
}
if {$step eq "flat"} {
    # the routed top, its tiles linked as their views
    puts "$check: reading the routed top"
    read_verilog $::env(NETLIST)
    link_design epc_top
    read_spef $::env(SPEF)

    # Write a wrapper around one instance of the view, with the top's
    # ports, for the session that times the view.
    set buses {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set base $name
        set bit -1
        regexp {^(.*)\[(\d+)\]$} $name -> base bit
        dict set buses $base direction [get_property $port direction]
        if {![dict exists $buses $base width] || $bit + 1 > [dict get $buses $base width]} {
            dict set buses $base width [expr {$bit + 1}]
        }
    }
    set stream [open $::env(WRAPPER) w]
    puts $stream "module epc_top_view ([join [dict keys $buses] {, }]);"
    dict for {base port} $buses {
        set range [expr {[dict get $port width] ? "\[[expr {[dict get $port width] - 1}]:0\] " : ""}]
        puts $stream "  [dict get $port direction] $range$base;"
    }
    puts $stream "  epc_top u_view ([join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] {, }]);"
    puts $stream "endmodule"
    close $stream

    # test_mode as the view was written with it, and the SRAMs' variation
    set_case_analysis 0 [get_ports test_mode]
    set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
    set_timing_derate -early 0.90 -cell_delay $srams
    set_timing_derate -late 1.10 -cell_delay $srams

    # list the ports that the view gives no arc
    set bare {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {![dict exists $arcs $name] && $name ni [dict keys $clocks]} {
            lappend bare $name
        }
    }
    puts "$check: [llength $bare] ports without an arc in the view: [join $bare { }]"
} else {
    # the view alone, in its wrapper
    read_verilog $::env(WRAPPER)
    link_design epc_top_view
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# plain port constraints
dict for {name period} $clocks {
    create_clock -name $name -period $period [get_ports $name]
}
set_propagated_clock [all_clocks]
set_load 4 [all_outputs]
dict for {pin arc} $arcs {
    set port [get_ports $pin]
    set add {}
    foreach clock [dict get $arc clocks] {
        if {[dict get $arc kind] eq "input"} {
            set_input_delay 0 -clock $clock {*}$add $port
        } else {
            set_output_delay 0 -clock $clock {*}$add $port
        }
        set add -add_delay
    }
}

# worst path of one side at a port, for each of its clocks, in ps
proc port_values {pin kind side} {
    set direction [expr {$kind eq "input" ? "-from" : "-to"}]
    set found {}
    foreach end [find_timing_paths $direction [get_ports $pin] -path_delay $side -group_path_count 4 -endpoint_path_count 1] {
        set clock [get_property $end endpoint_clock]
        if {$clock eq ""} {
            continue
        }
        set clock [get_name $clock]
        if {$kind eq "output" && [get_name [get_property $end startpoint_clock]] ne $clock} {
            continue
        }
        set slack [get_property $end slack]
        if {$kind eq "input"} {
            set value [expr {$side eq "max" ? [dict get $::clocks $clock] - $slack : -$slack}]
        } else {
            set value [get_property $end arrival]
        }
        set earliest [expr {$kind eq "output" && $side eq "min"}]
        if {![dict exists $found $clock] || ($earliest ? $value < [dict get $found $clock] : $value > [dict get $found $clock])} {
            dict set found $clock $value
        }
    }
    return $found
}

puts "$check: timing [dict size $arcs] pins"
set values {}
dict for {pin arc} $arcs {
    set kind [dict get $arc kind]
    foreach {side label} [expr {$kind eq "input" ? {max setup min hold} : {max late min early}}] {
        set found [port_values $pin $kind $side]
        foreach clock [dict get $arc clocks] {
            dict set values "$pin $clock $label" [expr {[dict exists $found $clock] ? [dict get $found $clock] : "none"}]
        }
    }
}

if {$step eq "flat"} {
    set stream [open $::env(FLAT_VALUES) w]
    puts $stream $values
    close $stream
    puts "$check: [dict size $values] flat values written to $::env(FLAT_VALUES)"
    exit
}

# Compare the view with flat timing, and report the worst difference of
# each kind of arc.
set stream [open $::env(FLAT_VALUES)]
set flat [read $stream]
close $stream
set report [open $::env(REPORT) w]
puts $report [format "%-28s %-5s %-6s %10s %10s %8s" port clock arc "view ps" "flat ps" "diff ps"]
set worst {}
dict for {key value} $values {
    lassign $key pin clock label
    if {![dict exists $flat $key]} {
        fail "$pin $label to $clock has no flat value"
        continue
    }
    set reference [dict get $flat $key]
    if {$value eq "none" || $reference eq "none"} {
        fail "$pin $label to $clock is timed [expr {$value eq {none} ? {in flat timing only} : {in the view only}}]"
        continue
    }
    set difference [expr {$value - $reference}]
    puts $report [format "%-28s %-5s %-6s %10.2f %10.2f %8.2f" $pin $clock $label $value $reference $difference]
    if {![dict exists $worst $label] || abs($difference) > abs([lindex [dict get $worst $label] 0])} {
        dict set worst $label [list $difference $pin $clock]
    }
    if {abs($difference) > [dict get $tolerances $label]} {
        fail [format "%s %s to %s: view %.2f ps, flat %.2f ps, %.2f ps apart" $pin $label $clock $value $reference $difference]
    }
}
close $report
foreach label {setup hold late early} {
    if {[dict exists $worst $label]} {
        lassign [dict get $worst $label] difference pin clock
        puts [format "%s %-5s worst difference %6.2f ps at %s (%s), tolerance %.1f ps" $corner $label $difference $pin $clock \
            [dict get $tolerances $label]]
    } else {
        fail "no $label arc compared"
    }
}
puts "$check: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] > 0}]
