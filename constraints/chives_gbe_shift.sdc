# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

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

# The replay SRAMs have a typical view only, so they carry a 10% derate in
# place of the slow and fast corners that they lack.
set sram [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Scan chains, 3 ns of the 10 ns shift cycle on each side
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 3000 [get_ports {scan_in[23]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$ring -max 3000 [get_ports {scan_out[23]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[23]}]

# Functional ports at the same share, for the paths that shift leaves live
set core_in [get_ports {in_tdata[*] in_tvalid in_tlast out_tready}]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {in_tready out_tdata[*] out_tuser[*] out_tvalid out_tlast}]
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out
set ring_in [get_ports {ring_in_data[*] ring_in_first ring_in_valid ring_out_ready}]
set_input_delay {*}$ring -max 3000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_data[*] ring_out_first ring_out_valid ring_in_ready}]
set_output_delay {*}$ring -max 3000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# RESETS
# The tester holds rst_n and ring_rst_n high through shift, and the first
# synchronizer stage takes scan data. The same bound as in functional mode
# keeps the release timed if a reset is pulsed between shift and capture.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# In shift the two clocks come from the tester at one rate but with no
# stated phase, and chains never cross between them. The functional
# crossings keep the one-period bound of the faster shift clock, and hold is
# not checked on them for the same reason as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
