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

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Ingress from the chip pins through the top's port buffer beside each pin.
# The chip's 610 ps grows by that buffer (24 ps at SS) and by the derate on
# the top's part of the clock tree, which this partition's own timing does
# not see. The flat engine read the ingress 15 ps worse at SS than this
# partition alone did with 655 ps. For hold the buffer gives 10 ps at FF, and
# the same derate and this partition's clock, which the top's tree placed up
# to 8 ps after the engine's mean arrival at FF, take 22 ps back: the flat
# engine read the ingress 7 ps worse than this partition alone at -5 ps.
set ingress_in [get_ports {in_tdata[*] in_tvalid in_tlast}]
set_input_delay {*}$core -max 670 $ingress_in
set_input_delay {*}$core -min -12 $ingress_in
set_output_delay {*}$core -max 670 [get_ports in_tready]
set_output_delay {*}$core -min 0 [get_ports in_tready]

# Configuration and reset from the top's registers
set from_top [get_ports {rst_sync cfg_* hash_ready}]
set_input_delay {*}$core -max 550 $from_top
set_input_delay {*}$core -min 0 $from_top

# Record to the hazard check
set to_top [get_ports -filter "direction == output" hash_*]
set_output_delay {*}$core -max 550 $to_top
set_output_delay {*}$core -min 0 $to_top

# Scan ports
set_input_delay {*}$core -max 550 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
