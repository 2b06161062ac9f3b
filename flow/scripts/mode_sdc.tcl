# Constraints of one mode, resolved for hand-off

# Commands that a written file may hold. Anything else, a source or a
# procedure above all, fails the file.
set sdc_commands {
    create_clock create_generated_clock current_design set_case_analysis set_clock_groups
    set_clock_latency set_clock_transition set_clock_uncertainty set_disable_timing set_driving_cell
    set_false_path set_input_delay set_input_transition set_load set_max_delay set_min_delay
    set_multicycle_path set_output_delay set_propagated_clock set_timing_derate set_units
    set_max_transition set_max_capacitance set_max_fanout
}

foreach library $::env(LIBERTY) {
    read_liberty $library
}

# Write the mode's constraints from the routed level, as sign-off reads
# them: with the tree built, the port delays refer to the register whose
# clock arrival lies nearest the mean, by pin, at every corner.
if {$::env(STEP) eq "write"} {
    read_db $::env(DATABASE)
    read_spef $::env(SPEF)
    set ::env(SIGNOFF_MODE) $::env(MODE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    write_sdc -digits 6 $::env(OUTPUT)
    puts "$::env(MODE) constraints written to $::env(OUTPUT)"
    puts [format "slack of the mode's own constraints: setup %.3f ps, hold %.3f ps" \
        [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

    # keep the slacks for the check in a fresh session
    set stream [open $::env(WORK)/[file tail $::env(OUTPUT)].slack w]
    puts $stream [list $setup $hold]
    close $stream
    exit
}

# Check the written file in a fresh session: it holds SDC commands only,
# reads alone on the level's netlist, and gives the same slack as the
# constraints that it was written from.
set failures 0
set stream [open $::env(OUTPUT)]
set text [read $stream]
close $stream
set lines 0
foreach line [split [string map [list "\\\n" " "] $text] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    incr lines
    set command [lindex [split $line] 0]
    if {$command ni $sdc_commands} {
        puts "FAIL: $::env(OUTPUT) runs '$command', which is no SDC command"
        incr failures
    }
}
puts "$::env(OUTPUT): $lines commands"

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
if {[catch {read_sdc $::env(OUTPUT)} message]} {
    puts "FAIL: $::env(OUTPUT) does not read alone: $message"
    exit 1
}
set_propagated_clock [all_clocks]
set stream [open $::env(WORK)/[file tail $::env(OUTPUT)].slack]
lassign [read $stream] setup hold
close $stream
foreach {side kind original} [list max setup $setup min hold $hold] {
    set alone [sta::worst_slack_cmd $side]
    set difference [expr {abs($alone - $original) * 1e12}]
    puts [format "%s slack %.3f ps from the written file alone, %.3f ps from the mode's own, %.3f ps apart" $kind \
        [expr {$alone * 1e12}] [expr {$original * 1e12}] $difference]
    if {$difference > 0.01} {
        puts "FAIL: $kind slack moved by [format %.3f $difference] ps"
        incr failures
    }
}
if {$failures} {
    puts "constraints $::env(OUTPUT): FAIL"
    exit 1
}
puts "constraints $::env(OUTPUT): PASS"
