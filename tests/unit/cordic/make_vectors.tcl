# CORDIC and divider test vectors

source [file join [file dirname [info script]] reference.tcl]

lassign $argv folder count seed
if {$folder eq ""} {
    puts stderr "usage: tclsh make_vectors.tcl FOLDER \[COUNT\] \[SEED\]"
    exit 2
}
if {$count eq ""} {
    set count 20000
}
if {$seed eq ""} {
    set seed 1
}
file mkdir $folder
expr {srand($seed)}

set one [expr {1 << 23}]

proc random_below {limit} {
    return [expr {entier(rand() * $limit)}]
}

# Signed value of random size, with the edges of the range now and then
proc random_signed {bits} {
    set roll [random_below 100]
    if {$roll == 0} {
        return [expr {-(1 << ($bits - 1))}]
    }
    if {$roll == 1} {
        return [expr {(1 << ($bits - 1)) - 1}]
    }
    if {$roll == 2} {
        return 0
    }
    set size [random_below $bits]
    set value [random_below [expr {1 << $size}]]
    if {rand() < 0.5} {
        set value [expr {-$value}]
    }
    return $value
}

proc hex {value bits} {
    return [format %0*llx [expr {($bits + 3) / 4}] [expr {$value & ((1 << $bits) - 1)}]]
}

# Off-diagonal after J^H A J, in floating point
proc residual {a e b_re b_im c s_re s_im} {
    set scale [expr {double(1 << 23)}]
    set unit [expr {double(1 << 18)}]
    set a [expr {$a / $scale}]
    set e [expr {$e / $scale}]
    set b_re [expr {$b_re / $scale}]
    set b_im [expr {$b_im / $scale}]
    set c [expr {$c / $unit}]
    set s_re [expr {$s_re / $unit}]
    set s_im [expr {$s_im / $unit}]
    set top_re [expr {$a * $s_re + $b_re * $c}]
    set top_im [expr {$a * $s_im + $b_im * $c}]
    set bottom_re [expr {$b_re * $s_re + $b_im * $s_im + $e * $c}]
    set bottom_im [expr {$b_re * $s_im - $b_im * $s_re}]
    set out_re [expr {$c * $top_re - ($s_re * $bottom_re - $s_im * $bottom_im)}]
    set out_im [expr {$c * $top_im - ($s_re * $bottom_im + $s_im * $bottom_re)}]
    return [list $out_re $out_im]
}

# directed pivots: b.re, b.im, A[p][p], A[q][q], name
set directed [list \
    [list 400000 300000 0 0 "pivot (400000, 300000)"] \
    [list 400000 300000 $one 0 "pivot (400000, 300000), d = -1"] \
    [list [expr {$one / 2}] 0 0 $one "A = \[\[0, 0.5\], \[0.5, 1\]\]"] \
    [list 838861 0 $one 0 "A\[q\]\[q\] < A\[p\]\[p\], off-diagonal 0.1"] \
    [list 0 838861 $one 0 "A\[q\]\[q\] < A\[p\]\[p\], off-diagonal 0.1j"] \
    [list 0 0 $one 0 "zero pivot"] \
    [list 0 0 0 0 "zero pivot, zero diagonal"] \
    [list -2147483648 -2147483648 -2147483648 2147483647 "full-scale pivot and distance"] \
    [list 2147483647 -2147483648 0 0 "full-scale pivot"] \
    [list 1 0 -2147483648 2147483647 "smallest pivot, largest distance"] \
    [list -1 0 0 0 "pivot -1"] \
    [list 0 -1 5 5 "pivot -j"] \
    [list -65536 65535 0 1 "pivot on the scale boundary"] \
    [list -131072 1 0 0 "pivot whose imaginary part rounds away"] \
    [list -131073 0 0 0 "negative pivot just past a boundary"] \
    [list -2 262143 0 0 "real part rounds to zero"] \
    [list -3 262143 0 0 "real part rounds to -1"] \
]

set cordic_file [open [file join $folder cordic_vectors.txt] w]
set cordic_count 0

puts "directed rotations (c and s in Q2.18, residual off-diagonal after J^H A J):"
foreach case $directed {
    lassign $case b_re b_im a e name
    lassign [reference::pair $b_re $b_im $a $e] c s_re s_im
    lassign [residual $a $e $b_re $b_im $c $s_re $s_im] left_re left_im
    puts [format "  %-44s c %7d  s (%7d, %7d)  off-diagonal (%.2e, %.2e)" \
        $name $c $s_re $s_im $left_re $left_im]
    puts $cordic_file "[hex $b_im 32][hex $b_re 32] [hex $a 32] [hex $e 32] [hex $c 20] [hex $s_im 20][hex $s_re 20]"
    incr cordic_count
}

puts "generating $count random rotations"
for {set n 0} {$n < $count} {incr n} {
    set b_re [random_signed 32]
    set b_im [random_signed 32]
    set a [random_signed 32]
    set roll [random_below 10]
    if {$roll == 0} {
        set e $a
    } elseif {$roll == 1} {
        set e [expr {$a + [random_signed 8]}]
        set e [expr {max(min($e, (1 << 31) - 1), -(1 << 31))}]
    } else {
        set e [random_signed 32]
    }
    lassign [reference::pair $b_re $b_im $a $e] c s_re s_im
    puts $cordic_file "[hex $b_im 32][hex $b_re 32] [hex $a 32] [hex $e 32] [hex $c 20] [hex $s_im 20][hex $s_re 20]"
    incr cordic_count
    if {($n + 1) % 5000 == 0} {
        puts "  [expr {$n + 1}] rotations"
    }
}
close $cordic_file

# directed divider operands: lambda, shift, sigma2, zero
set divider_directed [list \
    [list 0 0 1 0] \
    [list 0 0 4095 0] \
    [list 0 0 4096 0] \
    [list 0 0 4097 0] \
    [list 0 0 4098 0] \
    [list 4096 0 1 0] \
    [list 2147483647 -8 4294967295 0] \
    [list 2147483647 -8 1 0] \
    [list -2147483648 -8 256 0] \
    [list -1 23 256 0] \
    [list 1 1 256 0] \
    [list 3 1 256 0] \
    [list -3 1 256 0] \
    [list 2147483647 31 1 0] \
    [list 1073741824 31 1 0] \
    [list 1073741823 31 1 0] \
    [list $one 0 256 0] \
    [list $one 0 256 1] \
    [list 12345678 5 98765 1] \
]

set divider_file [open [file join $folder divider_vectors.txt] w]
set divider_count 0

proc divider_line {lambda shift sigma2 zero} {
    set d [reference::divide $lambda $shift $sigma2 $zero]
    return "$zero [hex $lambda 32] [hex $shift 6] [hex $sigma2 32] [hex $d 31]"
}

foreach case $divider_directed {
    puts $divider_file [divider_line {*}$case]
    incr divider_count
}

puts "generating $count random reciprocals"
for {set n 0} {$n < $count} {incr n} {
    set lambda [random_signed 32]
    set roll [random_below 10]
    if {$roll == 0} {
        set shift [expr {24 + [random_below 8]}]
    } else {
        set shift [expr {[random_below 32] - 8}]
    }
    set sigma2 [expr {[random_below [expr {1 << [random_below 33]}]] + 1}]
    set sigma2 [expr {min($sigma2, (1 << 32) - 1)}]
    set zero [expr {[random_below 10] == 0}]
    puts $divider_file [divider_line $lambda $shift $sigma2 $zero]
    incr divider_count
}
close $divider_file

puts "wrote $cordic_count rotations and $divider_count reciprocals to $folder"
