# ROOM BESIDE THE ACCUMULATOR
# The saturating SUM will add about 180 cells around the accumulator loop as
# an ECO, where new cells may only take free sites. Global placement is taken
# on from its result with cells held to 45% of the rows over the loop
# registers and 3 um round them, against 62% elsewhere. The partial blockage
# goes again after global placement, with those of the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr { round(3.0 * $dbu) }]
set loop_density 45

set x0 {}
foreach cell [get_cells $::env(LOOP_REGISTERS)] {
  set box [[$block findInst [get_full_name $cell]] getBBox]
  if { $x0 == {} } {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  }
  set x0 [expr { min($x0, [$box xMin]) }]
  set y0 [expr { min($y0, [$box yMin]) }]
  set x1 [expr { max($x1, [$box xMax]) }]
  set y1 [expr { max($y1, [$box yMax]) }]
}
set core [$block getCoreArea]
set region [list \
  [expr { double(max($x0 - $margin, [$core xMin])) / $dbu }] \
  [expr { double(max($y0 - $margin, [$core yMin])) / $dbu }] \
  [expr { double(min($x1 + $margin, [$core xMax])) / $dbu }] \
  [expr { double(min($y1 + $margin, [$core yMax])) / $dbu }]]
log_cmd create_blockage -region $region -max_density $loop_density
log_cmd global_placement -incremental -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
