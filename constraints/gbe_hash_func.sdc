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

# Ingress from the chip pins, 610 ps outside and 5 ps of the top's wire,
# since each ingress port stands on its partition pin at the die edge
set ingress_in [get_ports {in_tdata[*] in_tvalid in_tlast}]
set_input_delay {*}$core -max 615 $ingress_in
# The top's clock branch to this partition is mostly wire, so from SS to FF
# it speeds up less than the partition's own tree. Balanced at SS, these
# registers are clocked up to 35 ps after the top's at FF, where the routed
# top missed hold at the ingress pins by 19 ps. The ingress hold budget
# allows for 20 ps of that skew. Each ps of it costs about two of setup at
# SS in hold cells: at 40 ps the ingress registers missed setup by 13.5 ps,
# and at 25 ps the top read -6.4 ps of setup and +8.1 ps of hold there.
set_input_delay {*}$core -min -20 $ingress_in
set_output_delay {*}$core -max 615 [get_ports in_tready]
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
