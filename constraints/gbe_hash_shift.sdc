# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Shift mode holds the scan enable high, so every flip-flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Scan chains, 5 ns of the 10 ns shift cycle outside, so that the top keeps
# 2 ns for its wire on top of its own 3 ns
set_input_delay {*}$core -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Functional ports at the same share, for the paths that shift leaves live
set data_in [get_ports {rst_sync in_tdata[*] in_tvalid in_tlast cfg_* hash_ready}]
set_input_delay {*}$core -max 5000 $data_in
set_input_delay {*}$core -min 0 $data_in
set data_out [get_ports -filter "direction == output" {in_tready hash_*}]
set_output_delay {*}$core -max 5000 $data_out
set_output_delay {*}$core -min 0 $data_out
