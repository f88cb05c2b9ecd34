# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M8 and M9 carry the supply over the whole die and M9 forms the block's
# supply pins. M5 to M7 bring it down to the top's own rows in the spine and
# channels. Each layer spaces its two nets half a pitch apart. The M5 straps
# stand 2.7 um apart so that the strong repeaters of the spine buses find a
# via stack close by, since each M2 to M5 stack is a single cut.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.675
# No M6 strap may run along the spine edge of slices 0 and 1 (y = 200.07),
# under the pins of their M5 pin fields. At an offset of 2.7 um one did, and
# the router had no way onto about 120 of those pins but through the slices'
# M6 obstruction. At 1.62 um the nearest strap stands 1.35 um off the north
# spine edge and 1.06 um off the south one.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 1.62
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.35
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.05
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default via arrays above M6 break the cut spacing of the design rules, so
# every connection there has an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.1 0.1}

# PARTITIONS
# The partitions bring their supply up on M6 straps; the top's M7 straps
# cross them and take it from there.
define_pdn_grid -macro -name partitions -cells {gbe_hash gbe_slice} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# REPLAY SRAMS
# Their supply pins are horizontal M4 bars, reached by the top's M5 straps.
define_pdn_grid -macro -name replay -cells fakeram7_64x256 -voltage_domains CORE -halo 2.0
add_pdn_connect -grid replay -layers {M4 M5}
