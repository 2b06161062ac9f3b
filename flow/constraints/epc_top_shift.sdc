# Top, scan shift mode

# clk and hclk from the tester
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Every chain stays within one clock, so no shift path joins clk and hclk.
# Bound the functional crossings to one period and drop their hold check,
# as in the functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# scan enable and the reset bypass
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# port budgets, 20% of the period at the tester, on the clock of each port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set core_inputs [get_ports {chan_in_data* chan_in_valid prec_out_ready up_rx_data* up_rx_valid up_tx_credit up_peer_ready
    dn_rx_data* dn_rx_valid dn_tx_credit dn_peer_ready rst_n scan_en test_mode}]
set core_outputs [get_ports {chan_in_ready prec_out_data* prec_out_valid up_tx_data* up_tx_valid up_rx_credit up_node_ready
    dn_tx_data* dn_tx_valid dn_rx_credit dn_node_ready}]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready hresetn
    scan_in[223]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp scan_out[223]}]

# The top's last chain (bit 223) links the flops of hclk, all others
# those of clk.
for {set bit 0} {$bit < 223} {incr bit} {
    lappend core_inputs [get_ports "scan_in\[$bit\]"]
    lappend core_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
