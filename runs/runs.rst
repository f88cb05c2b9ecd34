Runs
====

One line per run that decided something. Slack is the worst setup slack at
the slow corner in ps, and a synthesis figure is the synthesis estimate of
the layout, not a timed layout. Area is the cell area in um2, SRAMs included.
A dash marks a figure that the stage does not give. Placed hold is read with
ideal clocks, and placed overflow comes from a global route of the placed
design. The testbench runs on the RTL have no line here, because none of the
columns applies to them. Their record is ``bench.rst``.

========== ==================== ============== ======= ======= ====== ======== ===== ======= ==============================
level      run                  stage reached  WNS     TNS     hold   overflow DRC   area    record
========== ==================== ============== ======= ======= ====== ======== ===== ======= ==============================
gbe_hash   first synthesis      synthesis      -5      -       -      -        -     2626    ``first_synthesis.rst``
gbe_slice  first synthesis      synthesis      +3      -       -      -        -     12174   ``first_synthesis.rst``
chives_gbe first synthesis      synthesis      -616    -       -      -        -     6709    ``first_synthesis.rst``
chives_gbe tracker reworked     synthesis      +5      -       -      -        -     6873    ``first_synthesis.rst``
gbe_slice  first placement      detailed place +6.6    0       -3.4   -        -     13503   ``slice_placement.rst``
gbe_slice  loop bound 150 ps    detailed place +14.7   0       -3.4   -        -     13493   ``slice_placement.rst``
gbe_slice  27,711 cells placed  detailed place +25.6   0       -3.6   2        -     13264   ``slice_placement.rst``
gbe_hash   first placement      detailed place -61.3   -338    -12.2  -        -     3322    ``hash_placement.rst``
gbe_hash   strip 21.6 um        detailed place +74.4   0       -8.2   57928    -     3294    ``hash_placement.rst``
gbe_hash   strip 36.18 um       detailed place +87.1   0       +1.1   39       -     3274    ``hash_placement.rst``
gbe_hash   14,512 cells placed  detailed place +67.9   0       +2.9   36       -     2950    ``hash_placement.rst``
gbe_slice  timing sign-off      routed         +26.8   0       +5.9   -        -     -       ``slice_timing_signoff.rst``
chives_gbe spine 56.16 um       global route   -37.5   -2396   -      4206     -     8188    ``top_placement.rst``
chives_gbe spine 78.3 um        global route   +13.6   0       -      135      -     8272    ``top_placement.rst``
chives_gbe density 0.25         global route   -2.4    -4.1    -      6        -     8373    ``top_placement.rst``
gbe_hash   synthesis at cff52cc synthesis      -2      -       -      -        -     2363    ``first_synthesis.rst``
gbe_slice  16 bytes compared    synthesis      +4      -       -      -        -     11904   ``first_synthesis.rst``
chives_gbe synthesis at cff52cc synthesis      +8      -       -      -        -     7011    ``first_synthesis.rst``
gbe_slice  RVT tree routed      GDS            +0.04   0       +3.7   1        0     14100   ``slice_route.rst``
gbe_slice  LVT tree routed      GDS            +39.7   0       +6.7   1        0     -       ``slice_route.rst``
gbe_slice  27,711 cells routed  GDS            +26.8   0       +5.9   6        0     13995   ``slice_route.rst``
gbe_slice  26,930 cells routed  GDS            +26.3   0       +11.2  6        0     13964   ``slice_route.rst``
gbe_hash   RVT tree routed      GDS            +53.5   0       -6.5   21       0     3110    ``hash_route.rst``
gbe_hash   14,513 cells routed  GDS            +40.7   0       +7.4   22       0     3044    ``hash_route.rst``
gbe_slice  SUM ECO synthesis    synthesis      -2      -       -      -        -     11916   ``saturating_sum_trial.rst``
gbe_slice  SUM ECO placed       detailed place +20.4   0       -5.5   -        -     13187   ``saturating_sum_trial.rst``
gbe_slice  SUM ECO on frozen    detailed place -37.7   -128.5  -      -        -     13189   ``saturating_sum_trial.rst``
chives_gbe spill counter ECO    synthesis      +8      -       -      -        -     7049    ``saturating_sum_trial.rst``
chives_gbe mutants 26 of 30     RTL bench      -       -       -      -        -     -       ``mutants.rst``
gbe_slice  mutants 24 of 30     RTL bench      -       -       -      -        -     -       ``mutants.rst``
gbe_hash   mutants 28 of 30     RTL bench      -       -       -      -        -     -       ``mutants.rst``
chives_gbe flat timing 01:45    routed, flat   -33.4   -2397.5 -8.6   -        -     -       ``own_checks_layout.rst``
chives_gbe flat timing 02:34    routed, flat   -2.0    -23.6   +9.5   -        -     -       ``own_checks_layout.rst``
gbe_slice  dispatch_ready 700   GDS            +24.6   0       +10.9  -        0     -       ``slice_route.rst``
gbe_slice  result_ready 450     GDS            +32.4   0       +6.6   85       0     13893   ``slice_route.rst``
gbe_hash   ingress 640, -40     GDS            -13.5   -845    -4.5   -        0     -       ``top_route.rst``
gbe_hash   ingress 615, -20     GDS            +14.9   0       +10.7  58       0     3073    ``top_route.rst``
chives_gbe first routed top     GDS            -34.0   -2254   -18.8  -        0     -       ``top_route.rst``
chives_gbe hash ingress -40     GDS            -4.6    -127    +9.5   -        0     -       ``top_route.rst``
chives_gbe hash ingress -25     GDS            -6.4    -14     +8.1   -        0     -       ``top_route.rst``
chives_gbe hash ingress -20     GDS            +1.2    0       +7.0   38       0     -       ``top_route.rst``
gbe_slice  port buffers moved   global route   +8.8    -       -      10       -     -       ``slice_congestion.rst``
gbe_slice  pin escape strips    GDS            +32.2   0       +8.5   5        0     14025   ``slice_congestion.rst``
gbe_slice  accumulator room     GDS            +32.2   0       +6.2   10       0     13956   ``saturating_sum_trial.rst``
gbe_slice  SRAM read 300 ps     GDS            +39.8   0       +9.1   6        0     14138   ``sram_read_budget.rst``
gbe_slice  SUM ECO routed       GDS            +43.4   0       +8.7   5        0     14157   ``eco_saturating_sum.rst``
chives_gbe spill ECO, centred   GDS            -1862.8 -       +8.9   -        0     -       ``eco_spill_counter.rst``
chives_gbe spill ECO, mean pos. GDS            -740.8  -       +9.7   -        0     -       ``eco_spill_counter.rst``
chives_gbe spill ECO, sized     GDS            +11.1   0       +7.1   -        0     -       ``eco_spill_counter.rst``
gbe_hash   frozen RTL 21.6 um   detailed place +44.9   0       -      41288    -     2960    ``hash_utilization.rst``
gbe_hash   CRC by byte lane     detailed place +48.1   0       -      23785    -     2861    ``hash_utilization.rst``
gbe_hash   one select level     detailed place +53.6   0       -      40098    -     2715    ``hash_utilization.rst``
gbe_hash   registers by bit     detailed place +62.1   0       -      43268    -     2952    ``hash_utilization.rst``
gbe_hash   key map by lane      detailed place +17.6   0       -      6222     -     2930    ``hash_utilization.rst``
gbe_hash   key map by lane      GDS            +22.5   0       +4.6   10048    0     3096    ``hash_utilization.rst``
chives_gbe ingress RVT cells    flat, routed   -1.4    -2.6    +15.5  -        -     -       ``ingress_window.rst``
chives_gbe ingress LVT, no RVT  flat, routed   +20.7   0       +8.8   -        -     -       ``ingress_window.rst``
chives_gbe ingress SLVT chains  flat, routed   +23.1   0       +21.7  -        -     -       ``ingress_window.rst``
chives_gbe cut at 40% density   GDS            -47.5   -5634.6 +10.2  28       0     -       ``top_congestion.rst``
chives_gbe cut and SRAM strips  GDS            +1.2    0       +11.5  58       0     -       ``top_congestion.rst``
chives_gbe routed again, 21.6   GDS            +46.0   0       +0.2   3        0     -       ``top_congestion.rst``
chives_gbe base of record       GDS            +27.7   0       +5.0   3        0     -       ``netlist_freeze.rst``
chives_gbe flat, base of record flat, routed   +8.2    0       +9.1   -        -     -       ``netlist_freeze.rst``
gbe_slice  SUM ECO frozen base  GDS            +43.2   0       +8.7   -        0     -       ``eco_saturating_sum.rst``
chives_gbe spill ECO, grown     GDS            -199.3  -       +4.6   -        0     -       ``eco_spill_counter.rst``
chives_gbe spill ECO, moved     GDS            +27.6   -       +5.0   -        0     -       ``eco_spill_counter.rst``
chives_gbe spill ECO, in rows   GDS            +27.6   -       +5.0   -        0     -       ``eco_spill_counter.rst``
chives_gbe spill ECO, copies    GDS            +28.8   0       +4.4   -        0     -       ``eco_spill_counter.rst``
========== ==================== ============== ======= ======= ====== ======== ===== ======= ==============================
