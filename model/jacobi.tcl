# Normalization, Jacobi sweeps and divider

namespace eval ::epc {
    variable SWEEPS 6
    variable ONE 32767
    variable DIVIDEND 44
}

# Return {shift re im} with the largest component moved into [1, 2). A
# matrix of width n is two lists of components, column-major (entry
# [row][col] at col * n + row), as the tiles hold it.
proc ::epc::normalize {n gre gim} {
    set largest 0
    foreach value [concat $gre $gim] {
        set magnitude [expr {abs($value)}]
        if {$magnitude > $largest} {
            set largest $magnitude
        }
    }

    # Clamp the magnitude of -2^31 to the 31-bit gather field of MAXC.
    if {$largest > 0x7FFFFFFF} {
        set largest 0x7FFFFFFF
    }
    if {$largest == 0} {
        set shift 0
    } else {
        set shift [expr {23 - msb($largest)}]
    }

    set outre {}
    set outim {}
    foreach re $gre im $gim {
        lappend outre [expr {scale($re, $shift)}]
        lappend outim [expr {scale($im, $shift)}]
    }
    list $shift $outre $outim
}

# Columns of tiles t_k and b_k at the start of a sweep
proc ::epc::home_positions {n} {
    set m [expr {$n / 2}]
    set top {}
    set bottom {}
    for {set k 0} {$k < $m} {incr k} {
        lappend top $k
        lappend bottom [expr {$m + $k}]
    }
    list $top $bottom
}

# Move every column but t0's one tile along t1 .. t_(m-1), b_(m-1) .. b0
# and back to t1
proc ::epc::ring_shift {top bottom} {
    set m [llength $top]
    if {$m < 2} {
        return [list $top $bottom]
    }
    set ring [concat [lrange $top 1 end] [lreverse $bottom]]
    set ring [concat [lindex $ring end] [lrange $ring 0 end-1]]
    list [concat [lindex $top 0] [lrange $ring 0 [expr {$m - 2}]]] \
        [lreverse [lrange $ring [expr {$m - 1}] end]]
}

# Steps of one sweep at width n: each step is a list of pairs {p q}, pair k
# taken from tiles t_k and b_k
proc ::epc::sweep_schedule {n} {
    lassign [home_positions $n] top bottom
    set steps {}
    for {set step 0} {$step < $n - 1} {incr step} {
        set pairs {}
        foreach p $top q $bottom {
            lappend pairs [list $p $q]
        }
        lappend steps $pairs
        lassign [ring_shift $top $bottom] top bottom
    }
    return $steps
}

# Apply one step's rotations, a list of {p q c sre sim}, to the matrix and
# the eigenvectors held in the caller's variables
proc ::epc::apply_step {n rotations gre_name gim_name vre_name vim_name} {
    upvar 1 $gre_name gre $gim_name gim $vre_name vre $vim_name vim

    # rotate columns from the values before the step
    set xre $gre
    set xim $gim
    set newvre $vre
    set newvim $vim
    foreach rotation $rotations {
        lassign $rotation p q c sre sim
        set pbase [expr {$p * $n}]
        set qbase [expr {$q * $n}]
        for {set r 0} {$r < $n} {incr r} {
            set pi [expr {$pbase + $r}]
            set qi [expr {$qbase + $r}]

            # Gram, top tile x = c own - conj(s) oth, bottom x = c own + s oth
            set pr [lindex $gre $pi]
            set pm [lindex $gim $pi]
            set qr [lindex $gre $qi]
            set qm [lindex $gim $qi]
            lset xre $pi [expr {sat(sat(rne($pr * $c, 18), 32) + rne(-$qr * $sre - $qm * $sim, 18), 32)}]
            lset xim $pi [expr {sat(sat(rne($pm * $c, 18), 32) + rne($qr * $sim - $qm * $sre, 18), 32)}]
            lset xre $qi [expr {sat(sat(rne($qr * $c, 18), 32) + rne($pr * $sre - $pm * $sim, 18), 32)}]
            lset xim $qi [expr {sat(sat(rne($qm * $c, 18), 32) + rne($pr * $sim + $pm * $sre, 18), 32)}]

            # eigenvectors, Q1.15 widened to Q9.23 and back
            set pr [expr {[lindex $vre $pi] << 8}]
            set pm [expr {[lindex $vim $pi] << 8}]
            set qr [expr {[lindex $vre $qi] << 8}]
            set qm [expr {[lindex $vim $qi] << 8}]
            lset newvre $pi [expr {sat(rne(sat(sat(rne($pr * $c, 18), 32) + rne(-$qr * $sre - $qm * $sim, 18), 32), 8), 16)}]
            lset newvim $pi [expr {sat(rne(sat(sat(rne($pm * $c, 18), 32) + rne($qr * $sim - $qm * $sre, 18), 32), 8), 16)}]
            lset newvre $qi [expr {sat(rne(sat(sat(rne($qr * $c, 18), 32) + rne($pr * $sre - $pm * $sim, 18), 32), 8), 16)}]
            lset newvim $qi [expr {sat(rne(sat(sat(rne($qm * $c, 18), 32) + rne($pr * $sim + $pm * $sre, 18), 32), 8), 16)}]
        }
    }
    set vre $newvre
    set vim $newvim

    # rotate rows of every column-rotated column
    set gre $xre
    set gim $xim
    for {set col 0} {$col < $n} {incr col} {
        set base [expr {$col * $n}]
        foreach rotation $rotations {
            lassign $rotation p q c sre sim
            set pi [expr {$base + $p}]
            set qi [expr {$base + $q}]
            set pr [lindex $xre $pi]
            set pm [lindex $xim $pi]
            set qr [lindex $xre $qi]
            set qm [lindex $xim $qi]

            # new[p] = c x[p] - s x[q], new[q] = c x[q] + conj(s) x[p]
            lset gre $pi [expr {sat(sat(rne($pr * $c, 18), 32) + rne(-$qr * $sre + $qm * $sim, 18), 32)}]
            lset gim $pi [expr {sat(sat(rne($pm * $c, 18), 32) + rne(-$qr * $sim - $qm * $sre, 18), 32)}]
            lset gre $qi [expr {sat(sat(rne($qr * $c, 18), 32) + rne($pr * $sre + $pm * $sim, 18), 32)}]
            lset gim $qi [expr {sat(sat(rne($qm * $c, 18), 32) + rne(-$pr * $sim + $pm * $sre, 18), 32)}]
        }
    }
}

# Pivots of one step, read before any apply
proc ::epc::step_rotations {n pairs gre gim} {
    set rotations {}
    foreach pair $pairs {
        lassign $pair p q
        set pivot [expr {$q * $n + $p}]
        set coefficients [rotation [lindex $gre $pivot] [lindex $gim $pivot] \
            [lindex $gre [expr {$p * $n + $p}]] [lindex $gre [expr {$q * $n + $q}]]]
        lappend rotations [list $p $q [dict get $coefficients c] \
            [dict get $coefficients sre] [dict get $coefficients sim]]
    }
    return $rotations
}

# Six sweeps on the normalized matrix; V starts from the caller's lists
proc ::epc::jacobi {n gre_name gim_name vre_name vim_name} {
    variable SWEEPS
    upvar 1 $gre_name gre $gim_name gim $vre_name vre $vim_name vim
    set schedule [sweep_schedule $n]
    for {set sweep 0} {$sweep < $SWEEPS} {incr sweep} {
        foreach pairs $schedule {
            set rotations [step_rotations $n $pairs $gre $gim]
            apply_step $n $rotations gre gim vre vim
        }
    }
}

# Identity at the tail, e_tag in every column including the pad. One is
# not representable in Q1.15, so the diagonal holds its saturated value.
proc ::epc::identity {n} {
    variable ONE
    set vre {}
    set vim {}
    for {set col 0} {$col < $n} {incr col} {
        for {set r 0} {$r < $n} {incr r} {
            lappend vre [expr {$r == $col ? $ONE : 0}]
            lappend vim 0
        }
    }
    list $vre $vim
}

# Regularized inverse eigenvalue, Q12.20
proc ::epc::divider {lambda shift sigma2} {
    variable DIVIDEND
    set l [expr {scale($lambda, -$shift)}]
    if {$l < 0} {
        set l 0
    }
    set x [expr {$l + $sigma2}]
    expr {min(((1 << $DIVIDEND) + $x) / (2 * $x), 0x7FFFFFFF)}
}
