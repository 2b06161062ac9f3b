# Precoder of a correlated layer pair

source [file join [file dirname [file normalize [info script]]] reference.tcl]
ref::options $argv SWEEPS=0

set bound [expr {2.0 ** -8}]
set sir_bound 45.0
set sigma2 [expr {round(0.01 * 2 ** 23)}]
set all_pass 1

# build rows whose Gram matrix is [[2, 1], [1, 2]]: layer 0 constant, layer
# 1 half of layer 0 plus an alternating part
set hre [lrepeat 256 0]
set him [lrepeat 256 0]
for {set a 0} {$a < 16} {incr a} {
    lset hre [expr {$a * 16}] [expr {round(sqrt(0.125) * 32768)}]
    set sign [expr {$a % 2 ? -1 : 1}]
    lset hre [expr {$a * 16 + 1}] [expr {round((sqrt(0.125) / 2 + $sign * sqrt(1.5 / 16)) * 32768)}]
}
set node [dict create role single layers 2 sigma2 $sigma2 hre $hre him $him]
set h [ref::channel 2 2 $hre $him]
set gram [ref::multiply [ref::adjoint $h] $h]
puts [format "Gram matrix \[\[%.5f, %.5f\], \[%.5f, %.5f\]\], sigma2 %.5f" \
    [lindex $gram 0 0 0] [lindex $gram 0 1 0] [lindex $gram 1 0 0] [lindex $gram 1 1 0] [expr {$sigma2 / 2.0 ** 23}]]

# Signal to interference of layer 0 in dB from the effective channel H^H P
proc layer_sir {h p} {
    set effective [ref::multiply [ref::adjoint $h] $p]
    lassign [lindex $effective 0 0] sr si
    lassign [lindex $effective 0 1] ir ii
    expr {10.0 * log10(($sr * $sr + $si * $si) / ($ir * $ir + $ii * $ii))}
}

# run the model and the floating-point inverse
set result [lindex [epc::chain_subband [list $node] 0] 0]
set found [ref::from_beats 2 [dict get $result prec]]
set expected [ref::multiply $h [ref::inverse [ref::add_diagonal $gram [expr {$sigma2 / 2.0 ** 23}]]]]
set relative [expr {[ref::norm [ref::subtract $found $expected]] / [ref::norm $expected]}]
set sir [layer_sir $h $found]
puts [format "model: relative error %.2e against the regularized inverse, layer 0 SIR %.1f dB" $relative $sir]

# form the eigenmode product H V D from the model's own V and D
lassign [epc::gram_own 2 $hre $him] gre gim
set tail [epc::decompose 2 $sigma2 $gre $gim]
set v [ref::from_fixed 2 [dict get $tail vre] [dict get $tail vim] 15]
set d {}
foreach value [dict get $tail d] {
    lappend d [expr {$value / 2.0 ** 20}]
}
set modes {}
foreach row [ref::multiply $h $v] {
    set scaled {}
    foreach x $row weight $d {
        lappend scaled [list [expr {[lindex $x 0] * $weight}] [expr {[lindex $x 1] * $weight}]]
    }
    lappend modes $scaled
}
set mode_difference [expr {[ref::norm [ref::subtract $modes $expected]] / [ref::norm $expected]}]
puts [format "eigenmode product H V D: relative difference %.2e, layer 0 SIR %.1f dB" $mode_difference [layer_sir $h $modes]]

set pass [expr {$relative < $bound && $sir > $sir_bound && $mode_difference > 0.1}]
set all_pass [expr {[ref::result "regularized inverse of a correlated pair" $pass] && $all_pass}]
exit [expr {!$all_pass}]
