# Gram sum, precoder and link messages

namespace eval ::epc {
    variable KIND_GRAM 1
    variable KIND_EIGEN 2
    variable KIND_ABORT 3
}

proc ::epc::width {layers} {
    expr {$layers + $layers % 2}
}

# Zero the lanes of layer L and above. Channel rows are two lists of 256
# components, H[a][i] at a * 16 + i, with every lane as it arrived.
proc ::epc::channel_lanes {layers hre him} {
    set outre {}
    set outim {}
    for {set index 0} {$index < 256} {incr index} {
        if {$index % 16 < $layers} {
            lappend outre [lindex $hre $index]
            lappend outim [lindex $him $index]
        } else {
            lappend outre 0
            lappend outim 0
        }
    }
    list $outre $outim
}

# Own Gram sum S, n x n column-major
proc ::epc::gram_own {layers hre him} {
    set n [width $layers]
    lassign [channel_lanes $layers $hre $him] hre him
    set sre {}
    set sim {}
    for {set j 0} {$j < $n} {incr j} {
        for {set i 0} {$i < $n} {incr i} {
            set accre 0
            set accim 0
            for {set a 0} {$a < 16} {incr a} {
                set hi [list [lindex $hre [expr {$a * 16 + $i}]] [lindex $him [expr {$a * 16 + $i}]]]
                set hj [list [lindex $hre [expr {$a * 16 + $j}]] [lindex $him [expr {$a * 16 + $j}]]]
                lassign [cmul [conj $hi] $hj 7] termre termim
                incr accre $termre
                incr accim $termim
            }
            lappend sre $accre
            lappend sim $accim
        }
    }
    list $sre $sim
}

# G = sat(S + U) per component
proc ::epc::gram_add {sre sim ure uim} {
    set gre {}
    set gim {}
    foreach sr $sre si $sim ur $ure ui $uim {
        lappend gre [expr {sat($sr + $ur, 32)}]
        lappend gim [expr {sat($si + $ui, 32)}]
    }
    list $gre $gim
}

# Precoder rows P = H V D V^H; returns 256 entries a * 16 + i
proc ::epc::precoder {layers hre him vre vim dvalues} {
    set n [width $layers]
    lassign [channel_lanes $layers $hre $him] hre him
    set pre {}
    set pim {}
    for {set a 0} {$a < 16} {incr a} {

        # form Y[a][k] = D[k] t[a][k]
        set y {}
        for {set k 0} {$k < $n} {incr k} {
            set tre 0
            set tim 0
            for {set m 0} {$m < $n} {incr m} {
                set h [list [lindex $hre [expr {$a * 16 + $m}]] [lindex $him [expr {$a * 16 + $m}]]]
                set v [list [lindex $vre [expr {$k * $n + $m}]] [lindex $vim [expr {$k * $n + $m}]]]
                lassign [cmul $h $v 7] termre termim
                incr tre $termre
                incr tim $termim
            }
            set t20 [list [expr {sat(rne($tre, 10), 20)}] [expr {sat(rne($tim, 10), 20)}]]
            lassign [cmul $t20 [list [lindex $dvalues $k] 0] 10] yre yim
            lappend y [list [expr {sat($yre, 32)}] [expr {sat($yim, 32)}]]
        }

        # form P[a][i] = sum of Y[a][k] conj(V[i][k])
        for {set i 0} {$i < 16} {incr i} {
            if {$i >= $layers} {
                lappend pre 0
                lappend pim 0
                continue
            }
            set acc {0 0}
            for {set k 0} {$k < $n} {incr k} {
                set v [list [lindex $vre [expr {$k * $n + $i}]] [lindex $vim [expr {$k * $n + $i}]]]
                set acc [mac $acc [lindex $y $k] [conj $v] 15]
            }
            lappend pre [expr {sat(rne([lindex $acc 0], 8), 16)}]
            lappend pim [expr {sat(rne([lindex $acc 1], 8), 16)}]
        }
    }
    list $pre $pim
}

# Tail: normalize, six sweeps and the divider. Returns a dict with shift,
# the final matrix, V and D (n entries, zero at layer L and above).
proc ::epc::decompose {layers sigma2 gre gim} {
    set n [width $layers]
    lassign [normalize $n $gre $gim] shift are aim
    lassign [identity $n] vre vim
    jacobi $n are aim vre vim
    set dvalues {}
    for {set k 0} {$k < $n} {incr k} {
        if {$k < $layers} {
            lappend dvalues [divider [lindex $are [expr {$k * $n + $k}]] $shift $sigma2]
        } else {
            lappend dvalues 0
        }
    }
    dict create shift $shift are $are aim $aim vre $vre vim $vim d $dvalues
}

# Beat packing
proc ::epc::sext {value bits} {
    set value [expr {$value & ((1 << $bits) - 1)}]
    if {$value >> ($bits - 1)} {
        incr value [expr {-(1 << $bits)}]
    }
    return $value
}

proc ::epc::pack16 {re im} {
    expr {(($im & 0xFFFF) << 16) | ($re & 0xFFFF)}
}

proc ::epc::pack32 {re im} {
    expr {(($im & 0xFFFFFFFF) << 32) | ($re & 0xFFFFFFFF)}
}

proc ::epc::header {kind subband layers shift} {
    expr {$kind | ($subband << 4) | ($layers << 9) | (($shift & 0x3F) << 14)}
}

proc ::epc::header_fields {beat} {
    dict create kind [expr {$beat & 0xF}] subband [expr {($beat >> 4) & 0x1F}] \
        layers [expr {($beat >> 9) & 0x1F}] shift [sext [expr {$beat >> 14}] 6]
}

# Channel or precoder rows, 64 beats of four lanes
proc ::epc::row_beats {re im} {
    set beats {}
    for {set index 0} {$index < 256} {incr index 4} {
        set beat 0
        for {set lane 3} {$lane >= 0} {incr lane -1} {
            set beat [expr {($beat << 32) | [pack16 [lindex $re [expr {$index + $lane}]] [lindex $im [expr {$index + $lane}]]]}]
        }
        lappend beats $beat
    }
    return $beats
}

proc ::epc::gram_message {subband layers gre gim} {
    variable KIND_GRAM
    set n [width $layers]
    set half [expr {$n / 2}]
    set beats [list [header $KIND_GRAM $subband $layers 0]]
    for {set beat 0} {$beat < $n * $n / 2} {incr beat} {
        set i [expr {$beat / $half}]
        set j [expr {2 * ($beat % $half)}]
        set low [expr {$j * $n + $i}]
        set high [expr {($j + 1) * $n + $i}]
        lappend beats [expr {([pack32 [lindex $gre $high] [lindex $gim $high]] << 64) | [pack32 [lindex $gre $low] [lindex $gim $low]]}]
    }
    return $beats
}

# Return {subband layers re im} of a Gram message
proc ::epc::gram_parse {beats} {
    set fields [header_fields [lindex $beats 0]]
    set layers [dict get $fields layers]
    set n [width $layers]
    set half [expr {$n / 2}]
    set gre [lrepeat [expr {$n * $n}] 0]
    set gim $gre
    set beat 0
    foreach data [lrange $beats 1 end] {
        set i [expr {$beat / $half}]
        set j [expr {2 * ($beat % $half)}]
        foreach col [list $j [expr {$j + 1}]] shift {0 64} {
            lset gre [expr {$col * $n + $i}] [sext [expr {$data >> $shift}] 32]
            lset gim [expr {$col * $n + $i}] [sext [expr {$data >> ($shift + 32)}] 32]
        }
        incr beat
    }
    list [dict get $fields subband] $layers $gre $gim
}

proc ::epc::eigen_message {subband layers shift vre vim dvalues} {
    variable KIND_EIGEN
    set n [width $layers]
    set groups [expr {($n + 3) / 4}]
    set beats [list [header $KIND_EIGEN $subband $layers $shift]]
    for {set i 0} {$i < $n} {incr i} {
        for {set group 0} {$group < $groups} {incr group} {
            set beat 0
            for {set lane 3} {$lane >= 0} {incr lane -1} {
                set k [expr {4 * $group + $lane}]
                set word 0
                if {$k < $n} {
                    set word [pack16 [lindex $vre [expr {$k * $n + $i}]] [lindex $vim [expr {$k * $n + $i}]]]
                }
                set beat [expr {($beat << 32) | $word}]
            }
            lappend beats $beat
        }
    }
    for {set group 0} {$group < $groups} {incr group} {
        set beat 0
        for {set lane 3} {$lane >= 0} {incr lane -1} {
            set k [expr {4 * $group + $lane}]
            set word [expr {$k < $n ? [lindex $dvalues $k] : 0}]
            set beat [expr {($beat << 32) | $word}]
        }
        lappend beats $beat
    }
    return $beats
}

# Return {subband layers shift vre vim d} of an eigenvector message
proc ::epc::eigen_parse {beats} {
    set fields [header_fields [lindex $beats 0]]
    set layers [dict get $fields layers]
    set n [width $layers]
    set groups [expr {($n + 3) / 4}]
    set vre [lrepeat [expr {$n * $n}] 0]
    set vim $vre
    for {set i 0} {$i < $n} {incr i} {
        for {set k 0} {$k < $n} {incr k} {
            set beat [lindex $beats [expr {1 + $i * $groups + $k / 4}]]
            set word [expr {$beat >> (32 * ($k % 4))}]
            lset vre [expr {$k * $n + $i}] [sext $word 16]
            lset vim [expr {$k * $n + $i}] [sext [expr {$word >> 16}] 16]
        }
    }
    set dvalues {}
    for {set k 0} {$k < $n} {incr k} {
        set beat [lindex $beats [expr {1 + $n * $groups + $k / 4}]]
        lappend dvalues [expr {($beat >> (32 * ($k % 4))) & 0x7FFFFFFF}]
    }
    list [dict get $fields subband] $layers [dict get $fields shift] $vre $vim $dvalues
}

proc ::epc::abort_message {subband layers} {
    variable KIND_ABORT
    list [header $KIND_ABORT $subband $layers 0]
}
