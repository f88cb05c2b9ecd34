Runs
====

One line per run that decided something. Slack is the worst setup slack at
the slow corner in ps, and a synthesis figure is the synthesis estimate of
the layout, not a timed layout. Area is the cell area in um2, SRAMs included.
A dash marks a figure that the stage does not give. Placed hold is read with
ideal clocks, and placed overflow comes from a global route of the placed
design. The testbench runs on the RTL have no line here, because none of the
columns applies to them. Their record is *Testbench runs*.

========== ==================== ============== ======= ======= ====== ======== ===== ======= ==============================
level      run                  stage reached  WNS     TNS     hold   overflow DRC   area    record
========== ==================== ============== ======= ======= ====== ======== ===== ======= ==============================
gbe_hash   first synthesis      synthesis      -5      -       -      -        -     2626    *First synthesis*
gbe_slice  first synthesis      synthesis      +3      -       -      -        -     12174   *First synthesis*
chives_gbe first synthesis      synthesis      -616    -       -      -        -     6709    *First synthesis*
chives_gbe tracker reworked     synthesis      +5      -       -      -        -     6873    *First synthesis*
gbe_slice  first placement      detailed place +6.6    0       -3.4   -        -     13503   *Slice placement*
gbe_slice  loop bound 150 ps    detailed place +14.7   0       -3.4   -        -     13493   *Slice placement*
gbe_slice  27,711 cells placed  detailed place +25.6   0       -3.6   2        -     13264   *Slice placement*
gbe_hash   first placement      detailed place -61.3   -338    -12.2  -        -     3322    *Hash partition placement*
gbe_hash   strip 21.6 um        detailed place +74.4   0       -8.2   57928    -     3294    *Hash partition placement*
gbe_hash   strip 36.18 um       detailed place +87.1   0       +1.1   39       -     3274    *Hash partition placement*
gbe_hash   14,512 cells placed  detailed place +67.9   0       +2.9   36       -     2950    *Hash partition placement*
gbe_slice  timing sign-off      routed         +26.8   0       +5.9   -        -     -       *Slice timing sign-off*
chives_gbe spine 56.16 um       global route   -37.5   -2396   -      4206     -     8188    *Top placement*
chives_gbe spine 78.3 um        global route   +13.6   0       -      135      -     8272    *Top placement*
chives_gbe density 0.25         global route   -2.4    -4.1    -      6        -     8373    *Top placement*
gbe_hash   synthesis at cff52cc synthesis      -2      -       -      -        -     2363    *First synthesis*
gbe_slice  16 bytes compared    synthesis      +4      -       -      -        -     11904   *First synthesis*
chives_gbe synthesis at cff52cc synthesis      +8      -       -      -        -     7011    *First synthesis*
gbe_slice  RVT tree routed      GDS            +0.04   0       +3.7   1        0     14100   *Slice clock tree and routing*
gbe_slice  LVT tree routed      GDS            +39.7   0       +6.7   1        0     -       *Slice clock tree and routing*
gbe_slice  27,711 cells routed  GDS            +26.8   0       +5.9   6        0     13995   *Slice clock tree and routing*
gbe_slice  26,930 cells routed  GDS            +26.3   0       +11.2  6        0     13964   *Slice clock tree and routing*
gbe_hash   RVT tree routed      GDS            +53.5   0       -6.5   21       0     3110    *Hash partition clock tree and routing*
gbe_hash   14,513 cells routed  GDS            +40.7   0       +7.4   22       0     3044    *Hash partition clock tree and routing*
gbe_slice  SUM ECO synthesis    synthesis      -2      -       -      -        -     11916   *Saturating SUM trial*
gbe_slice  SUM ECO placed       detailed place +20.4   0       -5.5   -        -     13187   *Saturating SUM trial*
gbe_slice  SUM ECO on frozen    detailed place -37.7   -128.5  -      -        -     13189   *Saturating SUM trial*
chives_gbe spill counter ECO    synthesis      +8      -       -      -        -     7049    *Saturating SUM trial*
chives_gbe mutants 26 of 30     RTL bench      -       -       -      -        -     -       *Mutant scores of the testbench*
gbe_slice  mutants 24 of 30     RTL bench      -       -       -      -        -     -       *Mutant scores of the testbench*
gbe_hash   mutants 28 of 30     RTL bench      -       -       -      -        -     -       *Mutant scores of the testbench*
chives_gbe flat timing 01:45    routed, flat   -33.4   -2397.5 -8.6   -        -     -       *Own checks of the routed levels*
chives_gbe flat timing 02:34    routed, flat   -2.0    -23.6   +9.5   -        -     -       *Own checks of the routed levels*
gbe_slice  dispatch_ready 700   GDS            +24.6   0       +10.9  -        0     -       *Slice clock tree and routing*
gbe_slice  result_ready 450     GDS            +32.4   0       +6.6   85       0     13893   *Slice clock tree and routing*
gbe_hash   ingress 640, -40     GDS            -13.5   -845    -4.5   -        0     -       *Top clock tree and routing*
gbe_hash   ingress 615, -20     GDS            +14.9   0       +10.7  58       0     3073    *Top clock tree and routing*
chives_gbe first routed top     GDS            -34.0   -2254   -18.8  -        0     -       *Top clock tree and routing*
chives_gbe hash ingress -40     GDS            -4.6    -127    +9.5   -        0     -       *Top clock tree and routing*
chives_gbe hash ingress -25     GDS            -6.4    -14     +8.1   -        0     -       *Top clock tree and routing*
chives_gbe hash ingress -20     GDS            +1.2    0       +7.0   38       0     -       *Top clock tree and routing*
gbe_slice  port buffers moved   global route   +8.8    -       -      10       -     -       *Slice congestion*
gbe_slice  pin escape strips    GDS            +32.2   0       +8.5   5        0     14025   *Slice congestion*
gbe_slice  accumulator room     GDS            +32.2   0       +6.2   10       0     13956   *Saturating SUM trial*
gbe_slice  SRAM read 300 ps     GDS            +39.8   0       +9.1   6        0     14138   *SRAM read budget*
gbe_slice  SUM ECO routed       GDS            +43.4   0       +8.7   5        0     14157   *ECO of the saturating SUM*
chives_gbe spill ECO, centred   GDS            -1862.8 -       +8.9   -        0     -       *Spill counter ECO on the routed top*
chives_gbe spill ECO, mean pos. GDS            -740.8  -       +9.7   -        0     -       *Spill counter ECO on the routed top*
chives_gbe spill ECO, sized     GDS            +11.1   0       +7.1   -        0     -       *Spill counter ECO on the routed top*
gbe_hash   frozen RTL 21.6 um   detailed place +44.9   0       -      41288    -     2960    *Hash partition utilization*
gbe_hash   CRC by byte lane     detailed place +48.1   0       -      23785    -     2861    *Hash partition utilization*
gbe_hash   one select level     detailed place +53.6   0       -      40098    -     2715    *Hash partition utilization*
gbe_hash   registers by bit     detailed place +62.1   0       -      43268    -     2952    *Hash partition utilization*
gbe_hash   key map by lane      detailed place +17.6   0       -      6222     -     2930    *Hash partition utilization*
gbe_hash   key map by lane      GDS            +22.5   0       +4.6   10048    0     3096    *Hash partition utilization*
chives_gbe ingress RVT cells    flat, routed   -1.4    -2.6    +15.5  -        -     -       *Ingress window*
chives_gbe ingress LVT, no RVT  flat, routed   +20.7   0       +8.8   -        -     -       *Ingress window*
chives_gbe ingress SLVT chains  flat, routed   +23.1   0       +21.7  -        -     -       *Ingress window*
chives_gbe cut at 40% density   GDS            -47.5   -5634.6 +10.2  28       0     -       *Top congestion and outline*
chives_gbe cut and SRAM strips  GDS            +1.2    0       +11.5  58       0     -       *Top congestion and outline*
chives_gbe routed again, 21.6   GDS            +46.0   0       +0.2   3        0     -       *Top congestion and outline*
chives_gbe base of record       GDS            +27.7   0       +5.0   3        0     -       *Netlist freeze*
chives_gbe flat, base of record flat, routed   +8.2    0       +9.1   -        -     -       *Netlist freeze*
gbe_slice  SUM ECO frozen base  GDS            +43.2   0       +8.7   -        0     -       *ECO of the saturating SUM*
chives_gbe spill ECO, grown     GDS            -199.3  -       +4.6   -        0     -       *Spill counter ECO on the routed top*
chives_gbe spill ECO, moved     GDS            +27.6   -       +5.0   -        0     -       *Spill counter ECO on the routed top*
chives_gbe spill ECO, in rows   GDS            +27.6   -       +5.0   -        0     -       *Spill counter ECO on the routed top*
chives_gbe spill ECO, copies    GDS            +28.8   0       +4.4   -        0     -       *Spill counter ECO on the routed top*
gbe_slice  release sign-off     GDS            +43.7   0       +8.7   -        0     14078   *Release sign-off*
gbe_hash   release sign-off     GDS            +4.3    0       +11.2  -        0     3319    *Release sign-off*
chives_gbe release sign-off     GDS            +28.8   0       +4.4   -        0     -       *Release sign-off*
chives_gbe flat, release        flat, routed   +8.2    0       +9.1   -        -     -       *Release sign-off*
gbe_slice  ECO release sign-off GDS            +43.2   0       +8.7   -        0     14097   *Release sign-off*
chives_gbe ECO release sign-off GDS            +30.5   0       +3.0   -        0     -       *Release sign-off*
chives_gbe flat, ECO release    flat, routed   +7.8    0       +9.1   -        -     -       *Release sign-off*
chives_gbe cross, 78.3 um arm   global route   +6.0    -       +11.2  8        -     8757    *Top outline of release 1.1*
chives_gbe east column MY       global route   -12.9   -       +10.9  7        -     8784    *Top outline of release 1.1*
chives_gbe cross, 74.25 um arm  global route   -6.3    -       +11.2  8        -     8685    *Top outline of release 1.1*
chives_gbe cross, 70.2 um arm   global route   +8.3    0       +11.4  6        -     8691    *Top outline of release 1.1*
chives_gbe hash pin balanced    flat, routed   +3.4    0       +8.5   4        0     -       *Top outline of release 1.1*
chives_gbe hash pin, x2 buffer  flat, routed   +8.2    0       +3.2   4        0     -       *Top outline of release 1.1*
chives_gbe hash pin, x12 buffer flat, routed   +20.6   0       +4.4   4        0     -       *Top outline of release 1.1*
chives_gbe ECO on two arms      flat, routed   +20.5   0       +2.5   -        0     -       *Top outline of release 1.1*
gbe_slice  1.1 sign-off         GDS            +43.7   0       +8.7   -        0     14078   *Release sign-off of 1.1*
gbe_hash   1.1 sign-off         GDS            +4.3    0       +11.2  -        0     3319    *Release sign-off of 1.1*
chives_gbe 1.1 sign-off         GDS            +20.2   0       +5.9   4        0     -       *Release sign-off of 1.1*
chives_gbe flat, 1.1            flat, routed   +20.6   0       +4.4   -        -     -       *Release sign-off of 1.1*
gbe_slice  ECO 1.1 sign-off     GDS            +43.2   0       +8.7   -        0     14097   *Release sign-off of 1.1*
chives_gbe ECO 1.1 sign-off     GDS            +20.2   0       +6.7   -        0     -       *Release sign-off of 1.1*
chives_gbe flat, ECO 1.1        flat, routed   +20.5   0       +2.5   -        -     -       *Release sign-off of 1.1*
gbe_slice  1.2, release bars    GDS            +43.7   0       +8.7   -        0     14078   *Release sign-off of 1.2*
gbe_hash   1.2, release bars    GDS            +4.3    0       +11.2  -        0     3319    *Release sign-off of 1.2*
gbe_slice  ECO 1.2, bars        GDS            +43.2   0       +8.7   -        0     14097   *Release sign-off of 1.2*
chives_gbe flat, 1.2            flat, routed   +20.6   0       +4.4   -        -     -       *Release sign-off of 1.2*
chives_gbe flat, ECO 1.2        flat, routed   +20.5   0       +2.5   -        -     -       *Release sign-off of 1.2*
chives_gbe 1.2 sign-off         GDS            +20.2   0       +5.9   5        0     -       *Release sign-off of 1.2*
chives_gbe ECO 1.2 sign-off     GDS            +20.2   0       +6.7   -        0     -       *Release sign-off of 1.2*
gbe_slice  credit from the port ECO, repaired   -75.3   -       +8.6   -        -     -       *Dispatch credit*
gbe_slice  dispatch credit      GDS            +43.7   0       +7.5   5        0     14079   *Dispatch credit*
gbe_slice  SUM on fixed base    GDS            +44.4   0       +7.5   -        0     14098   *Dispatch credit*
chives_gbe fixed slice's views  routed         -       -       -      -        -     -       *Dispatch credit*
chives_gbe flat, 1.3            flat, routed   +20.6   0       +2.8   -        -     -       *Dispatch credit*
chives_gbe flat, ECO 1.3        flat, routed   +20.5   0       +2.8   -        -     -       *Dispatch credit*
gbe_slice  1.3, release bars    GDS            +43.7   0       +7.5   5        0     14079   *Release sign-off of 1.3*
gbe_hash   1.3, release bars    GDS            +4.3    0       +11.2  -        0     3319    *Release sign-off of 1.3*
gbe_slice  ECO 1.3, bars        GDS            +44.4   0       +7.5   -        0     14098   *Release sign-off of 1.3*
chives_gbe 1.3 sign-off         GDS            +20.2   0       +5.9   5        0     -       *Release sign-off of 1.3*
chives_gbe ECO 1.3 sign-off     GDS            +20.2   0       +6.7   -        0     -       *Release sign-off of 1.3*
chives_gbe handshake reset      GDS            +15.4   0       +7.3   4        -     -       *Status snapshot after a short core reset*
chives_gbe flat, handshake      flat, routed   +14.1   0       +3.7   -        -     -       *Status snapshot after a short core reset*
chives_gbe ECO, buffer at drive ECO, routed    +15.4   0       +8.0   -        -     -       *Status snapshot after a short core reset*
chives_gbe ECO, repeaters       ECO, routed    +15.4   0       +7.2   -        -     -       *Status snapshot after a short core reset*
chives_gbe flat, ECO handshake  flat, routed   +14.1   0       +3.1   -        -     -       *Status snapshot after a short core reset*
gbe_slice  handshake, bars      GDS            +43.7   0       +7.5   5        0     14079   *Status snapshot after a short core reset*
gbe_hash   handshake, bars      GDS            +4.3    0       +11.2  -        0     3319    *Status snapshot after a short core reset*
gbe_slice  ECO handshake, bars  GDS            +44.4   0       +7.5   -        0     14098   *Status snapshot after a short core reset*
chives_gbe handshake sign-off   GDS            +15.4   0       +7.3   4        0     -       *Status snapshot after a short core reset*
chives_gbe ECO new top sign-off GDS            +15.4   0       +7.2   -        0     -       *Status snapshot after a short core reset*
gbe_slice  make signoff 8075bcb GDS            +43.7   0       +7.5   5        0     14079   *Status snapshot after a short core reset*
gbe_hash   make signoff 8075bcb GDS            +4.3    0       +11.2  -        0     3319    *Status snapshot after a short core reset*
gbe_slice  ECO, signoff 8075bcb GDS            +44.4   0       +7.5   -        0     14098   *Status snapshot after a short core reset*
chives_gbe make signoff 8075bcb GDS            +15.4   0       +7.3   4        0     -       *Status snapshot after a short core reset*
chives_gbe ECO, signoff 8075bcb GDS            +15.4   0       +7.2   -        0     -       *Status snapshot after a short core reset*
chives_gbe flat, 8075bcb        flat, routed   +14.1   0       +3.7   -        -     -       *Status snapshot after a short core reset*
chives_gbe flat, ECO 8075bcb    flat, routed   +14.1   0       +3.1   -        -     -       *Status snapshot after a short core reset*
gbe_slice  make signoff 1a4a412 GDS            +43.7   0       +7.5   5        0     14079   *Spread rows over many key sets*
gbe_hash   make signoff 1a4a412 GDS            +4.3    0       +11.2  -        0     3319    *Spread rows over many key sets*
gbe_slice  ECO, signoff 1a4a412 GDS            +44.4   0       +7.5   -        0     14098   *Spread rows over many key sets*
chives_gbe make signoff 1a4a412 GDS            +15.4   0       +7.3   4        0     -       *Spread rows over many key sets*
chives_gbe ECO, signoff 1a4a412 GDS            +15.4   0       +7.2   -        0     -       *Spread rows over many key sets*
chives_gbe flat, 1a4a412        flat, routed   +14.1   0       +3.7   -        -     -       *Spread rows over many key sets*
chives_gbe flat, ECO 1a4a412    flat, routed   +14.1   0       +3.1   -        -     -       *Spread rows over many key sets*
gbe_slice  make signoff 0ac1424 GDS            +43.7   0       +7.5   5        0     14079   *Testbench runs*
gbe_hash   make signoff 0ac1424 GDS            +4.3    0       +11.2  -        0     3319    *Testbench runs*
gbe_slice  ECO, signoff 0ac1424 GDS            +44.4   0       +7.5   -        0     14098   *Testbench runs*
chives_gbe make signoff 0ac1424 GDS            +15.4   0       +7.3   4        0     -       *Testbench runs*
chives_gbe ECO, signoff 0ac1424 GDS            +15.4   0       +7.2   -        0     -       *Testbench runs*
chives_gbe flat, 0ac1424        flat, routed   +14.1   0       +3.7   -        -     -       *Testbench runs*
chives_gbe flat, ECO 0ac1424    flat, routed   +14.1   0       +3.1   -        -     -       *Testbench runs*
========== ==================== ============== ======= ======= ====== ======== ===== ======= ==============================

The top's overflow of 4 in the row of the 1.1 sign-off was not read again
from that run's log. The 1.2 sign-off built the same layout and its global
route's log gives 5 tracks over on 5 edges, so the 4 is taken to be a
misreading; the row stands as it was written.

The row of the first form of the dispatch credit gives the script's report
after repair, on placement estimates. The row of the top with the fixed
slice's views is the top's flow run again with the fixed slice's Liberty:
its layout differed from release 1.2's (53,540 placed cells other than fill
against 52,569), and it was not timed or kept. The slice rows of the
dispatch credit and of the SUM on the fixed base are the plain sign-off
runs that wrote ``runs/signoff.csv``; the slice's overflow is that of the
change's incremental global route.
