# INPUTS
set level $::env(CLOCK_LEVEL)
set results $::env(CLOCK_RESULTS)
set report_dir $::env(CLOCK_REPORT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

proc fail_now {message} {
  puts "CLOCK FAIL $message"
  exit 1
}

proc need_file {path} {
  if { ![file readable $path] || [file size $path] == 0 } {
    fail_now "missing or empty file $path"
  }
  return $path
}

# LIBRARIES
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                     SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty [need_file $lib_dir/asap7sc7p5t_$name]
  }
}
read_liberty [need_file $lib_dir/fakeram7_64x256.lib]
read_liberty [need_file $lib_dir/fakeram_256x128.lib]
set partition_reports {}
if { $level == "chives_gbe" } {
  foreach {partition view} $::env(CLOCK_PARTITION_VIEWS) {
    read_liberty [need_file $view]
  }
  set partition_reports $::env(CLOCK_PARTITION_REPORTS)
}

# DESIGN
# A partition's clock pin is driven by the top's tree, not by the driving
# cell that its constraints give every input. That cell would add some 25 ps
# to every insertion delay, so a partition's constraints are read without
# it, as for its timing views.
read_db [need_file $results/6_final.odb]
read_spef [need_file $results/6_final.spef]
set sdc [need_file $::env(CLOCK_SDC)]
if { $level != "chives_gbe" } {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  file mkdir $report_dir
  set sdc $report_dir/${level}_no_driver.sdc
  set channel [open $sdc w]
  puts $channel [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
  close $channel
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# SINKS
# Insertion delay is the late clock arrival at a sink less that at the clock
# port, at the slow corner and without derates. Clock gates are no sinks, and
# SRAM and partition clock pins are counted apart from the flops.
proc sink_kind {pin} {
  set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if { [string match fakeram* $master] } {
    return sram
  }
  if { [string match gbe_* $master] } {
    return partition
  }
  if { [string match ICG* $master] } {
    return gate
  }
  return flop
}

file mkdir $report_dir
set summary [open $report_dir/${level}_clock.txt w]
set failures {}
array set partition_insertion {}
foreach path $partition_reports {
  set channel [open [need_file $path]]
  foreach line [split [read $channel] \n] {
    if { [regexp {^insertion (\S+) (\S+) flop \d+ (\S+) (\S+) (\S+)} $line -> partition clock low mean high] } {
      set partition_insertion($partition,$clock) $mean
    }
  }
  close $channel
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  set origin [get_property $source arrival_max_rise]
  if { $origin == "" } {
    lappend failures "no arrival at the source of $clock_name"
    continue
  }
  array unset times
  foreach pin [get_pins -quiet -of_objects [get_cells -hierarchical *] -filter "is_clock == 1 && direction == input"] {
    if { [lsearch -exact [lmap each [get_property $pin clocks] { get_name $each }] $clock_name] < 0 } {
      continue
    }
    set kind [sink_kind $pin]
    if { $kind == "gate" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival == "" } {
      lappend failures "no arrival at [get_full_name $pin]"
      continue
    }
    lappend times($kind) [list [expr {$arrival - $origin}] [get_full_name $pin]]
  }
  if { ![info exists times(flop)] } {
    lappend failures "no flop clocked by $clock_name"
  }
  foreach kind {flop sram partition} {
    if { ![info exists times($kind)] } {
      continue
    }
    set sorted [lsort -real -index 0 $times($kind)]
    set values [lmap entry $sorted { lindex $entry 0 }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [lindex $values 0]
    set high [lindex $values end]
    puts $summary "insertion $level $clock_name $kind [llength $values] [format %.1f $low] [format %.1f $mean]\
      [format %.1f $high] skew [format %.1f [expr {$high - $low}]]\
      earliest [lindex $sorted 0 1] latest [lindex $sorted end 1]"
    if { $kind == "flop" } {
      set flop_mean($clock_name) $mean
    }
  }

  # PARTITION BALANCE
  # A partition's registers are clocked at its pin's arrival plus the
  # insertion delay that the partition's own run of this script reports.
  if { [info exists times(partition)] && [info exists flop_mean($clock_name)] } {
    foreach entry $times(partition) {
      lassign $entry arrival pin
      set partition [get_name [get_lib_cells -of_objects [get_cells -of_objects [get_pins $pin]]]]
      if { ![info exists partition_insertion($partition,$clock_name)] } {
        lappend failures "no insertion delay of $partition on $clock_name in the partitions' reports"
        continue
      }
      set inside $partition_insertion($partition,$clock_name)
      set total [expr {$arrival + $inside}]
      puts $summary "balance $pin pin [format %.1f $arrival] inside [format %.1f $inside]\
        registers [format %.1f $total] top_flops [format %.1f $flop_mean($clock_name)]\
        difference [format %+.1f [expr {$total - $flop_mean($clock_name)}]]"
    }
  }
}

close $summary

# TIMER SKEW
# The timer's own skew also counts the clock gates' enable checks, so it
# shows each gate's lead over its flops more than the spread of the tree.
report_clock_skew -setup -include_internal_latency -digits 1 > $report_dir/${level}_skew.rpt
report_clock_skew -hold -include_internal_latency -digits 1 >> $report_dir/${level}_skew.rpt
report_clock_latency -include_internal_latency -digits 1 >> $report_dir/${level}_skew.rpt

set channel [open $report_dir/${level}_clock.txt]
puts [read $channel]
close $channel
if { [llength $failures] } {
  foreach failure $failures {
    puts "CLOCK FAIL $level: $failure"
  }
  exit 1
}
puts "CLOCK PASS $level (figures only, no limit)"
