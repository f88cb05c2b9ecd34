# INGRESS HOLD CELLS
# Each ingress data port gets a chain of SLVT buffers behind its port buffer
# before the general hold repair, enough to reach the target hold slack at
# FF. SLVT buffers gain the least speed from SS to FF, so the chain costs the
# least setup at SS for the hold that it buys. The general repair may not
# use SLVT, and mends what is left with LVT cells.
set hold_cell BUFx2_ASAP7_75t_SL
set cell_delay 11.0
set target $::env(INGRESS_HOLD_TARGET)
unset_dont_use [get_lib_cells */$hold_cell]
set chains 0
set cells 0
foreach port [get_ports {in_tdata[*]}] {
  set path [lindex [find_timing_paths -from $port -path_delay min] 0]
  if {$path eq ""} {
    continue
  }
  set count [expr {int(ceil(($target - [get_property $path slack]) / $cell_delay))}]
  if {$count <= 0} {
    continue
  }

  # The chain drives every load of the port's own buffer
  set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
  set buffer_net [get_nets -of_objects [get_pins -of_objects $port_buffer -filter "direction == output"]]
  set loads [get_pins -of_objects $buffer_net -filter "direction == input"]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $hold_cell -load_pins $loads -buffer_name ingress_hold -net_name ingress_hold_net
  }
  incr cells $count
  incr chains
}
set_dont_use [get_lib_cells */$hold_cell]
puts "Ingress hold: $cells SLVT buffers on $chains ingress ports, aimed at $target ps"
