# Placed block check

set failures 0
set report [open $::env(REPORT) w]
proc verdict {report name passed text} {
    upvar failures failures
    set line [format "%-12s %s  %s" $name [expr {$passed ? "pass" : "FAIL"}] $text]
    puts $line
    puts $report $line
    if {!$passed} {
        incr failures
    }
}

# read the placed block
set libraries $::env(LIBERTY)
foreach library $libraries {
    read_liberty $library
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
puts "checking [$block getName] in $::env(DATABASE)"

# Note each pattern of an object query that matches nothing. Such a
# constraint is otherwise dropped with a warning, and its paths go
# unconstrained or keep a default.
namespace eval query {
    variable mode ""
    variable unmatched {}
}
proc query::check {command arguments} {
    variable mode
    variable unmatched
    set options {}
    set patterns {}
    while {[llength $arguments]} {
        set arguments [lassign $arguments word]
        switch -glob -- $word {
            -filter - -of_objects - -hsc {
                set arguments [lassign $arguments value]
                lappend options $word $value
            }
            -* {
                lappend options $word
            }
            default {
                lappend patterns {*}$word
            }
        }
    }
    if {![llength $patterns]} {
        set patterns [list {}]
    }
    foreach pattern $patterns {
        if {![llength [::unchecked_$command -quiet {*}$options {*}$pattern]]} {
            dict lappend unmatched $mode [join [list $command {*}$options $pattern]]
        }
    }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$command ::unchecked_$command
    proc ::$command {args} [format {
        query::check %1$s $args
        return [::unchecked_%1$s {*}$args]
    } $command]
}

# read each mode's constraints as sign-off does
set modes {}
foreach entry $::env(MODES) {
    lassign [split $entry =] mode sdc
    set ::env(SIGNOFF_MODE) $mode
    set query::mode $mode
    if {[catch {read_sdc -mode $mode $sdc} message]} {
        verdict $report sdc 0 "$mode: $sdc can't be read: $message"
        continue
    }
    define_scene ${mode}_slow -mode $mode -liberty $libraries
    lappend modes $mode
}

# constraints that match nothing
verdict $report sdc [expr {[llength $modes] > 0}] "[llength $modes] modes read: $modes"
foreach mode $modes {
    set missing [expr {[dict exists $query::unmatched $mode] ? [dict get $query::unmatched $mode] : {}}]
    verdict $report sdc [expr {[llength $missing] == 0}] \
        "$mode: [llength $missing] object queries match nothing [lrange $missing 0 4]"
}

# Unconstrained endpoints, unclocked registers, ports without a delay and
# loops, mode by mode.
foreach mode $modes {
    set_mode $mode

    # Time the mode before its check. The first timing update of a session
    # prints its own warnings, such as the note on a hardened block's pins
    # that the top ties off, and they belong in the log, not among the gaps
    # that check_setup lists.
    report_worst_slack -max
    set listing [file rootname $::env(REPORT)]_setup_$mode.txt
    check_setup -verbose > $listing
    set stream [open $listing]
    set gaps [lsearch -all -inline -not -glob [split [read $stream] \n] " *"]
    close $stream
    set gaps [lsearch -all -inline -not -exact $gaps {}]
    verdict $report constrained [expr {[llength $gaps] == 0}] \
        "$mode: [llength $gaps] kinds of gap in the constraints [lrange $gaps 0 2]"
}

# Macros must be fixed inside the core, on the grid of the rows' sites, in
# an orientation that their master allows, and clear of each other's halos.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach macro $macros {
    set name [$macro getName]
    set master [$macro getMaster]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
        lappend illegal "$name is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name leaves the core"
    }
    lassign [$macro getOrigin] x y
    if {($x - [$core xMin]) % [$site getWidth] || ($y - [$core yMin]) % [$site getHeight]} {
        lappend illegal "$name off the site grid at [expr {$x / $micron}] [expr {$y / $micron}]"
    }
    set orientation [$macro getOrient]
    set allowed [expr {$orientation eq "R0"
        || ($orientation eq "MX" && [$master getSymmetryX])
        || ($orientation eq "MY" && [$master getSymmetryY])
        || ($orientation eq "R180" && [$master getSymmetryX] && [$master getSymmetryY])
        || ([string match *90 $orientation] && [$master getSymmetryR90])}]
    if {!$allowed} {
        lappend illegal "$name in $orientation"
    }
    set halo [$macro getHalo]
    set left [$box xMin]
    set bottom [$box yMin]
    set right [$box xMax]
    set top [$box yMax]
    if {$halo ne "NULL"} {
        set left [expr {$left - [$halo xMin]}]
        set bottom [expr {$bottom - [$halo yMin]}]
        set right [expr {$right + [$halo xMax]}]
        set top [expr {$top + [$halo yMax]}]
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$other_box xMin] < $right && [$other_box xMax] > $left
                && [$other_box yMin] < $top && [$other_box yMax] > $bottom} {
            lappend illegal "[$other getName] within the halo of $name"
        }
    }
}
verdict $report macros [expr {[llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 4]"

# standard cells legal, and none on a macro
set listing [file rootname $::env(REPORT)]_placement.txt
set placement_failed [catch {check_placement -verbose -report_file_name $listing} message]
verdict $report placement [expr {!$placement_failed}] [expr {$placement_failed ? "illegal placement, see $listing" : "legal"}]

# Every supply pin must sit on a supply net of its kind, every supply net
# must have a port, and each net's shapes and cells must be joined.
set supplies {}
set unported {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    lappend supplies $net
    if {[$net getBTermCount] == 0} {
        lappend unported [$net getName]
    }
}
verdict $report supplies [expr {[llength $supplies] > 0 && [llength $unported] == 0}] \
    "[llength $supplies] supply nets, [llength $unported] without a port [lrange $unported 0 4]"

set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict $report supplies [expr {[llength $loose] == 0}] "[llength $loose] supply pins unconnected [lrange $loose 0 4]"

foreach net $supplies {
    set listing [file rootname $::env(REPORT)]_grid_[$net getName].txt
    file delete $listing
    set grid_failed [catch {check_power_grid -net [$net getName] -error_file $listing} message]
    verdict $report supplies [expr {!$grid_failed}] \
        "[$net getName]: [expr {$grid_failed ? "shapes or cells not joined, see $listing" : "every shape and cell joined"}]"
}

close $report
puts "placed check: $failures failed"
exit [expr {$failures > 0}]
