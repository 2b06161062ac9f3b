# Step trace of a tail case

source [file join [file dirname [file normalize [info script]]] epc_model.tcl]

set folder [lindex $argv 0]
set matrices [expr {[lindex $argv 1] eq "-matrices"}]
if {$folder eq ""} {
    puts stderr "usage: tclsh model/trace.tcl CASE_DIR \[-matrices\]"
    exit 2
}

proc read_words {path} {
    set words {}
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
        lappend words [scan $line %llx]
    }
    close $file
    return $words
}

# Print a matrix as columns of {re im} entries in hexadecimal
proc print_columns {label n re im digits} {
    for {set col 0} {$col < $n} {incr col} {
        set entries {}
        for {set row 0} {$row < $n} {incr row} {
            set index [expr {$col * $n + $row}]
            set mask [expr {(1 << (4 * $digits)) - 1}]
            lappend entries [format "%0${digits}x:%0${digits}x" \
                [expr {[lindex $re $index] & $mask}] [expr {[lindex $im $index] & $mask}]]
        }
        puts "  $label column $col: $entries"
    }
}

set setup [read_words [file join $folder setup.hex]]
lassign $setup role layers sigma2 subbands
if {$role != 2 && $role != 3} {
    puts stderr "$folder is not a tail or single case"
    exit 2
}
set n [epc::width $layers]
set chan [read_words [file join $folder chan.hex]]
set upstream {}
if {[lindex $setup 5] > 0} {
    set upstream [epc::split_messages [read_words [file join $folder up_rx.hex]]]
}

for {set subband 0} {$subband < $subbands} {incr subband} {

    # form the Gram matrix from the rows and the upstream sum
    set hre {}
    set him {}
    foreach beat [lrange $chan [expr {64 * $subband}] [expr {64 * $subband + 63}]] {
        for {set lane 0} {$lane < 4} {incr lane} {
            lappend hre [epc::sext [expr {$beat >> (32 * $lane)}] 16]
            lappend him [epc::sext [expr {$beat >> (32 * $lane + 16)}] 16]
        }
    }
    lassign [epc::gram_own $layers $hre $him] gre gim
    if {$role == 2} {
        lassign [epc::gram_parse [lindex $upstream $subband]] - - ure uim
        lassign [epc::gram_add $gre $gim $ure $uim] gre gim
    }
    puts "subband $subband"
    if {$matrices} {
        print_columns G $n $gre $gim 8
    }

    # normalize
    lassign [epc::normalize $n $gre $gim] shift gre gim
    puts "shift $shift"
    lassign [epc::identity $n] vre vim

    # run the sweeps step by step
    set schedule [epc::sweep_schedule $n]
    for {set sweep 0} {$sweep < $::epc::SWEEPS} {incr sweep} {
        set step 0
        foreach pairs $schedule {
            puts "sweep $sweep step $step"
            foreach pair $pairs {
                lassign $pair p q
                set pivot [expr {$q * $n + $p}]
                set values [epc::rotation [lindex $gre $pivot] [lindex $gim $pivot] \
                    [lindex $gre [expr {$p * $n + $p}]] [lindex $gre [expr {$q * $n + $q}]]]
                set line "  pair ($p, $q) b ([lindex $gre $pivot], [lindex $gim $pivot])"
                dict for {name value} $values {
                    append line " $name $value"
                }
                puts $line
            }
            set rotations [epc::step_rotations $n $pairs $gre $gim]
            epc::apply_step $n $rotations gre gim vre vim
            if {$matrices} {
                print_columns G $n $gre $gim 8
                print_columns V $n $vre $vim 4
            }
            incr step
        }
    }

    # divide
    for {set k 0} {$k < $n} {incr k} {
        set lambda [lindex $gre [expr {$k * $n + $k}]]
        set d [expr {$k < $layers ? [epc::divider $lambda $shift $sigma2] : 0}]
        puts "layer $k lambda $lambda D $d"
    }
}
