# Top timing and clock tree at one corner

foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Load the parasitics ahead of the constraints, so that the port delays
# take their reference from the timed tree.
switch $::env(PARASITICS) {
    extraction {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $::env(REPORT).spef
        read_spef $::env(REPORT).spef
    }
    global {
        estimate_parasitics -global_routing
    }
    default {
        estimate_parasitics -placement
    }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
proc line {text} {
    upvar report report
    puts $text
    puts $report $text
}

line [format "design       %s, %s corner, %s parasitics" [$block getName] $::env(CORNER) $::env(PARASITICS)]
line [format "setup        %.1f ps worst, %.1f ps total negative, %d endpoints failing" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [sta::endpoint_violation_count max]]
line [format "hold         %.1f ps worst, %.1f ps total negative, %d endpoints failing" \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
    [sta::endpoint_violation_count min]]

# insertion delay inside the tile, for a clock edge of 20 ps at its pin
source [file dirname [info script]]/top_insertion.tcl
set tile_insertion 0.0
foreach library $::env(LIBERTY) {
    if {[string match *epc_tile_* [file tail $library]]} {
        set tile_insertion [insertion_delay $library 20]
    }
}

# arrivals at the top's registers, midway between early and late
proc arrivals {clock} {
    set found {}
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        dict for {pin time} $pins {
            if {![[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
                dict set found $pin $time
            }
        }
    }
    return $found
}
proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
foreach clock {clk hclk} {
    set pins [arrivals $clock]
    if {[dict size $pins] == 0} {
        error "no register reached by $clock"
    }
    lassign [spread [dict values $pins]] least mean most
    line [format "%-5s        registers %.1f ps least, %.1f ps mean, %.1f ps most, skew %.1f ps, over %d" \
        $clock $least $mean $most [expr {$most - $least}] [dict size $pins]]
}

# SRAM clock pins
set sram_arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "epc_tile"} {
        set pin [get_pins [$inst getName]/clk]
        lappend sram_arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
}
lassign [spread $sram_arrivals] least mean most
line [format "SRAM pins    %.1f ps least, %.1f ps mean, %.1f ps most" $least $mean $most]

# Tiles. A tile register sees the arrival at the tile's clock pin and
# the tile's own insertion delay.
set pins [arrivals clk]
set tile_arrivals {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "epc_tile"} {
        continue
    }
    set pin [get_pins [$inst getName]/clk]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend tile_arrivals [expr {($early + $late) / 2}]
}
lassign [spread $tile_arrivals] least mean most
line [format "tile pins    %.1f ps least, %.1f ps mean, %.1f ps most, and %.1f ps inside the tile" \
    $least $mean $most $tile_insertion]
set everything [concat [dict values $pins] [lmap value $tile_arrivals {expr {$value + $tile_insertion}}]]
lassign [spread $everything] least mean most
line [format "clk flat     insertion %.1f ps, skew %.1f ps over the top's and the tiles' registers" \
    $most [expr {$most - $least}]]

# The clk port registers form one skew group, held within 50 ps of the
# mean arrival of the clock's registers.
set inputs [get_ports {chan_in_data* chan_in_valid prec_out_ready up_rx_data* up_rx_valid up_tx_credit
    up_peer_ready dn_rx_data* dn_rx_valid dn_tx_credit dn_peer_ready}]
set outputs [get_ports {chan_in_ready prec_out_data* prec_out_valid up_tx_data* up_tx_valid up_rx_credit
    up_node_ready dn_tx_data* dn_tx_valid dn_rx_credit dn_node_ready}]
set registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
}
set group {}
dict for {pin time} $pins {
    if {[dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend group $time
    }
}
lassign [spread [dict values $pins]] - clock_mean -
lassign [spread $group] least mean most
line [format "port group   %d registers, %.1f ps least, %.1f ps mean, %.1f ps most, %.1f ps from the clock's mean at most" \
    [llength $group] $least $mean $most [expr {max($most - $clock_mean, $clock_mean - $least)}]]
close $report

# the worst paths
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
puts "paths in $::env(REPORT)"
