# Tile workload case

source [file join [file dirname [file normalize [info script]]] epc_model.tcl]

set output [lindex $argv 0]
if {$output eq "" || [llength $argv] > 1} {
    puts stderr "usage: tclsh model/make_tile_workload.tcl CASES_DIR"
    exit 2
}
set started [clock milliseconds]

# tile under test t1, its partner b1 and the ring source b0
set tile 1
set partner 9
set previous 8

set codes {CONFIG 1 GRAM 2 UADD 3 READ 4 RDV 5 MAXC 6 SHIFT 7 PAIRS 8 APPLY 9
    TURN 10 VLOAD 11 DLOAD 12 YACC 13 PACC 14 RDY 15}

# Read hexadecimal words, one a line
proc read_words {path} {
    set words {}
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
        lappend words [scan $line %llx]
    }
    close $file
    return $words
}

# Write hexadecimal words, one a line, or a single 0 for none
proc write_words {path digits words} {
    set file [open $path w]
    if {[llength $words] == 0} {
        puts $file 0
    }
    foreach word $words {
        puts $file [format "%0${digits}llx" $word]
    }
    close $file
}

# Put an operation on the bus in a cycle of its own
proc issue {cycle name idx sel data} {
    global bus codes
    if {[info exists bus($cycle)]} {
        error "two operations in cycle $cycle"
    }
    set bus($cycle) [list [dict get $codes $name] $idx $sel $data]
}

# Record a gather result of the tile under test
proc gather {cycle data} {
    global gathered
    if {[dict exists $gathered $cycle]} {
        error "two gather results in cycle $cycle"
    }
    dict set gathered $cycle $data
}

# Note a failed self-check
proc check {name expected actual} {
    global failures
    if {$expected != $actual} {
        lappend failures "$name: expected $expected, got $actual"
    }
}

# Return {re im} of 16-bit word n of a bus value
proc entry16 {data n} {
    set word [expr {$data >> (32 * $n)}]
    list [epc::sext $word 16] [epc::sext [expr {$word >> 16}] 16]
}

# Return {re im} of 32-bit pair n of a bus value
proc entry32 {data n} {
    set word [expr {$data >> (64 * $n)}]
    list [epc::sext $word 32] [epc::sext [expr {$word >> 32}] 32]
}

# Pack row r of column k as {V entry, G entry}
proc row_word {n gre gim vre vim k r} {
    set index [expr {$k * $n + $r}]
    expr {([epc::pack16 [lindex $vre $index] [lindex $vim $index]] << 64) |
        [epc::pack32 [lindex $gre $index] [lindex $gim $index]]}
}

# Pack {s.im, s.re, c} into 60 bits
proc coefficient_word {c sre sim} {
    expr {(($sim & 0xFFFFF) << 40) | (($sre & 0xFFFFF) << 20) | ($c & 0xFFFFF)}
}

# Build the READ rows: p in t_k, p and q in b_k (tile 8 + k)
proc read_word {top bottom} {
    set data 0
    for {set k 0} {$k < [llength $top]} {incr k} {
        set p [lindex $top $k]
        set q [lindex $bottom $k]
        set data [expr {$data | ($p << (4 * $k)) | ($p << (4 * (8 + $k))) |
            ($q << (4 * (8 + $k) + 64))}]
    }
    return $data
}

# Return {pair side} of the row that an APPLY sends to the partner, side 0
# for p' and 1 for q', or nothing
proc sent_row {pair substep last} {
    if {$pair == 0 && $substep < 2} {
        return [list 0 $substep]
    }
    if {$pair < $last && $substep in {2 3}} {
        return [list [expr {$pair + 1}] [expr {$substep - 2}]]
    }
    return {}
}

# Return {pair side} of the row whose last term an APPLY carries, or nothing
proc finished_row {pair substep last} {
    if {$pair > 0 && $substep in {2 3}} {
        return [list [expr {$pair - 1}] [expr {$substep - 2}]]
    }
    if {$pair == $last && $substep in {4 5}} {
        return [list $pair [expr {$substep - 4}]]
    }
    return {}
}

# Read the first subband of the workload case
set case [file join $output workload]
lassign [read_words [file join $case setup.hex]] role layers sigma2
if {$role != 2 || $layers != 16} {
    puts stderr "$case is not a tail case at L = 16"
    exit 2
}
set n [epc::width $layers]
set m [expr {$n / 2}]
set last_pair [expr {$m - 1}]

set hre {}
set him {}
foreach beat [lrange [read_words [file join $case chan.hex]] 0 63] {
    for {set lane 0} {$lane < 4} {incr lane} {
        lassign [entry16 $beat $lane] re im
        lappend hre $re
        lappend him $im
    }
}
lassign [epc::channel_lanes $layers $hre $him] hre him

set message [lrange [read_words [file join $case up_rx.hex]] 0 [expr {$n * $n / 2}]]
set header [epc::header_fields [lindex $message 0]]
if {[dict get $header kind] != $::epc::KIND_GRAM || [dict get $header layers] != $layers} {
    puts stderr "$case: the first upstream message is not a Gram message at L = $layers"
    exit 2
}
set precoder [lrange [read_words [file join $case prec.hex]] 0 63]

# Model of the subband
lassign [epc::gram_own $layers $hre $him] sre sim
lassign [epc::gram_parse $message] - - ure uim
lassign [epc::gram_add $sre $sim $ure $uim] model_re model_im
set model [epc::decompose $layers $sigma2 $model_re $model_im]

set gathered [dict create]
set pair_in {}
set pair_out {}
set ring_in {}
set ring_out {}
set failures {}

# Columns as the tiles hold them, tile k on column k until the sweeps
set top {}
set bottom {}
for {set k 0} {$k < $m} {incr k} {
    lappend top $k
    lappend bottom [expr {$m + $k}]
}
set gre [lrepeat [expr {$n * $n}] 0]
set gim $gre

# CONFIG
issue 0 CONFIG 0 0 [expr {$n | (1 << 5)}]

# Gram sum, the fill slot then antenna pairs
set cycle 7
set first_gram $cycle
set own [lrepeat $n {0 0}]
set captured $own
for {set slot 0} {$slot <= 16} {incr slot} {
    set idx [expr {$slot == 0 ? 15 : 0}]
    for {set sel 0} {$sel < $m} {incr sel} {
        set data 0
        foreach word {3 2 1 0} {
            set antenna [expr {$word < 2 ? $slot - 1 : $slot}]
            set layer [expr {2 * $sel + $word % 2}]
            set value 0
            if {$antenna >= 0 && $antenna < 16} {
                set index [expr {16 * $antenna + $layer}]
                set value [epc::pack16 [lindex $hre $index] [lindex $him $index]]
            }
            set data [expr {($data << 32) | $value}]
        }
        issue $cycle GRAM $idx $sel $data

        # add the lower antenna, capture the upper one
        for {set k 0} {$k < $n} {incr k} {
            if {$sel == 0} {
                lset own $k [lindex $captured $k]
            }
            if {$idx != 15} {
                foreach word {0 1} {
                    set index [expr {$k * $n + 2 * $sel + $word}]
                    lassign [epc::mac [list [lindex $gre $index] [lindex $gim $index]] \
                        [epc::conj [entry16 $data $word]] [lindex $own $k] 7] re im
                    lset gre $index $re
                    lset gim $index $im
                }
            }
            if {$k / 2 == $sel} {
                lset captured $k [entry16 $data [expr {2 + $k % 2}]]
            }
        }
        incr cycle
    }
}
if {$gre ne $sre || $gim ne $sim} {
    lappend failures "own Gram sum differs from the model"
}
puts "Gram sum: [expr {$cycle - $first_gram}] operations from cycle $first_gram"

# Upstream sum, one idle cycle after the last GRAM
incr cycle
set first_uadd $cycle
set beat 0
foreach data [lrange $message 1 end] {
    set row [expr {$beat / $m}]
    set column [expr {2 * ($beat % $m)}]
    issue $cycle UADD $row $column $data
    foreach k [list $column [expr {$column + 1}]] half {0 1} {
        set index [expr {$k * $n + $row}]
        lassign [entry32 $data $half] re im
        lset gre $index [expr {sat([lindex $gre $index] + $re, 32)}]
        lset gim $index [expr {sat([lindex $gim $index] + $im, 32)}]
        if {$k == $tile} {
            gather [expr {$cycle + 6}] [epc::pack32 [lindex $gre $index] [lindex $gim $index]]
        }
    }
    incr beat
    incr cycle
}
if {$gre ne $model_re || $gim ne $model_im} {
    lappend failures "Gram matrix after the upstream sum differs from the model"
}
puts "upstream sum: $beat operations from cycle $first_uadd"

# MAXC, 5 cycles after the last UADD
set maxc [expr {$cycle + 4}]
issue $maxc MAXC 0 0 0
set largest 0
for {set k 0} {$k < $n} {incr k} {
    set column_largest 0
    foreach value [concat [lrange $gre [expr {$k * $n}] [expr {$k * $n + $n - 1}]] \
            [lrange $gim [expr {$k * $n}] [expr {$k * $n + $n - 1}]]] {
        set column_largest [expr {max($column_largest, min(abs($value), 0x7FFFFFFF))}]
    }
    if {$k == $tile} {
        gather [expr {$maxc + 19}] $column_largest
    }
    set largest [expr {$largest | $column_largest}]
}
set shift [expr {$largest == 0 ? 0 : 23 - msb($largest)}]
check "shift" [dict get $model shift] $shift

# SHIFT, once the sequencer has the MAXC results of every tile: 19 cycles
# to the gather outputs, two gather stages, a decision and two cycles to
# the tiles' pins
set shift_cycle [expr {$maxc + 24}]
issue $shift_cycle SHIFT 0 0 [expr {$shift & 0x3F}]
set are {}
set aim {}
foreach re $gre im $gim {
    lappend are [expr {scale($re, $shift)}]
    lappend aim [expr {scale($im, $shift)}]
}
puts "normalization: MAXC in cycle $maxc, SHIFT $shift in cycle $shift_cycle"

# Jacobi sweeps, the first READ 17 cycles after SHIFT
lassign [epc::identity $n] vre vim
set read [expr {$shift_cycle + 17}]
set first_read $read
set schedule [epc::sweep_schedule $n]
set steps 0
for {set sweep 0} {$sweep < $::epc::SWEEPS} {incr sweep} {
    foreach expected $schedule {
        set pairs {}
        foreach p $top q $bottom {
            lappend pairs [list $p $q]
        }
        if {$pairs ne $expected} {
            lappend failures "sweep $sweep: tags $pairs are not the model's pairs $expected"
        }

        # READ, row p in t_k, rows p and q in b_k
        issue $read READ 0 0 [read_word $top $bottom]
        set column [lindex $top $tile]
        gather [expr {$read + 2}] [expr {([epc::pack32 [lindex $are [expr {$column * $n}]] \
            [lindex $aim [expr {$column * $n}]]] << 64) | [epc::pack32 \
            [lindex $are [expr {$column * $n + $column}]] [lindex $aim [expr {$column * $n + $column}]]]}]

        # PAIRS with each odd pair from the CORDIC unit
        set rotations [epc::step_rotations $n $pairs $are $aim]
        set words {}
        foreach rotation $rotations {
            lappend words [coefficient_word {*}[lrange $rotation 2 4]]
        }
        for {set k 0} {$k < $m} {incr k 2} {
            issue [expr {$read + 48 + $k}] PAIRS $k 0 \
                [expr {([lindex $words [expr {$k + 1}]] << 64) | [lindex $words $k]}]
        }

        # APPLY, six sub-steps a row pair with the next pair's rows
        set first_apply [expr {$read + 55}]
        set applied {}
        for {set pair 0} {$pair < $m} {incr pair} {
            set data [expr {[lindex $words $pair] | ([lindex $top $pair] << 64) |
                ([lindex $bottom $pair] << 68)}]
            if {$pair < $last_pair} {
                set data [expr {$data | ([lindex $top [expr {$pair + 1}]] << 72) |
                    ([lindex $bottom [expr {$pair + 1}]] << 76) | (1 << 80)}]
            }
            for {set substep 0} {$substep < 6} {incr substep} {
                issue [expr {$first_apply + 6 * $pair + $substep}] APPLY $pair $substep $data
            }

            # take the rotation back from the bus
            lappend applied [list [expr {($data >> 64) & 0xF}] [expr {($data >> 68) & 0xF}] \
                [epc::sext $data 20] [epc::sext [expr {$data >> 20}] 20] \
                [epc::sext [expr {$data >> 40}] 20]]
        }
        set before [list $are $aim $vre $vim]
        epc::apply_step $n $applied are aim vre vim

        # partner rows before the step, ring rows after it
        set own_column [lindex $top $tile]
        set partner_column [lindex $bottom [expr {$partner - 8}]]
        set previous_column [lindex $bottom [expr {$previous - 8}]]
        for {set pair 0} {$pair < $m} {incr pair} {
            for {set substep 0} {$substep < 6} {incr substep} {
                set apply [expr {$first_apply + 6 * $pair + $substep}]
                set sent [sent_row $pair $substep $last_pair]
                if {$sent ne {}} {
                    lassign $sent row_pair side
                    set row [lindex [list [lindex $top $row_pair] [lindex $bottom $row_pair]] $side]
                    lappend pair_out [list [expr {$apply + 2}] 0 $row \
                        [row_word $n {*}$before $own_column $row]]
                    lappend pair_in [list [expr {$apply + 2}] 0 $row \
                        [row_word $n {*}$before $partner_column $row]]
                }
                set finished [finished_row $pair $substep $last_pair]
                if {$finished ne {}} {
                    lassign $finished row_pair side
                    set row [lindex [list [lindex $top $row_pair] [lindex $bottom $row_pair]] $side]
                    lappend ring_out [list [expr {$apply + 6}] $own_column $row \
                        [row_word $n $are $aim $vre $vim $own_column $row]]
                    lappend ring_in [list [expr {$apply + 6}] $previous_column $row \
                        [row_word $n $are $aim $vre $vim $previous_column $row]]
                }
            }
        }

        # TURN after the drain, then the ring moves the columns
        set last_turn [expr {$first_apply + 6 * $m - 1 + 6}]
        issue $last_turn TURN 0 0 1
        lassign [epc::ring_shift $top $bottom] top bottom
        set read [expr {$last_turn + 1}]
        incr steps
    }
}
if {$are ne [dict get $model are] || $aim ne [dict get $model aim] ||
        $vre ne [dict get $model vre] || $vim ne [dict get $model vim]} {
    lappend failures "matrices after the sweeps differ from the model"
}
puts "Jacobi: $steps steps from cycle $first_read, last TURN in cycle $last_turn"

# READ of the eigenvalues, columns home
set eigen_read $read
issue $eigen_read READ 0 0 [read_word $top $bottom]
set index [expr {$tile * $n + $tile}]
set word [epc::pack32 [lindex $are $index] [lindex $aim $index]]
gather [expr {$eigen_read + 2}] [expr {([epc::pack32 [lindex $are [expr {$tile * $n}]] \
    [lindex $aim [expr {$tile * $n}]]] << 64) | $word}]
check "eigenvalue of t$tile" [lindex [dict get $model are] $index] [epc::sext $word 32]

# divider on every eigenvalue
set dvalues {}
for {set k 0} {$k < $n} {incr k} {
    lappend dvalues [expr {$k < $layers ?
        [epc::divider [lindex $are [expr {$k * $n + $k}]] $shift $sigma2] : 0}]
}
if {$dvalues ne [dict get $model d]} {
    lappend failures "D differs from the model"
}

# RDV a row every 7 cycles, its VLOADs 8 to 11 cycles after it
set first_rdv [expr {$eigen_read + 22}]
set groups [expr {($n + 3) / 4}]
set loaded [lrepeat $n {0 0}]
for {set row 0} {$row < $n} {incr row} {
    set rdv [expr {$first_rdv + 7 * $row}]
    issue $rdv RDV $row 0 0
    set index [expr {$tile * $n + $row}]
    gather [expr {$rdv + 2}] [epc::pack16 [lindex $vre $index] [lindex $vim $index]]
    for {set group 0} {$group < $groups} {incr group} {
        set data 0
        for {set lane 3} {$lane >= 0} {incr lane -1} {
            set index [expr {(4 * $group + $lane) * $n + $row}]
            set data [expr {($data << 32) | [epc::pack16 [lindex $vre $index] [lindex $vim $index]]}]
        }
        issue [expr {$rdv + 8 + $group}] VLOAD $row $group $data
        if {$row == $tile} {
            for {set lane 0} {$lane < 4} {incr lane} {
                lset loaded [expr {4 * $group + $lane}] [entry16 $data $lane]
            }
        }
    }
}

# DLOAD after the V rows
set first_dload [expr {$first_rdv + 118}]
set dloaded {}
for {set group 0} {$group < $groups} {incr group} {
    set data 0
    for {set lane 3} {$lane >= 0} {incr lane -1} {
        set data [expr {($data << 32) | [lindex $dvalues [expr {4 * $group + $lane}]]}]
    }
    issue [expr {$first_dload + $group}] DLOAD 0 $group $data
    for {set lane 0} {$lane < 4} {incr lane} {
        lappend dloaded [expr {($data >> (32 * $lane)) & 0x7FFFFFFF}]
    }
}
puts "eigenvalues, V and D: READ in cycle $eigen_read, RDV from $first_rdv, VLOAD from [expr {$first_rdv + 8}], DLOAD from $first_dload"

# Y and P stages, the first YACC 7 cycles into the stage
set stage [expr {$first_dload + $groups}]
set pacc_end 0
set pending_rdy {}
for {set pair 0} {$pair < 8} {incr pair} {
    set antenna [expr {2 * $pair}]

    # YACC, with the previous pair's RDY of P in the feeder's hole
    set t [lrepeat $n {{0 0} {0 0}}]
    for {set idx 0} {$idx < $n} {incr idx} {
        if {$pair == 0} {
            set yacc [expr {$stage + 7 + $idx}]
        } else {
            set yacc [expr {$pacc_end + 1 + $idx + ($idx >= 4)}]
        }
        if {$pair == 0 && $idx == 0} {
            set first_yacc $yacc
        }
        set data 0
        foreach u {1 0} {
            set index [expr {16 * ($antenna + $u) + $idx}]
            set data [expr {($data << 32) | [epc::pack16 [lindex $hre $index] [lindex $him $index]]}]
        }
        issue $yacc YACC $idx [expr {$idx == $n - 1}] $data
        for {set k 0} {$k < $n} {incr k} {
            set index [expr {$k * $n + $idx}]
            set v [list [lindex $vre $index] [lindex $vim $index]]
            set sums {}
            foreach u {0 1} {
                lappend sums [epc::mac [lindex $t $k $u] [entry16 $data $u] $v 7]
            }
            lset t $k $sums
        }
    }
    if {$pending_rdy ne {}} {
        issue [expr {$pacc_end + 5}] RDY 0 0 0
        gather [expr {$pacc_end + 7}] $pending_rdy
    }

    # Y of every tile, RDY 10 cycles after the last YACC
    set y {}
    for {set k 0} {$k < $n} {incr k} {
        set values {}
        foreach u {0 1} {
            lassign [lindex $t $k $u] tre tim
            set t20 [list [expr {sat(rne($tre, 10), 20)}] [expr {sat(rne($tim, 10), 20)}]]
            lassign [epc::cmul $t20 [list [lindex $dloaded $k] 0] 10] yre yim
            lappend values [epc::pack32 [expr {sat($yre, 32)}] [expr {sat($yim, 32)}]]
        }
        lappend y [expr {([lindex $values 1] << 64) | [lindex $values 0]}]
    }
    set rdy [expr {$yacc + 10}]
    issue $rdy RDY 0 0 0
    gather [expr {$rdy + 2}] [lindex $y $tile]

    # PACC of every layer's Y, one a cycle after the gather register takes it
    set acc {{0 0} {0 0}}
    for {set k 0} {$k < $n} {incr k} {
        set pacc [expr {$rdy + 7 + $k}]
        set data [lindex $y $k]
        issue $pacc PACC $k [expr {$k == $n - 1}] $data
        foreach u {0 1} {
            lset acc $u [epc::mac [lindex $acc $u] [entry32 $data $u] [epc::conj [lindex $loaded $k]] 15]
        }
    }
    set pacc_end $pacc

    # P of layer t1 against the model's precoder rows
    set pending_rdy 0
    foreach u {0 1} {
        lassign [lindex $acc $u] re im
        set value [epc::pack16 [expr {sat(rne($re, 8), 16)}] [expr {sat(rne($im, 8), 16)}]]
        set pending_rdy [expr {$pending_rdy | ($value << (64 * $u))}]
        set beat [lindex $precoder [expr {4 * ($antenna + $u) + $tile / 4}]]
        check "P\[[expr {$antenna + $u}]\]\[$tile\]" [expr {($beat >> (32 * ($tile % 4))) & 0xFFFFFFFF}] $value
    }
}
set last_rdy [expr {$pacc_end + 5}]
issue $last_rdy RDY 0 0 0
gather [expr {$last_rdy + 2}] $pending_rdy
puts "Y and P stages: 8 antenna pairs from cycle $stage, first YACC in cycle $first_yacc, last RDY in cycle $last_rdy"

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "self-checks failed, nothing written"
    exit 1
}
puts "self-checks: shift $shift, eigenvalue of t$tile, 16 P values of layer $tile equal the model"

# Bus lines, idle cycles keeping the last operand fields
set lines {}
set fields {0 0 0 0}
for {set cycle 0} {$cycle <= $last_rdy} {incr cycle} {
    set valid [info exists bus($cycle)]
    if {$valid} {
        set fields $bus($cycle)
    }
    lassign $fields op idx sel data
    lappend lines [expr {($valid << 140) | ($op << 136) | ($idx << 132) | ($sel << 128) | $data}]
}

# Write the case
set folder [file join $output tile_workload]
file mkdir $folder
set results {}
foreach cycle [lsort -integer [dict keys $gathered]] {
    lappend results [expr {($cycle << 128) | [dict get $gathered $cycle]}]
}
set streams {}
foreach stream {pair_in ring_in pair_out ring_out} {
    set words {}
    foreach item [lsort -integer -index 0 [set $stream]] {
        lassign $item cycle tag row data
        lappend words [expr {($cycle << 112) | ($tag << 104) | ($row << 96) | $data}]
    }
    dict set streams $stream $words
}
set setup [list $tile $n 1 [llength $lines] [llength $results]]
foreach stream {pair_in ring_in pair_out ring_out} {
    lappend setup [llength [dict get $streams $stream]]
}
write_words [file join $folder setup.hex] 8 $setup
write_words [file join $folder ops.hex] 36 $lines
write_words [file join $folder gather.hex] 36 $results
foreach stream {pair_in ring_in pair_out ring_out} {
    write_words [file join $folder $stream.hex] 32 [dict get $streams $stream]
}
puts [format "wrote %s: %d cycles, gather %d, pair_in %d, ring_in %d, pair_out %d, ring_out %d (%.1f s)" \
    $folder {*}[lrange $setup 3 end] [expr {([clock milliseconds] - $started) / 1000.0}]]
