# Clock gating check

set least_share 92.0

read_db $::env(DATABASE)
set block [ord::get_db_block]
puts "clock gating of [$block getName]"

# Follow a clock pin back through buffers and inverters to the gate or
# port that drives it.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[$net getBTermCount] > 0} {
            return port
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return gate
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            return [$master getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return none
}

# sort the flops by what drives their clock
set gated 0
set ungated {}
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq "gate"} {
        incr gated
        continue
    }
    if {$source ne "port"} {
        lappend other "[$inst getName] ($source)"
    }

    # Name the register by its module path and its base name.
    set name [regsub {\$.*$} [$inst getName] {}]
    set name [regsub {(\\?\[\d+\\?\])+$} $name {}]
    set name [string map {"\\\[" "\[" "\\\]" "\]"} $name]
    set module [expr {[string first . $name] >= 0 ? [regsub {\.[^.]*$} $name {}] : "(top)"}]
    dict lappend ungated $module [regsub {^.*\.} $name {}]
}

# report the share, and the ungated registers by module
set plain 0
dict for {module names} $ungated {
    incr plain [llength $names]
}
set total [expr {$gated + $plain}]
set share [expr {$total ? 100.0 * $gated / $total : 0.0}]
set report [open $::env(REPORT) w]
set line [format "%d of %d flops behind clock gates, %.1f%%, at least %.0f%%" $gated $total $share $least_share]
puts $line
puts $report $line
puts $report ""
puts $report [format "%-50s %6s  %s" module flops registers]
foreach module [lsort [dict keys $ungated]] {
    set names [dict get $ungated $module]
    set registers {}
    foreach register [lsort -unique $names] {
        lappend registers "$register ([llength [lsearch -all -exact $names $register]])"
    }
    puts $report [format "%-50s %6d  %s" $module [llength $names] [join $registers {, }]]
}
foreach flop $other {
    puts $report "clocked through a cell that is no buffer or gate: $flop"
}
close $report
puts "ungated flops by module in $::env(REPORT)"
if {[llength $other]} {
    puts "[llength $other] flops clocked through other cells"
}
exit [expr {$total == 0 || $share < $least_share || [llength $other] > 0}]
