# SUPPLY CONNECTIONS
# Both nets must reach every partition, SRAM and row from the M9 pins.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
