# INPUTS
set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

# LIBRARIES
# Standard cells first, since the first file sets the units (ps, fF).
read_liberty {*}$env(SYNTH_LIBS)
set_dont_use $env(SYNTH_DONT_USE)

# SOURCES
set blackboxes {}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$env(SYNTH_FILES)

# SETTINGS
set_thread_count $env(SYNTH_THREADS)

# Registers keep their names and values so that the sign-off comparison
# against the RTL pairs every flop; equal and constant ones stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every constant output gets a tie cell of its own, so that stitching a scan
# output leaves no other port on its net.
set_tie_cells -per_port

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt

# ONE-CYCLE LOOP
if { $env(SYNTH_LOOP_REGISTERS) ne "" } {
  set loop [get_cells -quiet $env(SYNTH_LOOP_REGISTERS)]
  if { [llength $loop] == 0 } {
    error "no register matches the loop: $env(SYNTH_LOOP_REGISTERS)"
  }
  report_checks -from $loop -to $loop -path_count 5 > $out/loop.txt
}

write_netlist $out/$top.v
