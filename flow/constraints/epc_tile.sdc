# Tile, functional mode

# clk
set period 1017.25
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets. Every port is registered at the tile's edge, and 250 ps of
# the period less the setup uncertainty stay inside the tile at each end.
# The valids and the reset also enable clock gates near the root of the
# tile's tree, whose clock pins lead the registers by about 100 ps, so
# those ports keep 350 ps inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set external [expr {$period - 30 - 250}]
set gate_external [expr {$period - 30 - 350}]
set gate_enables [get_ports {rst_n bcast_valid ring_in_valid pair_in_valid}]

# broadcast and gather
set_input_delay {*}$outside -max $external [get_ports {bcast_op* bcast_idx* bcast_sel* bcast_data*}]
set_input_delay {*}$outside -min 0 [get_ports bcast_*]
set_output_delay {*}$outside -max $external [get_ports gather_*]
set_output_delay {*}$outside -min 0 [get_ports gather_*]

# ring
set_input_delay {*}$outside -max $external [get_ports {ring_in_idx* ring_in_tag* ring_in_data*}]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max $external [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# partner
set_input_delay {*}$outside -max $external [get_ports {pair_in_idx* pair_in_data*}]
set_input_delay {*}$outside -min 0 [get_ports pair_in_*]
set_output_delay {*}$outside -max $external [get_ports pair_out_*]
set_output_delay {*}$outside -min 0 [get_ports pair_out_*]

# position
set_input_delay {*}$outside -max $external [get_ports tile_index*]
set_input_delay {*}$outside -min 0 [get_ports tile_index*]

# valids and reset, which enable clock gates
set_input_delay {*}$outside -max $gate_external $gate_enables
set_input_delay {*}$outside -min 0 $gate_enables

# scan chains
set_input_delay {*}$outside -max $external [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $external [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# scan_en reaches every scan flop and clock gate, so it gets 600 ps outside
# and a larger share inside for its buffer tree
set_input_delay {*}$outside -max 600 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
