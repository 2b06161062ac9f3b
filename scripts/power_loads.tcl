# Power at three loads, and the idle and partial-load ratios

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "power: FAIL $message"
}

proc value_or {values key default} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return $default
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

foreach name {RESULTS RUNS LOG_DIR STAGE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power: variable $name is not set"
        puts "POWER FAIL"
        exit 1
    }
}

# Limits of the specification, and the share of nets that must carry
# simulated activity
set idle_limit [expr {[info exists ::env(IDLE_LIMIT)] ? $::env(IDLE_LIMIT) : 0.15}]
set partial_limit [expr {[info exists ::env(PARTIAL_LIMIT)] ? $::env(PARTIAL_LIMIT) : 0.30}]
set annotated_limit [expr {[info exists ::env(ANNOTATED_LIMIT)] ? $::env(ANNOTATED_LIMIT) : 0.99}]
set loads {idle partial full}
set load_run {idle idle partial partial full workload}
set levels {epc_tile 16 epc_top 1}

# Check each activity run against its window run up to the window's end.
# Activity must cover its window to within one clock period.
set period_ps 1018
set window {}
set parasitics_of {}
foreach run $::env(RUNS) {
    set window_log $::env(LOG_DIR)/window/$run.log
    set gate_log $::env(LOG_DIR)/gate/$run.log
    if {![file readable $window_log] || ![file readable $gate_log]} {
        fail "$run: log of the window run or of the activity run is missing"
        continue
    }
    set reference [read_file $window_log]
    set gate [read_file $gate_log]
    if {[regexp -line {^BENCH FAIL.*$} $reference message] || ![regexp -line {^BENCH PASS$} $reference]} {
        fail "$run: the window run did not pass ([expr {[info exists message] ? $message : "no BENCH PASS"}])"
        unset -nocomplain message
    }
    if {![regexp -line "^POWER window $run cycles (\[0-9\]+) (\[0-9\]+) ps (\[0-9\]+) (\[0-9\]+)\$" $reference \
            -> first last from to]} {
        fail "$run: no window in $window_log"
        continue
    }
    dict set window $run [expr {$to - $from}]
    if {[regexp -line {^(FAIL|BENCH FAIL).*$} $gate message]} {
        fail "$run: the gate-level run failed: $message"
    }
    if {![regexp -line "^POWER mark cycle $first ps $from\$" $gate]} {
        fail "$run: the gate-level run did not reach cycle $first at $from ps"
    }

    # The bench's notes carry the cycle of every event that it reports.
    set notes {}
    foreach text [list $reference $gate] {
        set kept {}
        foreach line [split $text \n] {
            if {[regexp {^\[([0-9]+)\] } $line -> cycle] && $cycle < $last} {
                lappend kept $line
            }
        }
        lappend notes $kept
    }
    if {[lindex $notes 0] ne [lindex $notes 1]} {
        fail "$run: the bench's notes before cycle $last differ between the window run and the activity run"
    } else {
        puts "power: $run activity run follows the window run to cycle $last ([llength [lindex $notes 0]] notes), window\
            [expr {$last - $first}] cycles"
    }
}

# Gather the results of both levels
set rows {}
foreach path $::env(RESULTS) {
    if {![file readable $path]} {
        fail "results $path are missing"
        continue
    }
    foreach line [split [read_file $path] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[catch {llength $line} count] || $count != 15} {
            fail "unparsed line in $path: $line"
            continue
        }
        lassign $line level load scope internal switching leakage total macro matched nets missing unannotated \
            unknown duration parasitics
        foreach value [list $internal $switching $leakage $total $macro $matched $nets $missing $unannotated $unknown \
                $duration] {
            if {![string is double -strict $value]} {
                fail "unparsed number '$value' in $path"
            }
        }
        lappend rows $line
    }
}

# Sum the standard cells of each level and load
foreach load $loads {
    foreach {level copies} $levels {
        set found 0
        set cells 0.0
        set macro_sum 0.0
        set least_share 1.0
        set unannotated_sum 0
        set missing_sum 0
        set unknown_sum 0
        foreach row $rows {
            lassign $row row_level row_load scope internal switching leakage total macro matched nets missing unannotated \
                unknown duration parasitics
            if {$row_level ne $level || $row_load ne $load} {
                continue
            }
            incr found
            set cells [expr {$cells + $total - $macro}]
            set macro_sum [expr {$macro_sum + $macro}]
            set share [expr {$nets > 0 ? double($matched) / $nets : 0.0}]
            set least_share [expr {min($least_share, $share)}]
            incr unannotated_sum $unannotated
            incr missing_sum $missing
            incr unknown_sum $unknown
            set run [dict get $load_run $load]
            if {[dict exists $window $run] && abs($duration - [dict get $window $run]) > $period_ps} {
                fail "$load $scope: activity over $duration ps, window [dict get $window $run] ps"
            }
            if {$share < $annotated_limit} {
                fail [format "%s %s: %d of %d nets annotated (%.1f%%), below %.0f%%" $load $scope $matched $nets \
                    [expr {100.0 * $share}] [expr {100.0 * $annotated_limit}]]
            }
            dict set parasitics_of $level $parasitics
        }
        if {$found != $copies} {
            fail "$level $load: $found results, expected $copies"
        }
        dict set power $load $level $cells
        dict set macros $load $level $macro_sum
        dict set coverage $load $level [list $least_share $unannotated_sum $missing_sum $unknown_sum]
    }
    dict set power $load total [expr {[dict get $power $load epc_tile] + [dict get $power $load epc_top]}]
}

# Breakdown of each level by group and by unit. The rows of each kind
# must add up to the level's standard-cell power within a tolerance.
set breakdown_tolerance [expr {[info exists ::env(BREAKDOWN_TOLERANCE)] ? $::env(BREAKDOWN_TOLERANCE) : 0.005}]
set breakdown_rows [dict create]
set breakdown_cells [dict create]
set breakdown_error [dict create]
set breakdown_names [dict create]
set breakdown_scopes [dict create]
set breakdown_loads {}
if {[info exists ::env(BREAKDOWNS)]} {
    foreach path $::env(BREAKDOWNS) {
        if {![file readable $path]} {
            fail "breakdown $path is missing"
            continue
        }
        foreach line [split [read_file $path] \n] {
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            if {[catch {llength $line} count] || $count != 7} {
                fail "unparsed line in $path: $line"
                continue
            }
            lassign $line level load scope kind name value cells
            if {![string is double -strict $value] || ![string is integer -strict $cells] \
                    || $kind ni {group unit} || ![dict exists $levels $level] || $load ni $loads} {
                fail "unparsed line in $path: $line"
                continue
            }
            if {$load ni $breakdown_loads} {
                lappend breakdown_loads $load
            }
            set key [list $level $load $kind $name]
            dict set breakdown_rows $key [expr {[value_or $breakdown_rows $key 0.0] + $value}]
            dict set breakdown_cells $key [expr {[value_or $breakdown_cells $key 0] + $cells}]
            dict set breakdown_names $level $kind $name 1
            dict incr breakdown_scopes [list $level $load $kind $name]
        }
    }
    if {[llength $breakdown_loads] == 0} {
        fail "no breakdown rows in $::env(BREAKDOWNS)"
    }
}
set breakdown_loads [lsort -command {apply {{a b} {expr {[lsearch $::loads $a] - [lsearch $::loads $b]}}}} $breakdown_loads]
foreach load $breakdown_loads {
    foreach {level copies} $levels {
        set total [dict get $power $load $level]
        foreach kind {group unit} {
            if {![dict exists $breakdown_names $level $kind]} {
                fail "$level $load: no ${kind}s in the breakdown"
                continue
            }
            set sum 0.0
            foreach name [dict keys [dict get $breakdown_names $level $kind]] {
                set key [list $level $load $kind $name]
                set scopes [value_or $breakdown_scopes $key 0]
                if {$scopes != $copies} {
                    fail "$level $load: $kind '$name' has $scopes scopes, expected $copies"
                }
                set sum [expr {$sum + [value_or $breakdown_rows $key 0.0]}]
            }
            set error [expr {$total > 0 ? abs($sum - $total) / $total : 1.0}]
            dict set breakdown_error $load $level $kind $error
            if {$error > $breakdown_tolerance} {
                fail [format "%s %s: the %s rows add up to %.4f mW, the level's total is %.4f mW (%.2f%%, tolerance %.1f%%)" \
                    $level $load $kind [expr {1e3 * $sum}] [expr {1e3 * $total}] [expr {100 * $error}] \
                    [expr {100 * $breakdown_tolerance}]]
            } else {
                puts [format "power: %s %s %s rows add up to the total within %.3f%%" $level $load $kind [expr {100 * $error}]]
            }
        }
    }
}

# Ratios against full load
set full [dict get $power full total]
if {$full <= 0} {
    fail "no full-load power"
    set full 1e-30
}
set idle_ratio [expr {[dict get $power idle total] / $full}]
set partial_ratio [expr {[dict get $power partial total] / $full}]
set idle_result [expr {$idle_ratio <= $idle_limit ? "PASS" : "FAIL"}]
set partial_result [expr {$partial_ratio <= $partial_limit ? "PASS" : "FAIL"}]
if {$idle_result eq "FAIL"} {
    fail [format "idle at %.2f%% of full load, limit %.0f%%" [expr {100 * $idle_ratio}] [expr {100 * $idle_limit}]]
}
if {$partial_result eq "FAIL"} {
    fail [format "partial load at %.2f%% of full load, limit %.0f%%" [expr {100 * $partial_ratio}] \
        [expr {100 * $partial_limit}]]
}

# Write the table
set estimate [expr {$::env(STAGE) eq "final" ? "" : " (estimate)"}]
set report [open $::env(REPORT) w]
foreach channel [list stdout $report] {
    puts $channel "Standard-cell power, TT 0.7 V 25 C, $::env(STAGE) netlists$estimate"
    foreach level {epc_tile epc_top} {
        if {[dict exists $parasitics_of $level]} {
            puts $channel "parasitics of $level: [dict get $parasitics_of $level]"
        }
    }
    puts $channel [format "%-8s %12s %12s %12s %14s %22s" load "tiles (mW)" "top (mW)" "total (mW)" "SRAMs (mW)" \
        "least nets annotated"]
    foreach load $loads {
        set least [expr {min([lindex [dict get $coverage $load epc_tile] 0], [lindex [dict get $coverage $load epc_top] 0])}]
        puts $channel [format "%-8s %12.3f %12.3f %12.3f %14.3f %21.2f%%" $load \
            [expr {1e3 * [dict get $power $load epc_tile]}] [expr {1e3 * [dict get $power $load epc_top]}] \
            [expr {1e3 * [dict get $power $load total]}] [expr {1e3 * [dict get $macros $load epc_top]}] \
            [expr {100.0 * $least}]]
    }
    foreach load $loads {
        foreach level {epc_tile epc_top} {
            lassign [dict get $coverage $load $level] least unannotated missing unknown
            puts $channel "unannotated $load $level: $unannotated cell pins without activity of their own, $missing nets\
                of the activity file not found, $unknown nets unknown for part of the window"
        }
    }
    foreach {level copies} $levels {
        foreach kind {group unit} {
            if {![dict exists $breakdown_names $level $kind] || [llength $breakdown_loads] == 0} {
                continue
            }
            set header [format "%-30s" "$level by $kind"]
            foreach load $breakdown_loads {
                append header [format " %11s" "$load (mW)"]
            }
            if {$copies > 1} {
                foreach load $breakdown_loads {
                    append header [format " %13s" "$load, 1 of $copies"]
                }
            }
            append header [format " %8s" "share"]
            if {$kind eq "group"} {
                append header [format " %10s" "cells"]
            }
            puts $channel $header
            set full_total [dict get $power [lindex $breakdown_loads end] $level]
            foreach name [dict keys [dict get $breakdown_names $level $kind]] {
                set line [format "  %-28s" $name]
                foreach load $breakdown_loads {
                    append line [format " %11.3f" [expr {1e3 * [value_or $breakdown_rows [list $level $load $kind $name] 0.0]}]]
                }
                if {$copies > 1} {
                    foreach load $breakdown_loads {
                        append line [format " %13.4f" [expr {1e3 * [value_or $breakdown_rows [list $level $load $kind $name] 0.0] \
                            / $copies}]]
                    }
                }
                set last [value_or $breakdown_rows [list $level [lindex $breakdown_loads end] $kind $name] 0.0]
                append line [format " %7.1f%%" [expr {$full_total > 0 ? 100.0 * $last / $full_total : 0.0}]]
                if {$kind eq "group"} {
                    set key [list $level [lindex $breakdown_loads end] $kind $name]
                    append line [format " %10d" [expr {[value_or $breakdown_cells $key 0] / $copies}]]
                }
                puts $channel $line
            }
            set line [format "  %-28s" "level total"]
            foreach load $breakdown_loads {
                append line [format " %11.3f" [expr {1e3 * [dict get $power $load $level]}]]
            }
            if {$copies > 1} {
                foreach load $breakdown_loads {
                    append line [format " %13.4f" [expr {1e3 * [dict get $power $load $level] / $copies}]]
                }
            }
            puts $channel $line
            foreach load $breakdown_loads {
                puts $channel [format "  rows against the total at %s: %.3f%% apart, tolerance %.1f%%" $load \
                    [expr {100 * [value_or [value_or [value_or $breakdown_error $load {}] $level {}] $kind 1.0]}] \
                    [expr {100 * $breakdown_tolerance}]]
            }
        }
    }
    puts $channel [format "idle/full     %6.2f%%  limit %.0f%%  %s" [expr {100 * $idle_ratio}] [expr {100 * $idle_limit}] \
        $idle_result]
    puts $channel [format "partial/full  %6.2f%%  limit %.0f%%  %s" [expr {100 * $partial_ratio}] \
        [expr {100 * $partial_limit}] $partial_result]
}
close $report

if {[llength $failures] > 0} {
    puts "POWER FAIL: [llength $failures] failed checks, first: [lindex $failures 0]"
    exit 1
}
puts "POWER PASS$estimate"
