# Fixed-point operators

namespace eval ::epc {}

# Round right by n bits, ties toward plus infinity
proc ::tcl::mathfunc::rne {x n} {
    if {$n == 0} {
        return $x
    }
    return [expr {($x + (1 << ($n - 1))) >> $n}]
}

# Clamp to a w-bit signed range
proc ::tcl::mathfunc::sat {x w} {
    set high [expr {(1 << ($w - 1)) - 1}]
    if {$x > $high} {
        return $high
    }
    set low [expr {-(1 << ($w - 1))}]
    if {$x < $low} {
        return $low
    }
    return $x
}

proc ::tcl::mathfunc::scale {x k} {
    if {$k >= 0} {
        return [expr {$x << $k}]
    }
    return [expr {rne($x, -$k)}]
}

# floor(log2(x)) for an integer x > 0
proc ::tcl::mathfunc::msb {x} {
    if {$x <= 0} {
        error "msb of $x"
    }
    set bits 0
    while {$x >= 0x100000000} {
        set x [expr {$x >> 32}]
        incr bits 32
    }
    while {$x > 1} {
        set x [expr {$x >> 1}]
        incr bits
    }
    return $bits
}

# Complex values are lists {re im}
proc ::epc::cmul {a b n} {
    lassign $a ar ai
    lassign $b br bi
    list [expr {rne($ar * $br - $ai * $bi, $n)}] [expr {rne($ar * $bi + $ai * $br, $n)}]
}

proc ::epc::mac {acc a b n} {
    lassign $acc accr acci
    lassign [cmul $a $b $n] pr pi
    list [expr {sat($accr + $pr, 32)}] [expr {sat($acci + $pi, 32)}]
}

proc ::epc::conj {a} {
    list [lindex $a 0] [expr {-[lindex $a 1]}]
}

# Pseudo-random numbers, xorshift32, so that the cases do not depend on the
# interpreter's own generator
proc ::epc::seed {value} {
    set value [expr {$value & 0xFFFFFFFF}]
    if {$value == 0} {
        set value 0x9E3779B9
    }
    set ::epc::random_state $value
}

proc ::epc::random32 {} {
    set x $::epc::random_state
    set x [expr {($x ^ ($x << 13)) & 0xFFFFFFFF}]
    set x [expr {$x ^ ($x >> 17)}]
    set x [expr {($x ^ ($x << 5)) & 0xFFFFFFFF}]
    set ::epc::random_state $x
    return $x
}

# Signed 16-bit value, uniform over the whole range
proc ::epc::random16 {} {
    expr {([random32] >> 16) - 32768}
}
