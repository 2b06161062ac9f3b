# Model checks

set here [file dirname [file normalize [info script]]]
set checks {rotation sweeps precoder regularized cases}
if {[llength $argv] > 0} {
    set checks $argv
}

# Run one check; return its exit code and its count of FAIL lines
proc run_check {script args} {
    set pipe [open |[list [info nameofexecutable] $script {*}$args 2>@1]]
    set failures 0
    while {[gets $pipe line] >= 0} {
        puts "  $line"
        flush stdout
        if {[string match "FAIL *" $line]} {
            incr failures
        }
    }
    set code 0
    if {[catch {close $pipe} message options]} {
        set code 1
        set status [lindex [dict get $options -errorcode] 0]
        if {$status ne "CHILDSTATUS"} {
            puts "  $message"
            set code 2
        }
    }
    list $code $failures
}

set passed 0
set failed 0
foreach check $checks {
    set script [file join $here check_$check.tcl]

    # expect a pass as written
    puts "check_$check"
    lassign [run_check $script] code failures
    if {$code == 0 && $failures == 0} {
        puts "PASS check_$check"
        incr passed
    } else {
        puts "FAIL check_$check"
        incr failed
    }

    # expect a failure with the perturbed constant
    puts "check_$check -perturb default"
    lassign [run_check $script -perturb default] code failures
    if {$code == 1 && $failures > 0} {
        puts "PASS check_$check fails when perturbed"
        incr passed
    } else {
        puts "FAIL check_$check does not fail when perturbed"
        incr failed
    }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
