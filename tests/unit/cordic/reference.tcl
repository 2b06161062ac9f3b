# Rotation and divider reference

# KINV = round(2^18 / K), with 2^18 / K = 159187.71
namespace eval reference {
    variable atan {131072 77376 40884 20753 10417 5213 2607 1304 652 326 163 81 41 20 10 5}
    variable kinv 159188
}

proc reference::rne {x n} {
    if {$n == 0} {
        return $x
    }
    return [expr {($x + (1 << ($n - 1))) >> $n}]
}

proc reference::scale {x k} {
    if {$k >= 0} {
        return [expr {$x << $k}]
    }
    return [rne $x [expr {-$k}]]
}

proc reference::msb {x} {
    set n -1
    while {$x > 0} {
        set x [expr {$x >> 1}]
        incr n
    }
    return $n
}

# Stop on any register that leaves the 20-bit range
proc reference::check20 {args} {
    foreach value $args {
        if {$value < -(1 << 19) || $value >= (1 << 19)} {
            error "CORDIC register out of range: $value"
        }
    }
}

# Vectoring pass, returns {X Y z directions}
proc reference::vectoring {x y} {
    variable atan
    set z 0
    set directions {}
    for {set i 0} {$i < 16} {incr i} {
        set angle [lindex $atan $i]
        if {$y >= 0} {
            lappend directions 1
            set next_x [expr {$x + ($y >> $i)}]
            set next_y [expr {$y - ($x >> $i)}]
            incr z $angle
        } else {
            lappend directions 0
            set next_x [expr {$x - ($y >> $i)}]
            set next_y [expr {$y + ($x >> $i)}]
            incr z [expr {-$angle}]
        }
        set x $next_x
        set y $next_y
        check20 $x $y $z
    }
    return [list $x $y $z $directions]
}

# Replay of kept directions on (x, y)
proc reference::replay {x y directions} {
    for {set i 0} {$i < 16} {incr i} {
        if {[lindex $directions $i]} {
            set next_x [expr {$x + ($y >> $i)}]
            set next_y [expr {$y - ($x >> $i)}]
        } else {
            set next_x [expr {$x - ($y >> $i)}]
            set next_y [expr {$y + ($x >> $i)}]
        }
        set x $next_x
        set y $next_y
        check20 $x $y
    }
    return [list $x $y]
}

# Rotation pass, returns {X Y}
proc reference::rotation {x y z} {
    variable atan
    for {set i 0} {$i < 16} {incr i} {
        set angle [lindex $atan $i]
        if {$z >= 0} {
            set next_x [expr {$x - ($y >> $i)}]
            set next_y [expr {$y + ($x >> $i)}]
            incr z [expr {-$angle}]
        } else {
            set next_x [expr {$x + ($y >> $i)}]
            set next_y [expr {$y - ($x >> $i)}]
            incr z $angle
        }
        set x $next_x
        set y $next_y
        check20 $x $y $z
    }
    return [list $x $y]
}

# Rotation of one pair, returns {c s.re s.im}
proc reference::pair {b_re b_im a e} {
    variable kinv

    # zero pivot
    if {$b_re == 0 && $b_im == 0} {
        return [list [expr {1 << 18}] 0 0]
    }

    # pass 1 with phase replay
    set k1 [expr {16 - [msb [expr {max(abs($b_re), abs($b_im))}]]}]
    set x [scale $b_re $k1]
    set y [scale $b_im $k1]
    set flip 0
    if {$x < 0} {
        set x [expr {-$x}]
        set y [expr {-$y}]
        set flip 1
    }
    check20 $x $y
    lassign [vectoring $x $y] magnitude - - directions
    lassign [replay $kinv 0 $directions] phase_re phase_im
    if {$flip} {
        set phase_re [expr {-$phase_re}]
        set phase_im [expr {-$phase_im}]
    }

    # inter-pass scaling
    set d [expr {$e - $a}]
    set d1 [expr {abs($d)}]
    set m [rne [expr {$magnitude * $kinv}] 18]
    set b2 [expr {2 * $m}]
    if {$d1 > 0 && [msb $d1] + $k1 > [msb $b2]} {
        set k2 [expr {16 - [msb $d1] - $k1}]
    } else {
        set k2 [expr {16 - [msb $b2]}]
    }
    set x [scale $d1 [expr {$k1 + $k2}]]
    set y [scale $b2 $k2]
    check20 $x $y

    # pass 2 gives twice the angle
    lassign [vectoring $x $y] - - z -
    set h [rne $z 1]
    set theta [expr {$d >= 0 ? $h : -$h}]

    # pass 3 and the coefficient
    lassign [rotation $kinv 0 $theta] c sine
    set s_re [rne [expr {$sine * $phase_re}] 18]
    set s_im [rne [expr {-($sine * $phase_im)}] 18]
    check20 $s_re $s_im
    return [list $c $s_re $s_im]
}

# Regularized inverse eigenvalue in Q12.20
proc reference::divide {lambda shift sigma2 zero} {
    if {$zero} {
        return 0
    }
    set l [scale $lambda [expr {-$shift}]]
    if {$l < 0} {
        set l 0
    }
    set x [expr {$l + $sigma2}]
    if {$x >= (1 << 40)} {
        error "divider operand beyond 40 bits: $x"
    }
    set d [expr {((1 << 44) + $x) / (2 * $x)}]
    return [expr {min($d, (1 << 31) - 1)}]
}
