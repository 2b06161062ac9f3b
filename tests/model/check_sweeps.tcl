# Convergence and orthogonality after six sweeps

source [file join [file dirname [file normalize [info script]]] reference.tcl]
ref::options $argv KINV=159199

set off_bound [expr {2.0 ** -12}]
set orthogonality_bound [expr {2.0 ** -7}]
set eigenvalue_bound [expr {2.0 ** -6}]
set all_pass 1

# check the circle ordering at every width
set schedule_pass 1
for {set n 2} {$n <= 16} {incr n 2} {
    set columns {}
    for {set col 0} {$col < $n} {incr col} {
        lappend columns $col
    }
    set met [dict create]
    foreach pairs [epc::sweep_schedule $n] {
        set used {}
        foreach pair $pairs {
            lassign $pair p q
            lappend used $p $q
            dict incr met [list [expr {min($p, $q)}] [expr {max($p, $q)}]]
        }
        if {[lsort -integer $used] ne $columns} {
            set schedule_pass 0
        }
    }
    set once 1
    dict for {pair count} $met {
        if {$count != 1} {
            set once 0
        }
    }
    if {[dict size $met] != $n * ($n - 1) / 2 || !$once} {
        set schedule_pass 0
    }

    # check that the columns come home after a sweep
    set positions [epc::home_positions $n]
    for {set step 1} {$step < $n} {incr step} {
        set positions [epc::ring_shift {*}$positions]
    }
    if {$positions ne [epc::home_positions $n]} {
        set schedule_pass 0
    }
}
puts "circle ordering: every pair once a sweep and columns home after it, at L' = 2 to 16"
set all_pass [expr {[ref::result "circle ordering" $schedule_pass] && $all_pass}]

puts [format "bounds: off-diagonal %.2e, orthogonality %.2e, eigenvalues %.2e of the largest" \
    $off_bound $orthogonality_bound $eigenvalue_bound]

# Gram matrix of a random chain of four nodes, as the tail holds it
proc chain_gram {layers} {
    set n [epc::width $layers]
    set gre [lrepeat [expr {$n * $n}] 0]
    set gim $gre
    for {set node 0} {$node < 4} {incr node} {
        lassign [ref::random_channel] hre him
        lassign [epc::gram_own $layers $hre $him] sre sim
        lassign [epc::gram_add $sre $sim $gre $gim] gre gim
    }
    list $gre $gim
}

epc::seed 0x5EED0B
set runs {16 16 16 16 1 2 7 8 15}
set worst_off 0.0
set worst_orthogonality 0.0
set worst_eigenvalue 0.0
foreach layers $runs {
    set n [epc::width $layers]
    lassign [chain_gram $layers] gre gim
    lassign [epc::normalize $n $gre $gim] shift are aim
    set start [ref::from_fixed $n $are $aim 23]
    lassign [epc::identity $n] vre vim
    epc::jacobi $n are aim vre vim

    # off-diagonal Frobenius norm against the whole
    set final [ref::from_fixed $n $are $aim 23]
    set total 0.0
    set off 0.0
    for {set i 0} {$i < $n} {incr i} {
        for {set j 0} {$j < $n} {incr j} {
            lassign [lindex $final $i $j] re im
            set size [expr {$re * $re + $im * $im}]
            set total [expr {$total + $size}]
            if {$i != $j} {
                set off [expr {$off + $size}]
            }
        }
    }
    set off_ratio [expr {$total > 0 ? sqrt($off / $total) : 0.0}]

    # largest entry of V^H V - I
    set v [ref::from_fixed $n $vre $vim 15]
    set orthogonality [ref::max_abs [ref::add_diagonal [ref::multiply [ref::adjoint $v] $v] -1.0]]

    # eigenvalues against floating point
    set expected [ref::eigenvalues $start]
    set found {}
    for {set k 0} {$k < $n} {incr k} {
        lappend found [expr {[lindex $are [expr {$k * $n + $k}]] / 2.0 ** 23}]
    }
    set found [lsort -real $found]
    set largest [expr {max(abs([lindex $expected 0]), abs([lindex $expected end]))}]
    set eigenvalue_error 0.0
    foreach x $expected y $found {
        set eigenvalue_error [expr {max($eigenvalue_error, abs($x - $y) / $largest)}]
    }

    puts [format "L = %2d: shift %3d, off-diagonal %.2e, orthogonality %.2e, eigenvalues %.2e" \
        $layers $shift $off_ratio $orthogonality $eigenvalue_error]
    set worst_off [expr {max($worst_off, $off_ratio)}]
    set worst_orthogonality [expr {max($worst_orthogonality, $orthogonality)}]
    set worst_eigenvalue [expr {max($worst_eigenvalue, $eigenvalue_error)}]
}

set all_pass [expr {[ref::result "off-diagonal norm" [expr {$worst_off < $off_bound}]] && $all_pass}]
set all_pass [expr {[ref::result "orthogonality of V" [expr {$worst_orthogonality < $orthogonality_bound}]] && $all_pass}]
set all_pass [expr {[ref::result "eigenvalues" [expr {$worst_eigenvalue < $eigenvalue_bound}]] && $all_pass}]
exit [expr {!$all_pass}]
