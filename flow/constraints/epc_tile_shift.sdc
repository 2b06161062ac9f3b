# Tile, scan shift mode

# clk from the tester
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets, scan chains and all other ports alike
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set external 2500
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max $external $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $external $outputs
set_output_delay {*}$outside -min 0 $outputs
