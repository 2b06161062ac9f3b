# Top, functional mode

# clk, the core clock
set period 1017.25
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hclk, the fabric clock
set fabric_period 4000
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Every crossing between clk and hclk goes through a handshake whose
# synchronizers give the data at least two cycles to settle. Bound each
# crossing to one clk period and drop its hold check, because the two
# clocks have no phase relation.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# test_mode is low in functional use; the shift mode times the reset bypass
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low at sign-off. The flow leaves it free, so that the shift
# paths into the scan inputs get their hold repair, and bounds the paths
# from scan_en itself by the shift period: scan_en is constant in
# functional use and changes only while the chains shift at 100 MHz.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_max_delay -from [get_ports scan_en] 10000
}

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation, and twice that on the SRAMs, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# channel rows in and precoder rows out, from and to adjacent neighbours
set_input_delay {*}$core -max 410 [get_ports {chan_in_data* chan_in_valid prec_out_ready}]
set_input_delay {*}$core -min 0 [get_ports {chan_in_data* chan_in_valid prec_out_ready}]
set_output_delay {*}$core -max 410 [get_ports {chan_in_ready prec_out_data* prec_out_valid}]
set_output_delay {*}$core -min 0 [get_ports {chan_in_ready prec_out_data* prec_out_valid}]

# chain links, through the link PHY across the die
set link_inputs [get_ports {up_rx_data* up_rx_valid up_tx_credit up_peer_ready dn_rx_data* dn_rx_valid dn_tx_credit dn_peer_ready}]
set link_outputs [get_ports {up_tx_data* up_tx_valid up_rx_credit up_node_ready dn_tx_data* dn_tx_valid dn_rx_credit dn_node_ready}]
set_input_delay {*}$core -max 510 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 510 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# register port, and hresetn, which is released on hclk
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn}]
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2000 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# rst_n is asserted at any time and reaches only its synchronizer. Its
# input delay only ties the port to clk, so that the synchronizer's first
# stage is an endpoint; the bound of one period replaces that path check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $period

# The layout flow reads this file alone, so it keeps the hold check from
# rst_n: its hold repair then pads the path into the synchronizer's first
# stage for the shift mode, where test_mode lets rst_n through as a timed
# input. Sign-off drops it, because the reset is asynchronous here.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -hold -from [get_ports rst_n]
}

# Scan ports, at the row streams' budget. scan_en also reaches the tiles.
# The top's last chain (bit 223) links the flops of hclk, so its ports are
# timed on hclk.
set core_scan_in [get_ports {scan_en test_mode}]
set core_scan_out {}
for {set bit 0} {$bit < 223} {incr bit} {
    lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set fabric_scan_in [get_ports {scan_in[223]}]
set fabric_scan_out [get_ports {scan_out[223]}]
set_input_delay {*}$core -max 410 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 410 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 410 $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set_output_delay {*}$fabric -max 410 $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out
