# Sequencer test vectors from the reference model

set here [file dirname [file normalize [info script]]]
source [file join [file dirname [file dirname [file dirname $here]]] model epc_model.tcl]

lassign $argv outdir seed
set layer_list [lrange $argv 2 end]
set sigma2 0x100000

proc write_beats {path beats} {
    set file [open $path w]
    foreach beat $beats {
        puts $file [format %032llx $beat]
    }
    close $file
}

# Body of the first message in a list of messages
proc body {messages} {
    lrange [lindex $messages 0] 1 end
}

proc random_channel {} {
    set hre {}
    set him {}
    for {set i 0} {$i < 256} {incr i} {
        lappend hre [epc::sext [epc::random16] 16]
        lappend him [epc::sext [epc::random16] 16]
    }
    list $hre $him
}

proc write_node {dir node result} {
    file mkdir $dir
    set layers [dict get $node layers]
    write_beats [file join $dir chan.hex] [epc::row_beats [dict get $node hre] [dict get $node him]]
    write_beats [file join $dir up_rx.hex] [body [dict get $result up_rx]]
    write_beats [file join $dir dn_tx.hex] [body [dict get $result dn_tx]]
    write_beats [file join $dir dn_rx.hex] [body [dict get $result dn_rx]]
    write_beats [file join $dir up_tx.hex] [body [dict get $result up_tx]]
    write_beats [file join $dir prec.hex] [dict get $result prec]
    set shift 0
    foreach key {up_tx dn_rx} {
        set messages [dict get $result $key]
        if {[llength $messages] > 0} {
            set shift [dict get [epc::header_fields [lindex $messages 0 0]] shift]
        }
    }
    set file [open [file join $dir params.txt] w]
    puts $file "$layers [dict get $node sigma2] [expr {$shift & 0x3F}]"
    close $file
}

epc::seed $seed
file mkdir $outdir
foreach layers $layer_list {
    puts "vectors: chain at L = $layers"
    set nodes {}
    foreach role {head middle tail} {
        lassign [random_channel] hre him
        lappend nodes [dict create role $role layers $layers sigma2 $sigma2 hre $hre him $him]
    }
    set results [epc::chain_subband $nodes 0]
    foreach role {head middle tail} node $nodes result $results {
        write_node [file join $outdir L$layers $role] $node $result
    }

    puts "vectors: single node at L = $layers"
    lassign [random_channel] hre him
    set node [dict create role single layers $layers sigma2 $sigma2 hre $hre him $him]
    set results [epc::chain_subband [list $node] 0]
    write_node [file join $outdir L$layers single] $node [lindex $results 0]
}
