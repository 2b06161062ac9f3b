# CORDIC rotation of one pair

namespace eval ::epc {
    variable ITERATIONS 16
    variable KINV 159188
    variable ATAN {}
    for {set i 0} {$i < $ITERATIONS} {incr i} {
        lappend ATAN [expr {round(atan(2.0 ** -$i) * 2.0 ** 19 / acos(-1.0))}]
    }
    unset i
}

# Stop on a value outside the 20-bit CORDIC registers
proc ::epc::check20 {where args} {
    foreach value $args {
        if {$value < -524288 || $value > 524287} {
            error "CORDIC register overflow in $where: $value"
        }
    }
}

# Pair coefficients from the pivot b = A[p][q] and the diagonal real parts
# a = A[p][p], e = A[q][q]. Returns a dict with c, sre and sim (Q2.18) and
# the intermediate values of the passes.
proc ::epc::rotation {bre bim a e} {
    variable ITERATIONS
    variable KINV
    variable ATAN

    # take a zero pivot without rotation
    if {$bre == 0 && $bim == 0} {
        return [dict create c 262144 sre 0 sim 0 zero 1]
    }

    # scale pass 1 input
    set largest [expr {max(abs($bre), abs($bim))}]
    set k1 [expr {16 - msb($largest)}]
    set x [expr {scale($bre, $k1)}]
    set y [expr {scale($bim, $k1)}]
    set flip 0
    if {$x < 0} {
        set x [expr {-$x}]
        set y [expr {-$y}]
        set flip 1
    }
    check20 "pass 1 input" $x $y

    # pass 1, vectoring on b
    set directions {}
    for {set i 0} {$i < $ITERATIONS} {incr i} {
        if {$y >= 0} {
            lappend directions 1
            set next [expr {$x + ($y >> $i)}]
            set y [expr {$y - ($x >> $i)}]
        } else {
            lappend directions 0
            set next [expr {$x - ($y >> $i)}]
            set y [expr {$y + ($x >> $i)}]
        }
        set x $next
        check20 "pass 1" $x $y
    }
    set magnitude $x

    # replay the directions on (1/K, 0)
    set phase_re $KINV
    set phase_im 0
    for {set i 0} {$i < $ITERATIONS} {incr i} {
        if {[lindex $directions $i]} {
            set next [expr {$phase_re + ($phase_im >> $i)}]
            set phase_im [expr {$phase_im - ($phase_re >> $i)}]
        } else {
            set next [expr {$phase_re - ($phase_im >> $i)}]
            set phase_im [expr {$phase_im + ($phase_re >> $i)}]
        }
        set phase_re $next
        check20 "phase replay" $phase_re $phase_im
    }
    if {$flip} {
        set phase_re [expr {-$phase_re}]
        set phase_im [expr {-$phase_im}]
    }

    # remove the gain and set a common shift for (|d|, 2|b|)
    set m [expr {rne($magnitude * $KINV, 18)}]
    set b2 [expr {2 * $m}]
    set d1 [expr {abs($e - $a)}]
    set top [expr {msb($b2)}]
    if {$d1 > 0 && msb($d1) + $k1 > $top} {
        set top [expr {msb($d1) + $k1}]
    }
    set k2 [expr {16 - $top}]
    set x [expr {scale($d1, $k1 + $k2)}]
    set y [expr {scale($b2, $k2)}]
    check20 "pass 2 input" $x $y

    # pass 2, vectoring with angle
    set z 0
    for {set i 0} {$i < $ITERATIONS} {incr i} {
        if {$y >= 0} {
            set next [expr {$x + ($y >> $i)}]
            set y [expr {$y - ($x >> $i)}]
            set z [expr {$z + [lindex $ATAN $i]}]
        } else {
            set next [expr {$x - ($y >> $i)}]
            set y [expr {$y + ($x >> $i)}]
            set z [expr {$z - [lindex $ATAN $i]}]
        }
        set x $next
        check20 "pass 2" $x $y $z
    }
    set z2 $z
    set half [expr {rne($z, 1)}]
    set theta [expr {$e - $a >= 0 ? $half : -$half}]

    # pass 3, rotation by theta
    set x $KINV
    set y 0
    set z $theta
    for {set i 0} {$i < $ITERATIONS} {incr i} {
        if {$z >= 0} {
            set next [expr {$x - ($y >> $i)}]
            set y [expr {$y + ($x >> $i)}]
            set z [expr {$z - [lindex $ATAN $i]}]
        } else {
            set next [expr {$x + ($y >> $i)}]
            set y [expr {$y - ($x >> $i)}]
            set z [expr {$z + [lindex $ATAN $i]}]
        }
        set x $next
        check20 "pass 3" $x $y $z
    }
    set c $x
    set sn $y

    # form s = sin(theta) e^(j phi)
    set sre [expr {rne($sn * $phase_re, 18)}]
    set sim [expr {rne(-($sn * $phase_im), 18)}]
    check20 "coefficients" $c $sre $sim

    return [dict create c $c sre $sre sim $sim zero 0 k1 $k1 flip $flip \
        magnitude $magnitude phase_re $phase_re phase_im $phase_im \
        m $m k2 $k2 z2 $z2 theta $theta sn $sn]
}
