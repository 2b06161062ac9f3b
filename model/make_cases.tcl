# Test vector generator

source [file join [file dirname [file normalize [info script]]] epc_model.tcl]

# name, role, L, subbands, sigma2, seed, channel kind
set cases {
    workload  tail   16 4 0x00100000 0x00C0FFEE uniform
    relay     middle 16 2 0x00100000 0x00000101 uniform
    partial   middle  8 2 0x00100000 0x00000102 uniform
    head      head   16 2 0x00100000 0x00000103 uniform
    single    single 16 1 0x00100000 0x00000104 uniform
    layers_1  tail    1 1 0x00100000 0x00000201 uniform
    layers_2  tail    2 1 0x00100000 0x00000202 uniform
    layers_7  tail    7 1 0x00100000 0x00000207 uniform
    layers_8  tail    8 1 0x00100000 0x00000208 uniform
    layers_15 tail   15 1 0x00100000 0x0000020F uniform
    zero      tail   16 1 0x00000100 0x00000300 zero
    fullscale tail   16 1 0x00100000 0x00000301 fullscale
    equalcols tail    4 1 0x00000001 0x00000302 equalcols
    mismatch  middle 16 3 0x00100000 0x00000303 uniform
    sigma     tail    3 1 0x001FFFFF 0x00000304 equalcols
    negative  tail   12 1 0x00100000 0x00000306 negative
    saturate  middle 16 1 0x00100000 0x00000305 saturate
    middle_11 middle 11 2 0x00100000 0x00000105 uniform
}

set role_codes {middle 0 head 1 tail 2 single 3}

# Channel rows of one node and subband
proc channel {kind} {
    set hre {}
    set him {}
    for {set index 0} {$index < 256} {incr index} {
        switch -- $kind {
            zero {
                lappend hre 0
                lappend him 0
            }
            fullscale {

                # hold layer 0 at -1 - j, so that G[0][0] reaches its limit
                if {$index % 16 == 0} {
                    lappend hre -32768
                    lappend him -32768
                } else {
                    lappend hre [expr {[epc::random32] & 0x8000 ? -32768 : 32767}]
                    lappend him [expr {[epc::random32] & 0x8000 ? -32768 : 32767}]
                }
            }
            default {
                lappend hre [epc::random16]
                lappend him [epc::random16]
            }
        }
    }
    if {$kind eq "equalcols"} {
        for {set a 0} {$a < 16} {incr a} {
            lset hre [expr {$a * 16 + 1}] [lindex $hre [expr {$a * 16}]]
            lset him [expr {$a * 16 + 1}] [lindex $him [expr {$a * 16}]]
        }
    }
    if {$kind eq "negative"} {
        for {set a 0} {$a < 16} {incr a} {
            lset hre [expr {$a * 16 + 5}] 0
            lset him [expr {$a * 16 + 5}] 0
        }
    }
    list $hre $him
}

# Upstream sum for the saturate case. Two components in three push the
# node's own sum past the Q9.23 limit on the side of their sign, and the
# third lies near the other limit without reaching it.
proc near_limit {layers sre sim} {
    set n [epc::width $layers]
    set limit [expr {(1 << 31) - 1}]
    set ure {}
    set uim {}
    for {set j 0} {$j < $n} {incr j} {
        for {set i 0} {$i < $n} {incr i} {
            set index [expr {$j * $n + $i}]
            set values {}
            foreach part {0 1} own [list [lindex $sre $index] [lindex $sim $index]] {
                set sign [expr {$own > 0 ? 1 : -1}]
                if {$own == 0} {
                    lappend values 0
                } elseif {($i + $j + $part) % 3 == 0} {
                    lappend values [expr {-$sign * ($limit - (1 << 26))}]
                } else {
                    lappend values [expr {$sign * ($limit - abs($own) / 2)}]
                }
            }
            lappend ure [lindex $values 0]
            lappend uim [lindex $values 1]
        }
    }
    list $ure $uim
}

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

set output [lindex $argv 0]
if {$output eq ""} {
    puts stderr "usage: tclsh model/make_cases.tcl OUTPUT_DIR \[CASE ...\]"
    exit 2
}
set selected [lrange $argv 1 end]

foreach {name role layers subbands sigma2 seed kind} $cases {
    if {[llength $selected] > 0 && $name ni $selected} {
        continue
    }
    set started [clock milliseconds]
    epc::seed $seed

    # place the node under test in a chain of four, or alone
    switch -- $role {
        single {
            set roles {single}
            set position 0
        }
        head {
            set roles {head middle middle tail}
            set position 0
        }
        middle {
            set roles {head middle middle tail}
            set position 1
        }
        tail {
            set roles {head middle middle tail}
            set position 3
        }
    }

    set streams [dict create chan {} up_rx {} dn_rx {} dn_tx {} up_tx {} prec {}]
    for {set subband 0} {$subband < $subbands} {incr subband} {
        set nodes {}
        foreach node_role $roles {
            lassign [channel $kind] hre him
            set node_layers $layers

            # make the head of the mismatch case send subband 1 at L = 8
            if {$name eq "mismatch" && $subband == 1 && $node_role eq "head"} {
                set node_layers 8
            }
            lappend nodes [dict create role $node_role layers $node_layers \
                sigma2 $sigma2 hre $hre him $him]
        }

        # let the head send a sum that saturates at the node under test
        if {$kind eq "saturate"} {
            set node [lindex $nodes $position]
            lassign [epc::gram_own $layers [dict get $node hre] [dict get $node him]] sre sim
            lset nodes 0 [dict replace [lindex $nodes 0] sum [near_limit $layers $sre $sim]]
        }

        # Set G[5][5] to -2^31, which layer 5 left at zero, so that the
        # largest magnitude is that of the most negative component.
        if {$kind eq "negative"} {
            set node [lindex $nodes 0]
            lassign [epc::gram_own $layers [dict get $node hre] [dict get $node him]] sre sim
            lset sre [expr {5 * [epc::width $layers] + 5}] [expr {-(1 << 31)}]
            lset nodes 0 [dict replace $node sum [list $sre $sim]]
        }
        set result [lindex [epc::chain_subband $nodes $subband] $position]
        set node [lindex $nodes $position]

        dict lappend streams chan {*}[epc::row_beats [dict get $node hre] [dict get $node him]]
        foreach stream {up_rx dn_rx dn_tx up_tx} {
            foreach message [dict get $result $stream] {
                dict lappend streams $stream {*}$message
            }
        }
        dict lappend streams prec {*}[dict get $result prec]
    }

    # write the case
    set folder [file join $output $name]
    file mkdir $folder
    set setup [list [dict get $role_codes $role] $layers $sigma2 $subbands]
    foreach stream {chan up_rx dn_rx dn_tx up_tx prec} {
        lappend setup [llength [dict get $streams $stream]]
    }
    lappend setup 0 $seed
    write_words [file join $folder setup.hex] 8 $setup
    foreach stream {chan up_rx dn_rx dn_tx up_tx prec} {
        write_words [file join $folder $stream.hex] 32 [dict get $streams $stream]
    }

    puts [format "%-10s %-6s L %2d, %d subbands: chan %3d, up_rx %3d, dn_rx %3d, dn_tx %3d, up_tx %3d, prec %3d (%.1f s)" \
        $name $role $layers $subbands {*}[lrange $setup 4 9] \
        [expr {([clock milliseconds] - $started) / 1000.0}]]
}
