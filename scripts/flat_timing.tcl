# Flat timing of the top and its tiles

set corner $::env(CORNER)
set mode $::env(MODE)
set check "flat timing $corner $mode"
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]
source [file join [file dirname [info script]] read_flat.tcl]

# Find unconstrained endpoints. With propagated clocks the timer also
# lists input ports that drive nothing, which end no path, so leave those
# out.
set unconstrained_file [file rootname $::env(REPORT)]_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set stream [open $unconstrained_file]
set text [read $stream]
close $stream
set unconstrained {}
set undriven 0
set listed 0
set names {}
if {[regexp -indices {There (?:are|is) (\d+) unconstrained endpoints?[^\n]*} $text header count]} {
    set listed [string range $text {*}$count]
    set names [split [string range $text [lindex $header 1]+1 end] \n]
}
foreach name $names {
    set name [string trim $name]
    if {$name eq {}} {
        continue
    }
    set port [get_ports -quiet $name]
    if {$port ne {} && [get_property $port direction] eq "input" && [llength [get_fanout -from $port -pin_levels 1]] < 2} {
        incr undriven
        continue
    }
    lappend unconstrained $name
}
line "[llength $unconstrained] unconstrained endpoints, and $undriven input ports that drive nothing"
foreach name [lrange $unconstrained 0 19] {
    line "  $name"
}
if {[llength $unconstrained] > 0} {
    fail "[llength $unconstrained] unconstrained endpoints, listed in $unconstrained_file"
}
if {[llength $unconstrained] + $undriven != $listed} {
    fail "$listed unconstrained endpoints counted, but [expr {[llength $unconstrained] + $undriven}] read from $unconstrained_file"
}

# Print a table of path ends, slack first.
proc path_table {ends} {
    line [format "  %10s  %-60s %s" "slack ps" startpoint endpoint]
    foreach end $ends {
        line [format "  %10.1f  %-60s %s" [expr {[$end slack] * 1e12}] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

# Keep the worst path ends over all path groups.
proc worst_ends {ends} {
    set ranked [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]]
    lmap item [lrange $ranked 0 [expr {$::path_count - 1}]] { lindex $item 1 }
}

# report slack of the design and of the paths across tile edges
set boundary [get_pins -of_objects $tiles]
foreach {side kind} {max setup min hold} {
    puts "timing $kind"
    set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    line ""
    line [format "%s: WNS %.1f ps, TNS %.1f ps" $kind $worst $total]
    if {$worst < 0} {
        fail [format "%s slack %.1f ps" $kind $worst]
    }
    line "worst $kind paths"
    path_table [worst_ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $path_count \
        -endpoint_path_count 1]]
    set crossing [worst_ends [find_timing_paths -path_delay $side -through $boundary -sort_by_slack \
        -group_path_count $path_count -endpoint_path_count 1]]
    if {[llength $crossing]} {
        line [format "worst $kind paths across tile edges, WNS %.1f ps" [expr {[[lindex $crossing 0] slack] * 1e12}]]
    } else {
        line "no $kind path crosses a tile edge"
    }
    path_table $crossing
}

# append the worst paths in full
line ""
close $report
foreach side {max min} {
    report_checks -path_delay $side -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
    report_checks -path_delay $side -through $boundary -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
}
set report [open $::env(REPORT) a]
finish
