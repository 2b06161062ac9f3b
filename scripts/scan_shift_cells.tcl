# Cell models for gate-level simulation

# Return the kit's cell models, copied to the folder given, and a
# dictionary of the cells that they define. The kit ships models of its
# regular-Vt cells only, so the copies add the low and super-low Vt cells
# under their own names, with the same function. Each flop and latch
# output gets 10 ps of delay, because without timing a flop behind a
# deeper clock tree would otherwise see its neighbour's new value in the
# same edge.
proc cell_models {kit folder} {
    set files [lsort [glob -nocomplain $kit/asap7sc7p5t_*_RVT_*.v]]
    if {[llength $files] == 0} {
        error "no cell models in $kit"
    }
    set models {}
    set defined {}
    file mkdir $folder
    foreach path $files {
        set stream [open $path]
        set text [read $stream]
        close $stream
        set text [regsub -all {\mbuf \((QN?), (int_fwire_IQN?)\);} $text {buf #0.01 (\1, \2);}]
        foreach {all name} [regexp -all -inline {\mmodule\s+(\w+)_ASAP7_75t_R\M} $text] {
            foreach flavour {R L SL} {
                dict set defined ${name}_ASAP7_75t_$flavour 1
            }
        }
        foreach flavour {R L SL} {
            set copy $folder/[string map [list _RVT_ _${flavour}VT_] [file tail $path]]
            set stream [open $copy w]
            puts $stream [regsub -all {(\mmodule\s+\w+_ASAP7_75t_)R\M} $text "\\1$flavour"]
            close $stream
            lappend models $copy
        }
    }
    return [list $models $defined]
}

# Cells of the netlists that no model defines, leaving out the modules of
# the netlists themselves
proc missing_models {netlists defined} {
    set own {}
    set used {}
    foreach path $netlists {
        set stream [open $path]
        set text [read $stream]
        close $stream
        foreach {all name} [regexp -all -line -inline {^\s*module\s+(\w+)} $text] {
            dict set own $name 1
        }
        foreach {all master} [regexp -all -line -inline {^\s*(\w+)\s+\S+\s*\(} $text] {
            dict set used $master 1
        }
    }
    set missing {}
    foreach master [dict keys $used] {
        if {![dict exists $own $master] && ![dict exists $defined $master] && $master ni {module input output wire}} {
            lappend missing $master
        }
    }
    return [lsort $missing]
}
