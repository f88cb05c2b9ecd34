# SATURATING SUM ON THE PLACED SLICE
# The frozen placement takes the change as an ECO would: a hold gate on each
# acc_sum output, the sign and flag registers with their logic, and bit 104
# of the write data.
# Timing of the loop is reported on the edit alone, after design repair, and
# after setup repair without and with the loop bound. The drain's own select for bit 104 is left out, since
# it lies outside the loop.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set loop_names $::env(LOOP_REGISTERS)
set out $::env(REPORTS_DIR)

proc masters { } {
  set result [dict create]
  foreach inst [$::block getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

# The loop's worst paths, the worst paths into its registers from any start,
# and the cells added, resized or removed since the frozen placement.
proc report_stage { file } {
  set loop [get_cells $::loop_names]
  report_checks -path_delay max -from $loop -to $loop -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 > $file
  report_checks -path_delay max -to $loop -group_path_count 8 -format end -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_tns -max -digits 1 >> $file
  report_design_area >> $file
  set after [masters]
  set added 0
  set resized 0
  set removed 0
  dict for { name master } $after {
    if { ![dict exists $::before $name] } {
      incr added
    } elseif { [dict get $::before $name] ne $master } {
      incr resized
    }
  }
  dict for { name master } $::before {
    if { ![dict exists $after $name] } { incr removed }
  }
  set channel [open $file a]
  puts $channel "cells added $added resized $resized removed $removed"
  close $channel
}

set before [masters]
report_stage $out/eco_trial_0_before.rpt

# HELPERS
proc net_of { inst_name pin } {
  set inst [$::block findInst $inst_name]
  if { $inst == "NULL" } { error "no instance $inst_name" }
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } { error "$inst_name/$pin has no net" }
  return $net
}

proc new_net { name } {
  return [odb::dbNet_create $::block $name]
}

# A new cell sits at the instance named by near until legalization.
proc new_cell { name master near pins } {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set location [[$::block findInst $near] getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  foreach { pin net } $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc register { bit } {
  return "u_accumulate.acc_sum\[$bit\]\$_DFF_P_"
}

set ram0 "g_acc\[0\].u_accumulator.u_ram"
set ram1 "g_acc\[1\].u_accumulator.u_ram"
set near [register 63]

# SIGNS AND FLAGS
# The signs of the last add and the sticky flag are new registers on the
# accumulator's clock. The overflow of the last add is decoded from the
# signs and the sum's own sign bit.
set clock [net_of [register 0] CLK]
set operand_sign_n [new_net u_accumulate.acc_sum_operand_sign_n]
set value_sign_n [new_net u_accumulate.acc_sum_value_sign_n]
set saturated_n [new_net u_accumulate.acc_sum_saturated_n]
set operand_63 [new_net u_accumulate.eco_operand_63]
set value_63 [new_net u_accumulate.eco_value_63]
set operand_saturated [new_net u_accumulate.eco_operand_saturated]
new_cell {u_accumulate.acc_sum_operand_sign$_DFF_P_} DFFHQNx1_ASAP7_75t_R $near \
  [list CLK $clock D $operand_63 QN $operand_sign_n]
new_cell {u_accumulate.acc_sum_value_sign$_DFF_P_} DFFHQNx1_ASAP7_75t_R $near \
  [list CLK $clock D $value_63 QN $value_sign_n]
new_cell {u_accumulate.acc_sum_saturated$_DFF_P_} DFFHQNx1_ASAP7_75t_R $near \
  [list CLK $clock D $operand_saturated QN $saturated_n]

set sum_n_63 [net_of [register 63] QN]
set sum_63 [new_net u_accumulate.eco_sum_63]
set high [new_net u_accumulate.eco_sum_high]
set high_n [new_net u_accumulate.eco_sum_high_n]
set low [new_net u_accumulate.eco_sum_low]
set low_n [new_net u_accumulate.eco_sum_low_n]
new_cell eco_sum_inv INVx1_ASAP7_75t_R $near [list A $sum_n_63 Y $sum_63]
new_cell eco_high NAND3x1_ASAP7_75t_R $near \
  [list A $operand_sign_n B $value_sign_n C $sum_63 Y $high_n]
new_cell eco_low NOR3x1_ASAP7_75t_R $near \
  [list A $operand_sign_n B $value_sign_n C $sum_63 Y $low]
new_cell eco_high_inv INVx1_ASAP7_75t_R $near [list A $high_n Y $high]
new_cell eco_low_inv INVx1_ASAP7_75t_R $near [list A $low Y $low_n]

# HOLD GATES
# Every load of a sum register but the next flop's scan input moves to the
# held value: the bound after an overflow, else the register.
set held_n_63 ""
for { set bit 0 } { $bit < 64 } { incr bit } {
  set q_net [net_of [register $bit] QN]
  set held_n [new_net "u_accumulate.held_sum_n\[$bit\]"]
  foreach iterm [$q_net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    if { [[$iterm getMTerm] getName] eq "SI" } { continue }
    if { [[$iterm getInst] getName] eq "eco_sum_inv" } { continue }
    $iterm disconnect
    $iterm connect $held_n
  }
  if { $bit < 63 } {
    set pins [list A1 $q_net A2 $low B $high_n Y $held_n]
  } else {
    set pins [list A1 $q_net A2 $high B $low_n Y $held_n]
    set held_n_63 $held_n
  }
  new_cell "eco_hold_$bit" OA21x2_ASAP7_75t_R [register $bit] $pins
}

# OPERAND SIGN AND FLAG
set forward_n [net_of {u_accumulate.x_forward$_DFF_P_} QN]
set insert_n [net_of {u_accumulate.x_insert$_DFF_P_} QN]
set value_n [net_of {u_accumulate.x_value[63]$_DFF_P_} QN]
set group0_n [net_of {u_accumulate.x_group[0]$_DFF_P_} QN]
set group3_n [net_of {u_accumulate.x_group[3]$_DFF_P_} QN]

set forward [new_net u_accumulate.eco_forward]
set bank [new_net u_accumulate.eco_bank]
set bank_n [new_net u_accumulate.eco_bank_n]
set read_63 [new_net u_accumulate.eco_read_63]
set read_104 [new_net u_accumulate.eco_read_104]
set held_63 [new_net u_accumulate.eco_held_63]
set saturated [new_net u_accumulate.eco_saturated]
set held_saturated [new_net u_accumulate.eco_held_saturated]

new_cell eco_forward_inv INVx1_ASAP7_75t_R $near [list A $forward_n Y $forward]
new_cell eco_value_inv INVx1_ASAP7_75t_R $near [list A $value_n Y $value_63]
new_cell eco_held_inv INVx1_ASAP7_75t_R $near [list A $held_n_63 Y $held_63]
new_cell eco_saturated_inv INVx1_ASAP7_75t_R $near [list A $saturated_n Y $saturated]
new_cell eco_bank_xor XOR2x1_ASAP7_75t_R $near [list A $group0_n B $group3_n Y $bank]
new_cell eco_bank_xnor XNOR2x1_ASAP7_75t_R $near [list A $group0_n B $group3_n Y $bank_n]
new_cell eco_read_63 AO22x1_ASAP7_75t_R $near \
  [list A1 $bank A2 [net_of $ram1 {rd_out[63]}] B1 $bank_n B2 [net_of $ram0 {rd_out[63]}] Y $read_63]
new_cell eco_read_104 AO22x1_ASAP7_75t_R $near \
  [list A1 $bank A2 [net_of $ram1 {rd_out[104]}] B1 $bank_n B2 [net_of $ram0 {rd_out[104]}] Y $read_104]
new_cell eco_operand_63 AO32x1_ASAP7_75t_R $near \
  [list A1 $forward_n A2 $insert_n A3 $read_63 B1 $forward B2 $held_63 Y $operand_63]
new_cell eco_held_saturated OR3x1_ASAP7_75t_R $near \
  [list A $saturated B $high C $low Y $held_saturated]
new_cell eco_operand_saturated AO32x1_ASAP7_75t_R $near \
  [list A1 $forward_n A2 $insert_n A3 $read_104 B1 $forward B2 $held_saturated Y $operand_saturated]

# WRITE DATA
foreach ram [list $ram0 $ram1] {
  set iterm [[$block findInst $ram] findITerm {wd_in[104]}]
  $iterm disconnect
  $iterm connect $held_saturated
}

# EDIT ALONE
detailed_placement
estimate_parasitics -placement
report_stage $out/eco_trial_1_edit.rpt

# DESIGN REPAIR
repair_design
detailed_placement
estimate_parasitics -placement
report_stage $out/eco_trial_2_design.rpt

# SETUP REPAIR
# First to zero slack, as the change itself needs, then with the loop bound
# of the placement repair.
repair_timing -setup
detailed_placement
estimate_parasitics -placement
report_stage $out/eco_trial_3_setup.rpt

set period [get_property [get_clocks clk] period]
set loop [get_cells $loop_names]
set_max_delay [expr { $period - $::env(LOOP_SETUP_SLACK) }] -from $loop -to $loop
repair_timing -setup
unset_path_exceptions -from $loop -to $loop
detailed_placement
estimate_parasitics -placement
report_stage $out/eco_trial_4_bound.rpt

check_placement -verbose
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/eco_trial.v
