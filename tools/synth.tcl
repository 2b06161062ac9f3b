# Synthesis of one level

# read the command line
set threads 1
set resets {}
set blackboxes {}
set macro_libs {}
set sources {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -threads { set argv [lassign $argv threads] }
        -top { set argv [lassign $argv top] }
        -sdc { set argv [lassign $argv sdc] }
        -out { set argv [lassign $argv out] }
        -reset { set argv [lassign $argv reset]; lappend resets $reset }
        -blackbox { set argv [lassign $argv box]; lappend blackboxes $box }
        -macro_lib { set argv [lassign $argv lib]; lappend macro_libs $lib }
        default { lappend sources $word }
    }
}
file mkdir $out
set_thread_count $threads
puts "synthesis of $top: [llength $sources] sources, $threads threads"

# read the slow corner, RVT first so that it gives the units
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $platform/setRC.tcl

# bar cells that layout can't use or scan can't replace
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the design
if {[llength $resets]} {
    set_reset_inputs $resets
}
foreach box $blackboxes {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources
link_design

# keep every instantiated clock gate, always-enabled ones too
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# keep the reset synchronizer's bypass select as instantiated
set bypass [get_cells -hierarchical -filter {ref_name =~ AO22x1_ASAP7_75t_R || ref_name =~ INVx1_ASAP7_75t_R}]
puts "instantiated cells kept: [llength $bypass]"
if {[llength $bypass]} {
    set_dont_touch $bypass
}

# Gate the clock of every register that has a load enable and no gate of
# its own in the RTL, with the cell of the clock-gate wrapper. Their test
# enables come out tied low, and layout connects them to scan_en.
set_clock_gating -not_behind_gates -cells ICGx2_ASAP7_75t_R

# Constrain and build. High effort costs about a minute more and leaves
# the top far closer to its period.
read_sdc -read_dir /opt/signoff $sdc
synthesize -effort high -stages $out/stages

# Write the hints for the equivalence check, which needs them to pair the
# registers behind the inferred gates. They include the stages.
write_hints $out/hints

# write results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
puts "netlist written to $out/$top.v"
