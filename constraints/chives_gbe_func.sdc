# CLOCKS
create_clock -name clk -period 937 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# Functional mode holds the scan enable low, so the shift paths through the
# scan flops and the clock gates' test pins are not timed here.
set_case_analysis 0 [get_ports scan_en]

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

# Ingress, west edge
set ingress_in [get_ports {in_tdata[*] in_tvalid in_tlast}]
set_input_delay {*}$core -max 610 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 610 [get_ports in_tready]
set_output_delay {*}$core -min 0 [get_ports in_tready]

# Egress, east edge
set egress_out [get_ports {out_tdata[*] out_tuser[*] out_tvalid out_tlast}]
set_output_delay {*}$core -max 375 $egress_out
set_output_delay {*}$core -min 0 $egress_out
set_input_delay {*}$core -max 375 [get_ports out_tready]
set_input_delay {*}$core -min 0 [get_ports out_tready]

# Register ring, both directions on ring_clk
set ring_in [get_ports {ring_in_data[*] ring_in_first ring_in_valid ring_out_ready}]
set_input_delay {*}$ring -max 2500 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_data[*] ring_out_first ring_out_valid ring_in_ready}]
set_output_delay {*}$ring -max 2500 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan ports, chains 0 to 22 on clk and chain 23 on ring_clk. Chains 0 to 19
# pass straight to the partitions, whose 550 ps budget leaves the top 350 ps
# of wire behind 200 ps outside.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 200 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 200 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 2500 [get_ports {scan_in[23]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$ring -max 2500 [get_ports {scan_out[23]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[23]}]

# RESETS
# rst_n and ring_rst_n are asynchronous at the pins and reach only their
# two-flop synchronizers. Each is bounded to one period of its own clock so
# that the release lands well inside the synchronizer's settling time, and
# hold is not checked because the release has no timing relation to the
# clock.
set_max_delay 937 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# Every path between clk and ring_clk ends either at the first stage of a
# synchronizer (snapshot and configuration toggles, and the ring reset into
# the core domain) or at a register that loads only after such a
# synchronizer has switched (snapshot copy, configuration capture). One core period bounds the skew among these bits,
# well inside the two synchronizer cycles before they are taken. Hold is not
# checked because the launching edge has no fixed phase to the capturing one.
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
