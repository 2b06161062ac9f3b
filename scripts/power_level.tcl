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

# Cells of the clock network: buffers, inverters and clock gates reached
# from a clock's source through clock pins alone
proc clock_cells {} {
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend nets [get_nets -quiet -of_objects $source]
        }
    }
    set found [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq ""} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $found $name]} {
                continue
            }
            set gate [get_property $cell is_clock_gate]
            if {$gate && [get_property $pin lib_pin_name] ne "CLK"} {
                continue
            }
            if {$gate || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                dict set found $name 1
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    lappend nets [get_nets -quiet -of_objects $output]
                }
            }
        }
    }
    return $found
}

# Group of each standard cell: clock network, sequential, hold buffer,
# repeater or combinational. Hold buffers and repeaters are the buffers
# and inverters that layout added, named by the repair that added them.
proc cell_groups {macro_names clock} {
    set groups [dict create]
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {[lsearch -exact $macro_names $name] >= 0} {
            continue
        }
        if {[dict exists $clock $name]} {
            dict set groups $name "clock network"
        } elseif {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
            dict set groups $name sequential
        } elseif {[regexp {^hold[0-9]+$} $name]} {
            dict set groups $name "hold buffers"
        } elseif {([get_property $cell is_buffer] || [get_property $cell is_inverter]) \
                && ![regexp {^_[0-9]+_$} $name]} {
            dict set groups $name repeaters
        } else {
            dict set groups $name combinational
        }
    }
    return $groups
}

# Unit of a register, gate, macro or port, by the first pattern that its
# name matches
proc named_unit {units name} {
    foreach entry $units {
        lassign $entry unit pattern
        if {$pattern eq "" || [regexp $pattern $name]} {
            return $unit
        }
    }
}

# Units of every standard cell. Logic takes the units of the registers,
# gates, macros and output ports that its outputs reach, in equal shares.
proc cell_units {units groups macro_names} {
    global shares
    set shares [dict create]
    foreach name $macro_names {
        dict set shares $name [list [named_unit $units $name] 1.0]
    }
    foreach name [dict keys $groups] {
        set group [dict get $groups $name]
        if {$group eq "clock network"} {
            dict set shares $name [list "clock tree" 1.0]
        } elseif {$group eq "sequential"} {
            dict set shares $name [list [named_unit $units $name] 1.0]
        }
    }
    foreach name [dict keys $groups] {
        logic_shares $units $name
    }
    return $shares
}

# A clock gate's enable serves the registers behind the gate
proc gate_shares {units gate} {
    global gate_units
    if {[info exists gate_units] && [dict exists $gate_units $gate]} {
        return [dict get $gate_units $gate]
    }
    set reached [dict create]
    set cells [list $gate]
    while {[llength $cells] > 0} {
        set cells [lassign $cells name]
        foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $output]
            if {$net eq ""} {
                continue
            }
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set load_cell [get_full_name [get_cells -of_objects $load]]
                if {[dict exists $::groups $load_cell] && [dict get $::groups $load_cell] eq "clock network"} {
                    lappend cells $load_cell
                } else {
                    dict set reached [named_unit $units $load_cell] 1
                }
            }
        }
    }
    if {[dict size $reached] == 0} {
        dict set reached [named_unit $units $gate] 1
    }
    set result {}
    foreach unit [dict keys $reached] {
        lappend result $unit [expr {1.0 / [dict size $reached]}]
    }
    dict set gate_units $gate $result
    return $result
}

proc logic_shares {units name} {
    global shares
    if {[dict exists $shares $name]} {
        return [dict get $shares $name]
    }
    # mark the cell while its fanout is followed
    dict set shares $name {}
    set reached [dict create]
    set cell [get_cells $name]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_cell [get_full_name [get_cells -of_objects $load]]
            if {$load_cell eq $name} {
                continue
            }
            if {[dict exists $::groups $load_cell] && [dict get $::groups $load_cell] eq "clock network"} {
                set load_shares [gate_shares $units $load_cell]
            } else {
                set load_shares [logic_shares $units $load_cell]
            }
            foreach {unit share} $load_shares {
                dict set reached $unit 1
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] eq "output"} {
                dict set reached [named_unit $units [get_full_name $port]] 1
            }
        }
    }
    if {[dict size $reached] == 0} {
        dict set reached [named_unit $units $name] 1
    }
    set result {}
    foreach unit [dict keys $reached] {
        lappend result $unit [expr {1.0 / [dict size $reached]}]
    }
    dict set shares $name $result
    return $result
}

proc value_or {values key default} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return $default
}

# Power of every standard cell, summed by group and by unit. Groups carry
# their dynamic power and leakage is a row of its own; units carry all.
proc breakdown_rows {groups shares} {
    set corner [sta::cmd_corner]
    set by_group [dict create]
    set by_unit [dict create]
    set counts [dict create]
    foreach name [dict keys $groups] {
        lassign [sta::instance_power [get_cells $name] $corner] internal switching leakage total
        set group [dict get $groups $name]
        dict incr counts $group
        dict set by_group $group [expr {[value_or $by_group $group 0.0] + $internal + $switching}]
        dict set by_group leakage [expr {[value_or $by_group leakage 0.0] + $leakage}]
        foreach {unit share} [dict get $shares $name] {
            dict set by_unit $unit [expr {[value_or $by_unit $unit 0.0] + $share * $total}]
        }
    }
    dict set counts leakage [dict size $groups]
    return [list $by_group $by_unit $counts]
}

# Annotate and report every scope of every load
set work [file rootname $::env(REPORT)]
set breakdown_loads [expr {[info exists ::env(BREAKDOWN_LOADS)] ? $::env(BREAKDOWN_LOADS) : ""}]
if {[llength $breakdown_loads] > 0} {
    foreach name {UNITS BREAKDOWN} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "variable $name is not set"
        }
    }
    require_file $::env(UNITS) "unit list"
    source $::env(UNITS)
    if {![dict exists $power_units $level]} {
        fail "no units for $level in $::env(UNITS)"
    }
    set units [dict get $power_units $level]
    set start [clock seconds]
    set clock [clock_cells]
    set groups [cell_groups $macro_names $clock]
    set shares [cell_units $units $groups $macro_names]
    set group_count [dict create]
    foreach group [dict values $groups] {
        dict incr group_count $group
    }
    puts "power: [dict size $groups] standard cells by group ($group_count) and by unit, [expr {[clock seconds] - $start}] s"
    set breakdown [open $::env(BREAKDOWN) w]
    puts $breakdown "# level load scope kind name power_W cells"
}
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
        if {[lsearch -exact $breakdown_loads $load] >= 0} {
            lassign [breakdown_rows $groups $shares] by_group by_unit counts
            foreach group {"clock network" sequential combinational "hold buffers" repeaters leakage} {
                puts $breakdown [list $level $load $scope group $group [value_or $by_group $group 0.0] \
                    [value_or $counts $group 0]]
            }
            foreach entry [concat {{"clock tree"}} $units] {
                set unit [lindex $entry 0]
                puts $breakdown [list $level $load $scope unit $unit [value_or $by_unit $unit 0.0] 0]
            }
            flush $breakdown
        }
    }
}
close $result
if {[llength $breakdown_loads] > 0} {
    close $breakdown
    puts "power: breakdown written to $::env(BREAKDOWN)"
}
puts "power: results written to $::env(REPORT)"
puts "POWER LEVEL PASS"
