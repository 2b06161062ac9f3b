# Single rotations of 2x2 matrices

source [file join [file dirname [file normalize [info script]]] reference.tcl]
ref::options $argv KINV=160789

set one [expr {1 << 23}]
set bound [expr {2.0 ** -12}]
set all_pass 1

# Rotate A = [[a, b], [conj(b), e]] once; return the coefficients and the
# rotated matrix in column-major lists
proc rotate_pair {a bre bim e} {
    set gre [list $a $bre $bre $e]
    set gim [list 0 [expr {-$bim}] $bim 0]
    set vre {32767 0 0 32767}
    set vim {0 0 0 0}
    set rotations [epc::step_rotations 2 {{0 1}} $gre $gim]
    epc::apply_step 2 $rotations gre gim vre vim
    list [epc::rotation $bre $bim $a $e] $gre $gim
}

# Largest off-diagonal magnitude after the rotation, relative to the half
# spread of the eigenvalues R = sqrt(|b|^2 + d^2 / 4)
proc residual {a bre bim e gre gim} {
    set spread [expr {sqrt(double($bre) ** 2 + double($bim) ** 2 + (double($e) - $a) ** 2 / 4.0)}]
    set off [expr {max(hypot([lindex $gre 2], [lindex $gim 2]), hypot([lindex $gre 1], [lindex $gim 1]))}]
    expr {$off / $spread}
}

puts "rotation bound: off-diagonal below 2^-12 R"

# check a pivot that fills 20 bits before scaling
set a $one
set e [expr {$one / 2}]
if {[catch {rotate_pair $a 400000 300000 $e} outcome]} {
    puts "pivot (400000, 300000): $outcome"
    set all_pass [ref::result "pivot (400000, 300000)" 0]
} else {
    lassign $outcome coefficients gre gim
    set ratio [residual $a 400000 300000 $e $gre $gim]
    set k1 [dict get $coefficients k1]
    set gain_error [expr {abs([dict get $coefficients m] - 500000.0 * 2.0 ** $k1) / (500000.0 * 2.0 ** $k1)}]
    puts [format "pivot (400000, 300000): k1 %d, magnitude %d, gain error %.2e, off-diagonal %.2e R" \
        $k1 [dict get $coefficients magnitude] $gain_error $ratio]
    set pass [expr {$ratio < $bound && $gain_error < 2.0 ** -14}]
    set all_pass [expr {[ref::result "pivot (400000, 300000)" $pass] && $all_pass}]
}

# check A = [[0, 0.5], [0.5, 1]], whose rotation angle is 22.5 degrees
lassign [rotate_pair 0 [expr {$one / 2}] 0 $one] coefficients gre gim
set ratio [residual 0 [expr {$one / 2}] 0 $one $gre $gim]
set degrees [expr {[dict get $coefficients theta] * 180.0 / 2.0 ** 19}]
puts [format "A = \[\[0, 0.5\], \[0.5, 1\]\]: theta %.4f degrees, off-diagonal %.2e R" $degrees $ratio]
set pass [expr {$ratio < $bound && abs($degrees - 22.5) < 0.01}]
set all_pass [expr {[ref::result "equal-weight pivot" $pass] && $all_pass}]

# check A[q][q] < A[p][p] with off-diagonal 0.1, which must not swap
lassign [rotate_pair $one [expr {$one / 10}] 0 0] coefficients gre gim
set ratio [residual $one [expr {$one / 10}] 0 0 $gre $gim]
set degrees [expr {[dict get $coefficients theta] * 180.0 / 2.0 ** 19}]
puts [format "A = \[\[1, 0.1\], \[0.1, 0\]\]: theta %.4f degrees, off-diagonal %.2e R, diagonal %.6f %.6f" \
    $degrees $ratio [expr {[lindex $gre 0] / double($one)}] [expr {[lindex $gre 3] / double($one)}]]
set pass [expr {$ratio < $bound && [lindex $gre 0] > [lindex $gre 3]}]
set all_pass [expr {[ref::result "descending diagonal" $pass] && $all_pass}]

# check that a zero pivot gives c = 1 and s = 0
set coefficients [epc::rotation 0 0 $one 0]
puts "zero pivot: c [dict get $coefficients c], s ([dict get $coefficients sre], [dict get $coefficients sim])"
set pass [expr {[dict get $coefficients c] == 262144 && [dict get $coefficients sre] == 0 && [dict get $coefficients sim] == 0}]
set all_pass [expr {[ref::result "zero pivot" $pass] && $all_pass}]

# sweep random pivots of every phase and scale
epc::seed 0x2F0A
set worst 0.0
set overflows 0
for {set trial 0} {$trial < 2000} {incr trial} {
    set size [expr {[epc::random32] % 24}]
    set bre [expr {[epc::random16] << $size >> 8}]
    set bim [expr {[epc::random16] << $size >> 8}]
    set a [expr {[epc::random16] << ([epc::random32] % 24) >> 8}]
    set e [expr {[epc::random16] << ([epc::random32] % 24) >> 8}]
    if {$bre == 0 && $bim == 0} {
        continue
    }
    if {[catch {rotate_pair $a $bre $bim $e} outcome]} {
        incr overflows
        continue
    }
    lassign $outcome - gre gim

    # allow two LSBs of rounding beside the angle error
    set spread [expr {sqrt(double($bre) ** 2 + double($bim) ** 2 + (double($e) - $a) ** 2 / 4.0)}]
    set ratio [expr {[residual $a $bre $bim $e $gre $gim] - 2.0 / $spread}]
    set worst [expr {max($worst, $ratio)}]
}
puts [format "random pivots: 2000 rotations, %d overflows, worst off-diagonal %.2e R + 2 LSB" $overflows $worst]
set all_pass [expr {[ref::result "random pivots" [expr {$overflows == 0 && $worst < $bound}]] && $all_pass}]

exit [expr {!$all_pass}]
