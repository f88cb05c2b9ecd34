Top placement
=============

The top was floorplanned and placed from its synthesized netlist (6,378
flops, swapped to scan flops and stitched into chains 20 to 23), with the
partitions as blocks from their placed abstracts (hash partition 36.18 x
315.9 um, slice 156.276 x 129.87 um) and the replay SRAMs as fakeram7_64x256.
Clocks are ideal, wires are estimated from the placement, and the global route
is that of the placed design. The partitions' timing views come from their
placed databases, so every figure here is an estimate. The flow took 103 s of
wall time at 8 threads from the netlist to the detailed placement, 17 s for
the global route and 8 s for the static drop estimate.

.. image:: top_placed.png
   :width: 500

Spine height
------------

The first run kept the plan's spine of 56.16 um. Timing met at placement,
but the global route overflowed by 4,206 tracks, 1.0% of the die above
capacity, 3,940 of them within 30 um of the cut between the slice columns
(x = 210.4 um). The cut carried 2,333 nets against the plan's 1,030. The
tracker is the cause: its flops spread from x = 84 to 301 um, across the cut,
because its inputs come from all four slices and its dispatch registers feed
both columns. Fenced into the west part of the spine, with its logic
assigned by the registers it feeds, it did not fit (detailed placement was
12,811 sites short on the previous netlist), so the cut must carry the
tracker's own wires as well as the dispatch bus and the merged result bus.

We raised the spine to 78.3 um (290 rows), which gives the cut 2,174 M2,
1,631 M4 and 1,223 M6 tracks. The die grew from 384.642 x 315.9 um to
384.642 x 338.04 um, and its aspect ratio fell from 1.22 to 1.14. Rows now
keep 4.32 um off the partitions' spine edges, where the slices' pin fields
are.

Density and grid
----------------

At a density target of 0.40 the placer packed the strong repeaters of the
spine buses into a cluster west of the cut, about 6.8 W/mm2 with the default
switching activity. With M5 straps 5.4 um apart and M6 straps 21.6 um apart,
the static drop estimate read 12.1% (VDD) and 14.6% (VSS) there: the current
climbs single-cut M2 to M5 via stacks and then runs along 0.12 um M5 straps
to a distant M6 strap. M5 straps every 2.7 um and M6 straps every 10.8 um
brought it to 6.2% and 6.9% (netlist of 6,235 flops, 370 um die). A density
target of 0.25 then spread the cluster over the spine.

========================== ======== ======== ======== ====== ======= ===========
run                        WNS      WNS      TNS      over-  cut     drop
                           placed   routed   routed   flow   nets    VDD / VSS
========================== ======== ======== ======== ====== ======= ===========
spine 56.16, density 0.50  +24.8    -37.5    -2,396   4,206  2,333   1.78 / 1.99
spine 78.3, density 0.40   +45.4    +13.6    0        135    2,172   3.06 / 4.41
spine 78.3, density 0.25   +27.2    -2.4     -4.1     6      2,155   1.93 / 2.17
========================== ======== ======== ======== ====== ======= ===========

Slack is in ps at the slow corner with the 30 ps uncertainty and the 5%
derates of the constraints. "Routed" means on the wires of the global route,
still with ideal clocks. All three runs use the current netlist, views and
grid, and the first also the earlier row halos of 2 um. Another placement seed at density 0.25 gave 16 overflowing tracks,
-4.7 ps and a drop of 3.58% and 3.07%, so the last column moves by about a
percent from seed to seed.

Global route
------------

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M2        923553   185155      20.05%       1 /  0 /  2
   M4        837832   267835      31.97%       1 /  0 /  2
   M6        628007   213174      33.94%       1 /  0 /  2
   M7       2199212   179161       8.15%       0 /  0 /  0
   Tightest area (215.5, 131.1) (217.7, 133.4) um: 100% of what detailed
   routing can fill; 0.0% of the die is above 100%.

   Spine cut at x = 210.402 um, y = 129.87 to 208.17 um
   layer    nets  tracks    use
   M2        907    2174  41.7%
   M4        921    1631  56.5%
   M6        602    1223  49.2%

.. image:: top_overflow.png
   :width: 400

Six gcell edges overflow by one track each (red in the map above, drawn by
``flow/chives_gbe/congestion_map.py`` from the router's report). Three lie on
the east side of the channel between the slice columns, where the dispatch
bus turns into slice 3's pin field, one west of that channel beside the west
column's result pins, and two at the west replay SRAM's pin edge.

Timing
------

Before the setup repair on the legal placement the worst path missed by
260 ps. After it, the worst paths are inside the tracker's entry allocation,
17 cells deep, which the global route's wires push 2.4 ps past the period:

::

   Startpoint: u_tracker.allocate_entry[1]$_DFF_P_
   Endpoint: u_tracker.allocate_entry[1]$_DFF_P_
     95.46   95.46 ^ u_tracker.allocate_entry[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...
     32.43  884.67 v _40137_/Y (AO21x1_ASAP7_75t_L)
                               -2.38   slack (VIOLATED)

Early sign-off
--------------

``signoff run signoff/chives_gbe.toml --early`` on the placed DEF passed all
the checks it runs (lock, taps, exceptions, constrained endpoints and the
constraints), ending SIGNOFF PARTIAL, in 139 s:

::

   PASS  placement    2 of 2 items passed, 16 s
           note: only taps were judged, by the rows and by the 34399 of 34399 cells that lie on one
   PASS  constrained  19 of 19 items passed, 136 s
   PASS  sdc          21 of 21 items passed, 137 s

Placed figures
--------------

================================ ==========================
cells (no taps)                  34,399
taps and endcaps                 8,621
cell area                        5,261 um2
rows                             27,399 um2
utilization of the rows          19.2%
scan chains 20 / 21 / 22 / 23    2,035 / 2,035 / 2,036 / 272
================================ ==========================

Open
----

- The cut carries about 2,150 nets, twice the plan's figure, and the spine is
  22 um taller than planned. The hash partition's outline (315.9 um) is now
  22.14 um shorter than the die, so it stands centred with gaps above and
  below. It needs to be 338.04 um tall, its spine-facing pins moved to match.
- Six overflowing gcell edges remain, three of them at the cut.
- Hold was not judged. With ideal clocks the clk group's worst hold reads
  +11.2 ps at global route, but only three paths a group were reported.
- The static drop is an estimate with default switching activity, the plan's
  2.5 W/mm2 over each partition and 3 mW for each SRAM. The sign-off check
  with the workload's activity was not run.
- No clock tree, detailed route or sign-off run was made on the top.
