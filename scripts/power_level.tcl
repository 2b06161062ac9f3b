# Standard-cell power of one level

proc fail {message} {
    puts "power: $message"
    puts "POWER LEVEL FAIL"
    exit 1
}

proc require_file {path what} {
    if {$path eq "" || ![file readable $path]} {
        fail "$what '$path' is missing"
    }
}

foreach name {LEVEL LIBERTY SDC SCOPES LOADS REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "variable $name is not set"
    }
}
set level $::env(LEVEL)

# Read the typical-corner libraries
foreach library $::env(LIBERTY) {
    require_file $library "library"
    read_liberty $library
}

# Read the level with its parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    require_file $::env(NETLIST) "netlist"
    require_file $::env(SPEF) "parasitics file"
    read_verilog $::env(NETLIST)
    link_design $level
    read_sdc $::env(SDC)
    read_spef $::env(SPEF)
    set parasitics "extracted ([file tail $::env(SPEF)])"
} elseif {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    require_file $::env(DATABASE) "placed database"
    read_db $::env(DATABASE)
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    fail "neither a netlist with SPEF nor a placed database is given"
}
puts "power: $level linked, [llength [get_cells *]] cells, parasitics $parasitics"

# Macros are reported apart from the standard cells
set macro_names {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master] || $master eq "epc_tile"} {
        lappend macro_names [get_full_name $cell]
    }
}
puts "power: [llength $macro_names] macro instances left out of the standard cells"

# Nets of one scope of an activity file, as name -> {T0 T1 TX TC}
proc read_scope_nets {path scope} {
    set channel [open $path r]
    set stack {}
    set nets [dict create]
    set duration 0
    set timescale ""
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[string match "(INSTANCE *" $line]} {
            lappend stack [string range $line 10 end]
        } elseif {$line eq ")"} {
            set stack [lrange $stack 0 end-1]
        } elseif {$line eq "(NET"} {
            lappend stack NET
        } elseif {[regexp {^\(DURATION ([0-9]+)\)} $line -> value]} {
            set duration $value
        } elseif {[regexp {^\(TIMESCALE (.*)\)} $line -> value]} {
            set timescale $value
        } elseif {[lindex $stack end] eq "NET" && [join [lrange $stack 0 end-1] /] eq $scope} {
            if {[regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)} $line \
                    -> name t0 t1 tx tc]} {
                dict set nets $name [list $t0 $t1 $tx $tc]
            }
        }
    }
    close $channel
    return [list $duration $timescale $nets]
}

# Put the activity of each net on all its pins, and count the nets that
# were unknown for part of the window. The simulator lists every
# net once, in the scope that holds it, while read_saif matches a name only
# to a pin of its scope and would leave the cells inside unannotated.
proc annotate {nets duration} {
    set matched 0
    set missing 0
    set unknown 0
    set window [expr {$duration * 1e-12 / [sta::time_ui_sta 1.0]}]
    foreach name [dict keys $nets] {
        lassign [dict get $nets $name] t0 t1 tx tc
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            incr missing
            continue
        }
        set known [expr {$t0 + $t1}]
        set duty [expr {$known > 0 ? double($t1) / $known : 0.5}]
        set density [expr {$tc / $window}]
        if {$tx > 0} {
            incr unknown
        }
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins] > 0} {
            set_power_activity -pins $pins -density $density -duty $duty
        }
        set port [get_ports -quiet $name]
        if {$port ne "" && [get_property $port direction] eq "input"} {
            set_power_activity -input_ports $port -density $density -duty $duty
        }
        incr matched
    }
    return [list $matched $missing $unknown]
}

# Power of the whole level and of its macros, from the timer's report
proc level_power {macro_names file} {
    report_power -format json -digits 6 > $file
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set number {([-+0-9.eE]+)}
    if {![regexp "\"Total\":\\s*.\\s*\"internal\": $number,\\s*\"switching\": $number,\\s*\"leakage\": $number,\\s*\"total\": $number" \
            $text -> internal switching leakage total]} {
        fail "no total in the power report $file"
    }
    set macro_total 0.0
    if {[llength $macro_names] > 0} {
        report_power -instances [get_cells $macro_names] -format json -digits 6 > $file
        set channel [open $file r]
        set text [read $channel]
        close $channel
        set values [regexp -all -inline "\"total\": $number" $text]
        if {[llength $values] != 2 * [llength $macro_names]} {
            fail "the power report $file lists [expr {[llength $values] / 2}] of [llength $macro_names] macros"
        }
        foreach {match value} $values {
            set macro_total [expr {$macro_total + $value}]
        }
    }
    return [list $internal $switching $leakage $total $macro_total]
}

# Count the cell pins and ports that have no activity of their own. Output
# ports and the clock port take theirs from their driver and the clock.
proc unannotated_pins {file} {
    report_activity_annotation -report_unannotated > $file
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {![regexp -line {^unannotated\s+([0-9]+)} $text -> count]} {
        fail "no count of unannotated pins in the annotation report"
    }
    set listed 0
    set cell_pins 0
    set listing 0
    foreach line [split $text \n] {
        if {[string match "Unannotated pins:*" $line]} {
            set listing 1
        } elseif {$listing && [string trim $line] ne ""} {
            incr listed
            if {[string first / $line] >= 0} {
                incr cell_pins
            }
        }
    }
    if {$listed != $count} {
        fail "the annotation report lists $listed of $count unannotated pins"
    }
    return [list $cell_pins [expr {$count - $cell_pins}]]
}

# Annotate and report every scope of every load
set work [file rootname $::env(REPORT)]
set design_nets [llength [get_nets *]]
set result [open $::env(REPORT) w]
puts $result "# level load scope internal_W switching_W leakage_W total_W macro_W nets_annotated nets_in_level nets_not_found cell_pins_unannotated nets_unknown window_ps parasitics"
foreach {load activity} $::env(LOADS) {
    require_file $activity "activity file of the $load load"
    foreach scope $::env(SCOPES) {
        set start [clock seconds]
        lassign [read_scope_nets $activity $scope] duration timescale nets
        if {$timescale ne "1 ps"} {
            fail "$activity: time scale '$timescale', expected 1 ps"
        }
        if {$duration <= 0 || [dict size $nets] == 0} {
            fail "$activity: no nets under scope $scope"
        }
        lassign [annotate $nets [expr {double($duration)}]] matched missing unknown
        lassign [unannotated_pins $work.annotation.txt] unannotated ports
        lassign [level_power $macro_names $work.json] internal switching leakage total macro_total
        set cells [expr {$total - $macro_total}]
        puts [format "power: %-8s %-22s %8.3f mW standard cells, %d of %d nets annotated, %d not found,\
            %d unknown in part, %d cell pins and %d ports without activity, %d s" $load $scope [expr {$cells * 1e3}] \
            $matched $design_nets $missing $unknown $unannotated $ports [expr {[clock seconds] - $start}]]
        puts $result [list $level $load $scope $internal $switching $leakage $total $macro_total \
            $matched $design_nets $missing $unannotated $unknown $duration $parasitics]
        flush $result
    }
}
close $result
puts "power: results written to $::env(REPORT)"
puts "POWER LEVEL PASS"
