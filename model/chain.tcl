# Node roles and chains

# Run one subband through a chain. Each node is a dict with role (head,
# middle, tail or single), layers, sigma2, hre and him. Returns one dict a
# node with its link streams (lists of messages, each a list of beats) and
# its precoder rows (a list of beats, empty when the subband is aborted).
proc ::epc::chain_subband {nodes subband} {
    set count [llength $nodes]
    set results {}
    foreach node $nodes {
        lappend results [dict create up_rx {} dn_rx {} dn_tx {} up_tx {} \
            prec {} aborted 0]
    }

    # forward pass, Gram messages downstream
    set message {}
    set eigen {}
    for {set index 0} {$index < $count} {incr index} {
        set node [lindex $nodes $index]
        set role [dict get $node role]
        set layers [dict get $node layers]
        set result [lindex $results $index]
        lassign [gram_own $layers [dict get $node hre] [dict get $node him]] sre sim
        set outgoing {}

        if {$role in {head single}} {
            set gre $sre
            set gim $sim

            # A head can send a given sum in place of its own, so that a
            # case reaches values that no chain of four produces.
            if {[dict exists $node sum]} {
                lassign [dict get $node sum] gre gim
            }
        } else {
            dict lappend result up_rx $message
            set fields [header_fields [lindex $message 0]]
            if {[dict get $fields kind] == $::epc::KIND_ABORT} {
                dict set result aborted 1
                set outgoing $message
            } elseif {[dict get $fields layers] != $layers} {
                dict set result aborted 1
                set outgoing [abort_message $subband $layers]
                dict lappend result up_tx $outgoing
            } else {
                lassign [gram_parse $message] - - ure uim
                lassign [gram_add $sre $sim $ure $uim] gre gim
                set outgoing [gram_message $subband $layers $gre $gim]
            }
        }

        if {$role in {head middle}} {
            if {$outgoing eq {}} {
                set outgoing [gram_message $subband $layers $gre $gim]
            }
            dict lappend result dn_tx $outgoing
        } elseif {![dict get $result aborted]} {
            set tail [decompose $layers [dict get $node sigma2] $gre $gim]
            set eigen [eigen_message $subband $layers [dict get $tail shift] \
                [dict get $tail vre] [dict get $tail vim] [dict get $tail d]]
            if {$role eq "tail"} {
                dict lappend result up_tx $eigen
            }
        }
        lset results $index $result
        set message $outgoing
    }

    # return pass, eigenvector and abort messages upstream
    set upward [dict get [lindex $results end] up_tx]
    for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
        set node [lindex $nodes $index]
        set result [lindex $results $index]
        if {$index < $count - 1} {
            foreach message $upward {
                dict lappend result dn_rx $message
                set fields [header_fields [lindex $message 0]]
                if {[dict get $fields kind] == $::epc::KIND_ABORT} {
                    dict set result aborted 1
                } else {
                    set eigen $message
                }
                if {[dict get $node role] ne "head"} {
                    dict lappend result up_tx $message
                }
            }
        }

        # form the precoder rows of a subband still in flight
        if {![dict get $result aborted] && $eigen ne {}} {
            lassign [eigen_parse $eigen] - layers - vre vim dvalues
            lassign [precoder $layers [dict get $node hre] [dict get $node him] \
                $vre $vim $dvalues] pre pim
            dict set result prec [row_beats $pre $pim]
        }
        set upward [dict get $result up_tx]
        lset results $index $result
    }
    return $results
}

# Split a beat stream into messages by their headers
proc ::epc::split_messages {beats} {
    set messages {}
    set index 0
    while {$index < [llength $beats]} {
        set fields [header_fields [lindex $beats $index]]
        set n [width [dict get $fields layers]]
        set groups [expr {($n + 3) / 4}]
        switch -- [dict get $fields kind] {
            1 {
                set length [expr {1 + $n * $n / 2}]
            }
            2 {
                set length [expr {1 + ($n + 1) * $groups}]
            }
            3 {
                set length 1
            }
            default {
                error "unknown message kind in beat $index"
            }
        }
        lappend messages [lrange $beats $index [expr {$index + $length - 1}]]
        incr index $length
    }
    return $messages
}

# One node alone, from its channel rows and the messages that reach it.
# Returns a dict of the dn_tx, up_tx and prec beat streams.
proc ::epc::node_run {role layers sigma2 first chan up_rx dn_rx} {
    set upstream [split_messages $up_rx]
    set returned [dict create]
    foreach message [split_messages $dn_rx] {
        dict lappend returned [dict get [header_fields [lindex $message 0]] subband] $message
    }
    set outputs [dict create dn_tx {} up_tx {} prec {}]

    for {set start 0} {$start < [llength $chan]} {incr start 64} {
        set subband [expr {($first + $start / 64) % 18}]

        # unpack the rows of this subband
        set hre {}
        set him {}
        foreach beat [lrange $chan $start [expr {$start + 63}]] {
            for {set lane 0} {$lane < 4} {incr lane} {
                lappend hre [sext [expr {$beat >> (32 * $lane)}] 16]
                lappend him [sext [expr {$beat >> (32 * $lane + 16)}] 16]
            }
        }
        lassign [gram_own $layers $hre $him] gre gim
        set aborted 0
        set eigen {}

        # forward pass
        if {$role in {middle tail}} {
            set message [lindex $upstream 0]
            set upstream [lrange $upstream 1 end]
            set fields [header_fields [lindex $message 0]]
            if {[dict get $fields kind] == $::epc::KIND_ABORT} {
                set aborted 1
                set outgoing $message
            } elseif {[dict get $fields layers] != $layers} {
                set aborted 1
                set outgoing [abort_message $subband $layers]
                dict lappend outputs up_tx {*}$outgoing
            } else {
                lassign [gram_parse $message] - - ure uim
                lassign [gram_add $gre $gim $ure $uim] gre gim
                set outgoing [gram_message $subband $layers $gre $gim]
            }
            if {$role eq "middle"} {
                dict lappend outputs dn_tx {*}$outgoing
            }
        } elseif {$role eq "head"} {
            dict lappend outputs dn_tx {*}[gram_message $subband $layers $gre $gim]
        }
        if {$aborted} {
            continue
        }

        # eigenvectors, own or returned
        if {$role in {tail single}} {
            set tail [decompose $layers $sigma2 $gre $gim]
            set eigen [eigen_message $subband $layers [dict get $tail shift] \
                [dict get $tail vre] [dict get $tail vim] [dict get $tail d]]
            if {$role eq "tail"} {
                dict lappend outputs up_tx {*}$eigen
            }
        } else {
            set queue [expr {[dict exists $returned $subband] ? [dict get $returned $subband] : {}}]
            set eigen [lindex $queue 0]
            dict set returned $subband [lrange $queue 1 end]
            if {$role eq "middle"} {
                dict lappend outputs up_tx {*}$eigen
            }
            if {[dict get [header_fields [lindex $eigen 0]] kind] != $::epc::KIND_EIGEN} {
                continue
            }
        }

        # precoder rows
        lassign [eigen_parse $eigen] - - - vre vim dvalues
        lassign [precoder $layers $hre $him $vre $vim $dvalues] pre pim
        dict lappend outputs prec {*}[row_beats $pre $pim]
    }
    return $outputs
}
