# Precoder against a floating-point regularized inverse

source [file join [file dirname [file normalize [info script]]] reference.tcl]
ref::options $argv DIVIDEND=45

set bound [expr {2.0 ** -8}]
set sigma2 0x100000
set all_pass 1
puts [format "bound: relative error %.2e, sigma2 %.4f" $bound [expr {$sigma2 / 2.0 ** 23}]]

epc::seed 0xC0FFEE
set worst 0.0
foreach layers {16 16 1 2 7 8 15} {
    set n [epc::width $layers]

    # run one subband through a random chain of four nodes
    set nodes {}
    foreach role {head middle middle tail} {
        lassign [ref::random_channel] hre him
        lappend nodes [dict create role $role layers $layers sigma2 $sigma2 hre $hre him $him]
    }
    set results [epc::chain_subband $nodes 0]

    # form (G + sigma2 I)^-1 of the whole chain
    set gram {}
    foreach node $nodes {
        set h [ref::channel $n $layers [dict get $node hre] [dict get $node him]]
        set own [ref::multiply [ref::adjoint $h] $h]
        set gram [expr {$gram eq {} ? $own : [ref::add $gram $own]}]
    }
    set inverse [ref::inverse [ref::add_diagonal $gram [expr {$sigma2 / 2.0 ** 23}]]]

    # compare every node's rows
    set error 0.0
    set total 0.0
    set entries 0
    foreach node $nodes result $results {
        set h [ref::channel $n $layers [dict get $node hre] [dict get $node him]]
        set expected [ref::multiply $h $inverse]
        set found [ref::from_beats $n [dict get $result prec]]
        set error [expr {hypot($error, [ref::norm [ref::subtract $found $expected]])}]
        set total [expr {hypot($total, [ref::norm $expected])}]
        incr entries [expr {16 * $layers}]
    }
    set relative [expr {$error / $total}]
    set worst [expr {max($worst, $relative)}]

    # rounding to Q1.15 alone, as a floor
    set floor [expr {2.0 ** -15 / sqrt(6.0) / ($total / sqrt($entries))}]
    puts [format "L = %2d: relative error %.2e, output rounding alone %.2e" $layers $relative $floor]
}

set all_pass [expr {[ref::result "regularized inverse" [expr {$worst < $bound}]] && $all_pass}]
exit [expr {!$all_pass}]
