# Floating-point reference for the model checks

namespace eval ::ref {}

# Load the model beside the checks
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] model epc_model.tcl]

# Read -perturb NAME=VALUE, which overrides one model constant
proc ::ref::options {argv default} {
    set perturb ""
    foreach {option value} $argv {
        switch -- $option {
            -perturb {
                set perturb [expr {$value eq "default" ? $default : $value}]
            }
            default {
                error "unknown option $option"
            }
        }
    }
    if {$perturb ne ""} {
        lassign [split $perturb =] name value
        if {![info exists ::epc::$name]} {
            error "no model constant $name"
        }
        set ::epc::$name $value
        puts "perturbed: $perturb"
    }
}

# Complex matrix of width n from fixed-point column-major lists. Reference
# matrices are lists of rows, each entry a list {re im} of doubles.
proc ::ref::from_fixed {n re im fraction} {
    set unit [expr {2.0 ** $fraction}]
    set rows {}
    for {set i 0} {$i < $n} {incr i} {
        set row {}
        for {set j 0} {$j < $n} {incr j} {
            lappend row [list [expr {[lindex $re [expr {$j * $n + $i}]] / $unit}] \
                [expr {[lindex $im [expr {$j * $n + $i}]] / $unit}]]
        }
        lappend rows $row
    }
    return $rows
}

# Channel rows (16 antennas by n layers) from a node's lists, lanes of
# layer L and above zero
proc ::ref::channel {n layers hre him} {
    set rows {}
    for {set a 0} {$a < 16} {incr a} {
        set row {}
        for {set i 0} {$i < $n} {incr i} {
            if {$i < $layers} {
                lappend row [list [expr {[lindex $hre [expr {$a * 16 + $i}]] / 32768.0}] \
                    [expr {[lindex $him [expr {$a * 16 + $i}]] / 32768.0}]]
            } else {
                lappend row {0.0 0.0}
            }
        }
        lappend rows $row
    }
    return $rows
}

# Precoder rows from 64 beats, 16 antennas by n layers
proc ::ref::from_beats {n beats} {
    set rows {}
    for {set a 0} {$a < 16} {incr a} {
        set row {}
        for {set i 0} {$i < $n} {incr i} {
            set word [expr {[lindex $beats [expr {$a * 4 + $i / 4}]] >> (32 * ($i % 4))}]
            lappend row [list [expr {[epc::sext $word 16] / 32768.0}] \
                [expr {[epc::sext [expr {$word >> 16}] 16] / 32768.0}]]
        }
        lappend rows $row
    }
    return $rows
}

proc ::ref::adjoint {a} {
    set rows [llength $a]
    set cols [llength [lindex $a 0]]
    set out {}
    for {set j 0} {$j < $cols} {incr j} {
        set row {}
        for {set i 0} {$i < $rows} {incr i} {
            lassign [lindex $a $i $j] re im
            lappend row [list $re [expr {-$im}]]
        }
        lappend out $row
    }
    return $out
}

proc ::ref::multiply {a b} {
    set inner [llength $b]
    set cols [llength [lindex $b 0]]
    set out {}
    foreach arow $a {
        set row {}
        for {set j 0} {$j < $cols} {incr j} {
            set re 0.0
            set im 0.0
            for {set k 0} {$k < $inner} {incr k} {
                lassign [lindex $arow $k] ar ai
                lassign [lindex $b $k $j] br bi
                set re [expr {$re + $ar * $br - $ai * $bi}]
                set im [expr {$im + $ar * $bi + $ai * $br}]
            }
            lappend row [list $re $im]
        }
        lappend out $row
    }
    return $out
}

proc ::ref::add_diagonal {a value} {
    for {set i 0} {$i < [llength $a]} {incr i} {
        lset a $i $i 0 [expr {[lindex $a $i $i 0] + $value}]
    }
    return $a
}

proc ::ref::add {a b} {
    set out {}
    foreach arow $a brow $b {
        set row {}
        foreach x $arow y $brow {
            lappend row [list [expr {[lindex $x 0] + [lindex $y 0]}] [expr {[lindex $x 1] + [lindex $y 1]}]]
        }
        lappend out $row
    }
    return $out
}

proc ::ref::subtract {a b} {
    set out {}
    foreach arow $a brow $b {
        set row {}
        foreach x $arow y $brow {
            lappend row [list [expr {[lindex $x 0] - [lindex $y 0]}] [expr {[lindex $x 1] - [lindex $y 1]}]]
        }
        lappend out $row
    }
    return $out
}

proc ::ref::norm {a} {
    set sum 0.0
    foreach row $a {
        foreach x $row {
            lassign $x re im
            set sum [expr {$sum + $re * $re + $im * $im}]
        }
    }
    expr {sqrt($sum)}
}

proc ::ref::max_abs {a} {
    set largest 0.0
    foreach row $a {
        foreach x $row {
            lassign $x re im
            set largest [expr {max($largest, hypot($re, $im))}]
        }
    }
    return $largest
}

# Inverse by Gauss-Jordan elimination with partial pivoting
proc ::ref::inverse {a} {
    set n [llength $a]
    set rows {}
    for {set i 0} {$i < $n} {incr i} {
        set row [lindex $a $i]
        for {set j 0} {$j < $n} {incr j} {
            lappend row [expr {$i == $j ? {1.0 0.0} : {0.0 0.0}}]
        }
        lappend rows $row
    }

    for {set col 0} {$col < $n} {incr col} {

        # choose the pivot row
        set best $col
        set best_size -1.0
        for {set i $col} {$i < $n} {incr i} {
            lassign [lindex $rows $i $col] re im
            if {hypot($re, $im) > $best_size} {
                set best_size [expr {hypot($re, $im)}]
                set best $i
            }
        }
        set swap [lindex $rows $col]
        lset rows $col [lindex $rows $best]
        lset rows $best $swap

        # scale it to a unit pivot
        lassign [lindex $rows $col $col] pr pi
        set size [expr {$pr * $pr + $pi * $pi}]
        set ir [expr {$pr / $size}]
        set ii [expr {-$pi / $size}]
        set pivot_row {}
        foreach x [lindex $rows $col] {
            lassign $x re im
            lappend pivot_row [list [expr {$re * $ir - $im * $ii}] [expr {$re * $ii + $im * $ir}]]
        }
        lset rows $col $pivot_row

        # eliminate the column elsewhere
        for {set i 0} {$i < $n} {incr i} {
            if {$i == $col} {
                continue
            }
            lassign [lindex $rows $i $col] fr fi
            set row {}
            foreach x [lindex $rows $i] y $pivot_row {
                lassign $x xr xi
                lassign $y yr yi
                lappend row [list [expr {$xr - ($fr * $yr - $fi * $yi)}] [expr {$xi - ($fr * $yi + $fi * $yr)}]]
            }
            lset rows $i $row
        }
    }

    set out {}
    foreach row $rows {
        lappend out [lrange $row $n end]
    }
    return $out
}

# Eigenvalues of a Hermitian matrix, ascending, from the real symmetric
# embedding [[Re, -Im], [Im, Re]], which holds each eigenvalue twice
proc ::ref::eigenvalues {a} {
    set n [llength $a]
    set size [expr {2 * $n}]
    set s {}
    for {set i 0} {$i < $size} {incr i} {
        set row {}
        for {set j 0} {$j < $size} {incr j} {
            lassign [lindex $a [expr {$i % $n}] [expr {$j % $n}]] re im
            if {($i < $n) == ($j < $n)} {
                lappend row $re
            } elseif {$i < $n} {
                lappend row [expr {-$im}]
            } else {
                lappend row $im
            }
        }
        lappend s $row
    }

    # cyclic Jacobi until the off-diagonal part vanishes
    for {set sweep 0} {$sweep < 50} {incr sweep} {
        set off 0.0
        for {set p 0} {$p < $size} {incr p} {
            for {set q [expr {$p + 1}]} {$q < $size} {incr q} {
                set off [expr {$off + [lindex $s $p $q] ** 2}]
            }
        }
        if {$off < 1e-26} {
            break
        }
        for {set p 0} {$p < $size - 1} {incr p} {
            for {set q [expr {$p + 1}]} {$q < $size} {incr q} {
                set apq [lindex $s $p $q]
                if {abs($apq) < 1e-300} {
                    continue
                }
                set app [lindex $s $p $p]
                set aqq [lindex $s $q $q]
                set tau [expr {($aqq - $app) / (2.0 * $apq)}]
                set t [expr {($tau >= 0 ? 1.0 : -1.0) / (abs($tau) + sqrt(1.0 + $tau * $tau))}]
                set c [expr {1.0 / sqrt(1.0 + $t * $t)}]
                set sn [expr {$t * $c}]
                for {set k 0} {$k < $size} {incr k} {
                    set skp [lindex $s $k $p]
                    set skq [lindex $s $k $q]
                    lset s $k $p [expr {$c * $skp - $sn * $skq}]
                    lset s $k $q [expr {$sn * $skp + $c * $skq}]
                }
                for {set k 0} {$k < $size} {incr k} {
                    set spk [lindex $s $p $k]
                    set sqk [lindex $s $q $k]
                    lset s $p $k [expr {$c * $spk - $sn * $sqk}]
                    lset s $q $k [expr {$sn * $spk + $c * $sqk}]
                }
            }
        }
    }

    set values {}
    for {set i 0} {$i < $size} {incr i} {
        lappend values [lindex $s $i $i]
    }
    set values [lsort -real $values]
    set out {}
    for {set i 0} {$i < $size} {incr i 2} {
        lappend out [expr {([lindex $values $i] + [lindex $values [expr {$i + 1}]]) / 2.0}]
    }
    return $out
}

# Random channel rows of one node, uniform over the whole range
proc ::ref::random_channel {} {
    set hre {}
    set him {}
    for {set i 0} {$i < 256} {incr i} {
        lappend hre [epc::random16]
        lappend him [epc::random16]
    }
    list $hre $him
}

proc ::ref::result {name pass} {
    puts "[expr {$pass ? {PASS} : {FAIL}}] $name"
    return $pass
}
