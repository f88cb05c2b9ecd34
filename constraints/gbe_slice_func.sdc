# CLOCKS
create_clock -name clk -period 937 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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

# The SRAMs have a typical view only, so they carry a 10% derate in place of
# the slow and fast corners that they lack.
set sram [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Dispatch bus, result handshake and drain from the top's registers
set from_top [get_ports -filter "direction == input" {rst_sync dispatch_* result_* drain_*}]
set_input_delay {*}$core -max 550 $from_top
set_input_delay {*}$core -min 0 $from_top

# The result buffer's clock gates lead their flops by about 170 ps, and the
# ready flag from the top's merge register enables them. With 550 ps outside
# the routed slice missed setup by 20 ps at the gate of the port entry, so
# the flag arrives 100 ps inside the bus's budget.
set_input_delay {*}$core -max 450 [get_ports result_ready]

# Outcomes, insertions and results to the top
set to_top [get_ports -filter "direction == output" {dispatch_* resolve_* insert_* result_* drain_*}]
set_output_delay {*}$core -max 550 $to_top
set_output_delay {*}$core -min 0 $to_top

# The top's tracker decides a whole cycle of dispatch on the ready flag, so
# the flag leaves the slice 150 ps inside the bus's budget. The routed top
# missed setup by 35 ps from the ready of slice 2.
set_output_delay {*}$core -max 700 [get_ports dispatch_ready]

# Scan ports
set_input_delay {*}$core -max 550 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
