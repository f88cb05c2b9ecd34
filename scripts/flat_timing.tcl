# INPUTS
set scope $::env(TIMING_SCOPE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report_dir $::env(TIMING_REPORT_DIR)
set constraints_dir $::env(TIMING_CONSTRAINTS)
set results(chives_gbe) $::env(TIMING_TOP_RESULTS)
set results(gbe_slice) $::env(TIMING_SLICE_RESULTS)
set results(gbe_hash) $::env(TIMING_HASH_RESULTS)
set failures {}

proc fail_now {message} {
  puts "TIMING FAIL $message"
  exit 1
}

proc need_file {path} {
  if { ![file readable $path] || [file size $path] == 0 } {
    fail_now "missing or empty file $path"
  }
  return $path
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc worst_of {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc slack_text {slack} {
  if { $slack == "" } {
    return "-"
  }
  return [format %.1f $slack]
}

# LEVELS
# The flat scope links the top's routed netlist with those of the partitions.
# Each level is also timed alone for comparison, the top against the
# partitions' timing views.
set partitions {u_hash gbe_hash u_slice0 gbe_slice u_slice1 gbe_slice u_slice2 gbe_slice u_slice3 gbe_slice}
switch $scope {
  flat {
    set design chives_gbe
    set netlists [list $results(gbe_hash)/6_final.v $results(gbe_slice)/6_final.v $results(chives_gbe)/6_final.v]
    set views {}
  }
  chives_gbe {
    set design chives_gbe
    set netlists [list $results(chives_gbe)/6_final.v]
    set views [list $results(gbe_hash)/gbe_hash_$corner.lib $results(gbe_slice)/gbe_slice_$corner.lib]
    set partitions {}
  }
  gbe_slice - gbe_hash {
    set design $scope
    set netlists [list $results($scope)/6_final.v]
    set views {}
    set partitions {}
  }
  default {
    fail_now "unknown scope $scope"
  }
}
set sdc [need_file $constraints_dir/${design}_$mode.sdc]

# LIBRARIES
# One corner is loaded per session. With both loaded, a forwarded or divided
# clock takes the slow latency at the fast corner too. Every Vt is read, so
# that a cell of any Vt links, and the SRAMs have a typical view only, which
# the constraints derate.
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz \
                     INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                     OA_${vt}_${corner_tag}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner_tag}_nldm_220123.lib \
                     SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz] {
    read_liberty [need_file $lib_dir/asap7sc7p5t_$name]
  }
}
read_liberty [need_file $lib_dir/fakeram7_64x256.lib]
read_liberty [need_file $lib_dir/fakeram_256x128.lib]
foreach view $views {
  read_liberty [need_file $view]
}

# NETLISTS
# No LEF is read, so the design links from Liberty alone and keeps its
# hierarchy, which read_spef -path needs.
foreach netlist $netlists {
  read_verilog [need_file $netlist]
}
if { ![link_design -no_black_boxes $design] } {
  fail_now "$scope: the netlists do not link"
}
foreach {instance level} $partitions {
  if { [get_cells -quiet $instance] == "" } {
    fail_now "$scope: no instance $instance"
  }
}

# PARASITICS
# The SPEFs are read before the constraints, because the port budgets count
# from the mean clock arrival that the SDC measures.
read_spef [need_file $results($design)/6_final.spef]
foreach {instance level} $partitions {
  read_spef -path $instance [need_file $results($level)/6_final.spef]
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The slices' own constraints derate their 256x128 SRAMs for the corners that
# these lack. The top's constraints name only its own SRAM master, so the
# same derate is set here when the slices are timed inside the top.
if { $scope == "flat" } {
  set slice_sram [get_lib_cells */fakeram_256x128]
  set_timing_derate -early 0.90 -cell_delay $slice_sram
  set_timing_derate -late 1.10 -cell_delay $slice_sram
}

file mkdir $report_dir
set stem $report_dir/${scope}_${mode}_$corner

# ANNOTATION
# A driver whose net has no load has no wire and no parasitics, such as the
# unused carry output of an adder, so it is counted apart. Any other driver
# without parasitics means a SPEF that did not reach its nets.
report_parasitic_annotation -report_unannotated > $stem.annotation.rpt
set annotation [read_text $stem.annotation.rpt]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  fail_now "$scope $mode $corner: annotation report not understood"
}
set drivers [llength [get_pins -hierarchical -quiet -filter "direction == output && is_hierarchical == false" *]]
set loaded {}
set loadless 0
foreach line [split $annotation \n] {
  if { [regexp {^Found \d+ (partially )?unannotated drivers\.?$} $line] || [string trim $line] == "" } {
    continue
  }
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    fail_now "$scope $mode $corner: annotation line not understood: $line"
  }
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin == "" } {
    fail_now "$scope $mode $corner: unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if { $net != "" } {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                     + [llength [get_ports -quiet -of_objects $net]]}]
  }
  if { $loads > 0 } {
    lappend loaded $name
  } else {
    incr loadless
  }
}
set coverage [expr {100.0 * ($drivers - [llength $loaded] - $partial) / max($drivers, 1)}]
puts "TIMING annotation $scope $mode $corner: $drivers drivers, [llength $loaded] with loads unannotated,\
  $loadless without loads, $partial in part ([format %.3f $coverage]% annotated)"
if { [llength $loaded] || $partial } {
  lappend failures "[llength $loaded] loaded drivers without parasitics and $partial in part,\
    such as [lrange $loaded 0 4]"
}

# UNCONSTRAINED ENDPOINTS
# check_setup also lists endpoints that only a max delay bounds, where the
# constraints waive hold (the reset synchronizers' first stages). Such an
# endpoint counts as constrained once a timed path is found to it.
check_setup -verbose -unconstrained_endpoints -no_clock > $stem.check_setup.rpt
set open_ends {}
set bounded_ends {}
set listed 0
foreach line [split [read_text $stem.check_setup.rpt] \n] {
  if { [string trim $line] == "" } {
    continue
  }
  if { [regexp {^Warning: There (is|are) (\d+) unconstrained endpoints?\.$} $line -> verb count] } {
    incr listed $count
    continue
  }
  if { [regexp {^Warning: There (is|are) (\d+) unclocked} $line -> verb count] } {
    lappend failures "$count unclocked register clock pins (see $stem.check_setup.rpt)"
    incr listed $count
    continue
  }
  if { ![regexp {^\s+(\S+)$} $line -> name] } {
    fail_now "$scope $mode $corner: check_setup line not understood: $line"
  }
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin != "" && [llength [find_timing_paths -to $pin -path_delay max]] } {
    lappend bounded_ends $name
  } else {
    lappend open_ends $name
  }
}
if { $listed != [llength $open_ends] + [llength $bounded_ends] } {
  fail_now "$scope $mode $corner: check_setup counts $listed pins but lists\
    [expr {[llength $open_ends] + [llength $bounded_ends]}]"
}
puts "TIMING endpoints $scope $mode $corner: [llength $open_ends] unconstrained,\
  [llength $bounded_ends] bounded by a max delay alone ([join $bounded_ends {, }])"
if { [llength $open_ends] } {
  lappend failures "[llength $open_ends] unconstrained endpoints, such as [lrange $open_ends 0 4]"
}

# SLACK
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
if { $setup < 0 } {
  lappend failures "setup slack [format %.1f $setup] ps"
}
if { $hold < 0 } {
  lappend failures "hold slack [format %.1f $hold] ps"
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} -digits 1 > $stem.hold.rpt

# SLACK BY LEVEL
# The worst slack of the endpoints in each instance, and of the top's own,
# beside the figures of each level timed alone.
if { $scope == "flat" } {
  set top_cells {}
  foreach cell [get_cells *] {
    if { [lsearch -exact [dict keys $partitions] [get_name $cell]] < 0 } {
      lappend top_cells $cell
    }
  }
  set groups [list top [concat $top_cells [get_ports *]]]
  foreach {instance level} $partitions {
    lappend groups $instance [get_cells $instance/*]
  }
  foreach {name objects} $groups {
    set worst_setup [worst_of [find_timing_paths -to $objects -path_delay max -group_path_count 1]]
    set worst_hold [worst_of [find_timing_paths -to $objects -path_delay min -group_path_count 1]]
    puts "TIMING level $mode $corner $name setup [slack_text $worst_setup] hold [slack_text $worst_hold]"
  }

  # PATHS ACROSS A PARTITION BOUNDARY
  set boundary [open $stem.boundary.rpt w]
  foreach {instance level} $partitions {
    set pins [get_pins $instance/*]
    foreach {delay check} {max setup min hold} {
      set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 5 \
                   -endpoint_path_count 1 -sort_by_slack]
      foreach path [lrange $paths 0 4] {
        puts $boundary "$instance $check [format %8.1f [get_property $path slack]]\
          [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      }
    }
  }
  close $boundary
  report_checks -path_delay max -through [get_pins u_slice*/*] -group_path_count 3 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $stem.boundary_setup.rpt
  report_checks -path_delay min -through [get_pins u_slice*/*] -group_path_count 3 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $stem.boundary_hold.rpt
  report_checks -path_delay max -through [get_pins u_hash/*] -group_path_count 3 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $stem.boundary_setup.rpt
  report_checks -path_delay min -through [get_pins u_hash/*] -group_path_count 3 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 >> $stem.boundary_hold.rpt
}

# CLOCK ARRIVAL BY LEVEL
# The mean late arrival of clk at the flops of each level, without derates,
# as a cross-check of the balance that the clock report derives from the
# partitions' pins and their own insertion delay.
if { $scope == "flat" && $mode == "func" } {
  unset_timing_derate
  set clock_groups [list top $top_cells]
  foreach {instance level} $partitions {
    lappend clock_groups $instance [get_cells $instance/*]
  }
  foreach {name cells} $clock_groups {
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects $cells -filter "is_clock == 1 && direction == input"] {
      set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
      if { [string match ICG* $master] || [string match fakeram* $master] } {
        continue
      }
      if { [lsearch -exact [lmap each [get_property $pin clocks] { get_name $each }] clk] >= 0 } {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    if { [llength $arrivals] } {
      puts "TIMING clock $corner $name flops [llength $arrivals] mean\
        [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]"
    }
  }
}

puts "TIMING RESULT $scope $mode $corner setup [format %.1f $setup] hold [format %.1f $hold]\
  setup_tns [format %.1f $setup_tns] hold_tns [format %.1f $hold_tns]"
# A level timed alone is judged by sign-off, so its misses are only listed
# here. Flat timing is judged by this script.
if { $scope != "flat" } {
  foreach failure $failures {
    puts "TIMING NOTE $scope $mode $corner: $failure"
  }
  puts "TIMING DONE $scope $mode $corner"
  exit 0
}
if { [llength $failures] } {
  foreach failure $failures {
    puts "TIMING FAIL $scope $mode $corner: $failure"
  }
  exit 1
}
puts "TIMING PASS $scope $mode $corner"
