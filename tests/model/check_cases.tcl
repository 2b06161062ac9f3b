# Committed test vectors against the model

source [file join [file dirname [file normalize [info script]]] reference.tcl]
ref::options $argv ONE=32766

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set committed [file join $root tests cases]
set fresh [file join $root build model cases]
set all_pass 1

proc read_words {path} {
    set words {}
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
        lappend words [scan $line %llx]
    }
    close $file
    return $words
}

# regenerate every case and compare byte for byte
puts "regenerating into $fresh"
file delete -force $fresh
if {[catch {exec [info nameofexecutable] [file join $root model make_cases.tcl] $fresh >@ stdout 2>@ stderr} message]} {
    puts "generator failed: $message"
    set all_pass 0
}
if {[catch {exec [info nameofexecutable] [file join $root model make_tile_workload.tcl] $fresh >@ stdout 2>@ stderr} message]} {
    puts "tile workload generator failed: $message"
    set all_pass 0
}
# compare the cases that the generators write; the chain case has its own
set names [lsort [glob -nocomplain -tails -directory $fresh -type d *]]
set committed_names {}
foreach folder [glob -nocomplain -directory $committed -type d *] {
    if {[file exists [file join $folder setup.hex]]} {
        lappend committed_names [file tail $folder]
    }
}
if {[llength $names] == 0 || $names ne [lsort $committed_names]} {
    puts "generated cases [llength $names] differ from committed cases [llength $committed_names]"
    set all_pass 0
}
set node_names [lsearch -all -inline -exact -not $names tile_workload]
foreach name $names {
    set same 1
    set streams {setup chan up_rx dn_rx dn_tx up_tx prec}
    if {$name eq "tile_workload"} {
        set streams {setup ops gather pair_in ring_in pair_out ring_out}
    }
    foreach stream $streams {
        set old [file join $committed $name $stream.hex]
        set new [file join $fresh $name $stream.hex]
        if {![file exists $old] || ![file exists $new]} {
            set same 0
            continue
        }
        set file [open $old]
        set old_text [read $file]
        close $file
        set file [open $new]
        set new_text [read $file]
        close $file
        if {$old_text ne $new_text} {
            puts "$name/$stream.hex differs from the generator's output"
            set same 0
        }
    }
    set all_pass [expr {[ref::result "$name regenerated" $same] && $all_pass}]
}

# replay each node from its own inputs and compare its outputs
set role_names {0 middle 1 head 2 tail 3 single}
foreach name $node_names {
    set folder [file join $committed $name]
    set setup [read_words [file join $folder setup.hex]]
    lassign $setup role layers sigma2 subbands
    set streams [dict create]
    foreach stream {chan up_rx dn_rx dn_tx up_tx prec} count [lrange $setup 4 9] {
        set words [read_words [file join $folder $stream.hex]]
        if {$count == 0} {
            set words {}
        }
        dict set streams $stream $words
    }
    set outputs [epc::node_run [dict get $role_names $role] $layers $sigma2 [lindex $setup 10] \
        [dict get $streams chan] [dict get $streams up_rx] [dict get $streams dn_rx]]
    set same 1
    foreach stream {dn_tx up_tx prec} {
        if {[dict get $outputs $stream] ne [dict get $streams $stream]} {
            puts "$name: $stream differs from a replay of the node"
            set same 0
        }
    }
    set all_pass [expr {[ref::result "$name replayed" $same] && $all_pass}]
}
exit [expr {!$all_pass}]
