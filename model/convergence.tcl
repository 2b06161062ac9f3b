# Off-diagonal residue after the sweeps

source [file join [file dirname [info script]] epc_model.tcl]

set subbands [expr {$argc > 0 ? [lindex $argv 0] : 4}]
set layers 16
set n [::epc::width $layers]
::epc::seed 0x00C4A140

# Take the largest off-diagonal magnitude over the Frobenius norm
proc residue {n are aim} {
    set total 0.0
    set largest 0.0
    for {set col 0} {$col < $n} {incr col} {
        for {set row 0} {$row < $n} {incr row} {
            set index [expr {$col * $n + $row}]
            set square [expr {double([lindex $are $index])**2 + double([lindex $aim $index])**2}]
            set total [expr {$total + $square}]
            if {$row != $col && $square > $largest} {
                set largest $square
            }
        }
    }
    expr {$total > 0 ? sqrt($largest / $total) : 0.0}
}

# Draw own rows within each range and decompose them
foreach range {8 16 64 32767} {
    set worst 0.0
    set sum 0.0
    for {set subband 0} {$subband < $subbands} {incr subband} {
        set hre {}
        set him {}
        for {set index 0} {$index < 256} {incr index} {
            lappend hre [expr {[::epc::random32] % (2 * $range + 1) - $range}]
            lappend him [expr {[::epc::random32] % (2 * $range + 1) - $range}]
        }
        lassign [::epc::gram_own $layers $hre $him] gre gim
        set result [::epc::decompose $layers 0x00100000 $gre $gim]
        set value [residue $n [dict get $result are] [dict get $result aim]]
        set sum [expr {$sum + $value}]
        if {$value > $worst} {
            set worst $value
        }
        puts [format "range +-%d subband %d: %.3g" $range $subband $value]
        flush stdout
    }
    puts [format "RESULT range +-%d: worst %.3g, mean %.3g over %d subbands" $range $worst [expr {$sum / $subbands}] $subbands]
}
