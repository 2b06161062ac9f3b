# Database to netlist
read_db $::env(DATABASE)

# Leave out taps, fill and decap. They have no logic pins and no Liberty
# view, so the netlist stays readable by timing and logic checks.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set logic_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr logic_pins
            }
        }
        if {$logic_pins == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist written to $::env(NETLIST), [llength $physical] physical cell types left out"
