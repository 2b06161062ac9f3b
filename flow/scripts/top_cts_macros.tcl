# SRAM clocks before the tree

source $::env(PROJECT_FLOW)/scripts/cts_wires.tcl

# Take the SRAM clock pins off their clock while the trees are built, so
# that the trees reach the registers and tiles alone. The tree builder
# would put the SRAMs on a tree of their own, clocked apart from the
# registers that they talk to. top_cts.tcl hangs each SRAM on the
# register tree afterwards. The tiles stay in the tree, which balances
# their pins against the registers by the insertion delay in their
# timing views.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "epc_tile"} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    lappend ::macro_clock_pins $iterm [$net getName]
    $iterm disconnect
}
puts "clock tree: [expr {[llength $::macro_clock_pins] / 2}] SRAM clock pins held back"
