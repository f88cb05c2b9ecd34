Spill counter ECO on the routed top
===================================

The second late change gives ``SPILL_ARENA`` (ring address 0x0D) a 16-bit
count of the spill beats for a full arena. The count wraps to 0 after
0xFFFF and a core reset clears it, as *Chives-GBE interface*, Register ring,
now states. The patches in ``eco/spill_counter`` add the counter to the
status unit, widen the status snapshot and its ring-side copy by 16 bits
each, and add the address to the ring node's read select. We edited the
change into the routed top of the base layout, built by ``make layout`` at
``c25cd88``, and ran it as the layout variant ``spill_counter`` of the top's
flow on 4 threads:

::

   make eco-bench-spill_counter ECO_JOBS=4
   make eco-layout-spill_counter TOP_PNR_THREADS=4 ECO_JOBS=4 \
     ECO_SLICE_VIEWS=$PWD/build/chives_gbe/views/gbe_slice
   signoff run signoff/chives_gbe_eco.toml --only frozen,slack,equiv -j 4 \
     --out build/so_top_eco -D slice_views=build/chives_gbe/views/gbe_slice
   make eco-equiv-spill_counter ECO_JOBS=4
   make eco-scan-spill_counter CHECK_THREADS=4

The slice's own change had no views yet, so the ECO top was built and timed
against the frozen slice's views, which the two overrides above select. A
second build of the ECO top by ``make handoff-eco`` wrote the same DEF and
netlist, byte for byte.

The edit
--------

``eco/spill_counter/cones.py`` compares the patched copy's synthesized
netlist with the routed netlist. It finds 64 changed registers: the 48 new
flops (``spill_arena``, ``hold[97:82]``, ``copy[97:82]``) and the ring
node's ``second_word[15:0]``, whose read select gained an address. Each
changed register's cone is copied from the patched netlist down to nets
that the routed top already carries. A net is reused only when the solver
proves the two cones equal, 95 times here. The first form copied the whole
read select of each ``second_word`` bit, because synthesis had grouped the
select's terms differently in the two netlists. The kept form finds the
old select net that the new one equals while the new register is 0, and
joins it with the register's output and an existing decode by one
``OA21`` or ``OAI21``. That served 11 times, and the other bits keep a
partial copy of their select.

============================== ======= ======== =========
edit list                      gates   flops    removed
============================== ======= ======== =========
whole cones copied             183     48       85
old nets joined by one gate    148     48       60
============================== ======= ======== =========

The first row was measured against the synthesized base netlist. Against
that netlist the kept form copies the same 148 gates and removes 52, and
against the routed netlist it removes 60. ``eco/spill_counter/eco.tcl`` then applied the list
to ``6_final.odb``. Every placed cell was locked, each new register's flops
joined the clock leaf of the sibling register whose leaf drove the fewest
pins (no clock buffer was added) and were stitched into the scan chain just
ahead of it, and the 60 dead gates were removed.

Placement and timing of the new cells
-------------------------------------

The counter's increment is a ripple of 15 two-input gates, as synthesis
wrote it for ideal wires. The first placements left its gates spread over
the spine, and its paths failed by far at the script's own extraction:

=============================================== ============ ===========
placement of the new cells                      counter (ps) hold (ps)
=============================================== ============ ===========
centre of the cells each gate connects to       -1,862.8     +8.9
flops beside their sibling on one leaf          -1,418.3     +9.4
mean of all neighbours, 30 rounds               -740.8       +9.7
the same, new cells sized and Vt swapped        +24.4        +8.6
=============================================== ============ ===========

In the first form a flop took the place of its scan neighbour, which lay
anywhere in the top, and a gate whose sources lay at the far ends of the
spine stayed there, so the nets of the ripple carried 25 to 30 fF. With the
flops of each register on one leaf beside their sibling and the gates
settled between their sources and flops, the nets fell to 6 to 8 fF, but
the x1 RVT cells still took 55 to 85 ps a stage:

::

     3   16.9  268.1  200.3  617.2 ^ u_status.spill_arena[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     4   15.3  215.3  179.5  810.0 v eco_spill_cell_158/Y (INVx1_ASAP7_75t_R)
     2    6.5   49.0   98.1  912.2 v eco_spill_cell_214/Y (AND2x2_ASAP7_75t_R)
     ...
     1   13.5  219.9  151.6 1981.6 ^ eco_spill_cell_238/Y (AO32x1_ASAP7_75t_R)
                            -740.8   slack (VIOLATED)

The script now sizes the new cells and swaps their Vt with the timing
repair, restricted to those two moves, while every cell of the routed top
is ``dont_touch``. It resized 8 new cells, among them three of the
counter's flops to ``SDFHx2`` and ``SDFHx3``, and the router finished with
no violation and no antenna fault.

Sign-off
--------

::

   PASS  frozen       6 of 6 items passed, 147 s
           note: clock_tree: frozen.except allows 48 changes
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  slack        36 of 36 items passed, 427 s
   figures: period_ns=0.937 setup_slack_ns=0.01106 hold_slack_ns=0.007085
   SIGNOFF PARTIAL chives_gbe-eco (not signed off): 3 passed

``frozen`` found no change of ports, pins, pin order, outline or clock tree
other than the 48 new flops on existing leaves, and every name of its
``except`` list matched one of them. A second run with ``--only
frozen,goals`` (``build/so_top_eco_goals``) judged the ECO goals:

::

   pass cells_added 196 (at most 200)
   pass cells_moved 0 (at most 200)
   error bench_spread_rows_per_kcycle: this run measured no figure bench_spread_rows_per_kcycle

The locked limits' two testbench goals end in an error there, because that
run has no testbench. They are judged on the testbench, which this change
does not touch in its twelve sign-off runs.

=============================== ============== =============
figure                          base           ECO
=============================== ============== =============
cells added / removed           -              196 / 60
cells resized / moved           -              0 / 0
nets rerouted                   -              431
setup, func, SS (ps)            +9.6           +11.1
hold, func, FF (ps)             +9.5           +7.1
scan chain 20 / 23 (flops)      2,058 / 272    2,090 / 288
router violations, antennas     0, 0           0, 0
=============================== ============== =============

The base figures are sign-off's ``slack`` on the same base layout
(``build/so_top_base``), equal to those of the top's last whole sign-off
run. The worst setup path of both is the ingress, ``in_tdata[24]`` to the
hash partition's pin. It gains 1.5 ps in the ECO top because the port
budgets count from the mean clock arrival of the registers, which the 48
new flops move. Its worst hold is
now a new path, ``u_status.spill_arena[4]`` to ``u_status.hold[86]``, at
+7.1 ps at FF: the snapshot register is clocked behind its clock gate and
takes the counter's output through one inverter.

Electrical check
----------------

A run of sign-off's ``clocks``, ``electrical`` and ``structure`` on the
same layout (``build/so_top_eco_elec``) passed ``clocks`` and
``structure`` and failed ``electrical`` on slew and load at nets that the
edit loaded.

::

   PASS  structure    6 of 6 items passed, 47 s
   PASS  clocks       16 of 16 items passed, 1258 s
   FAIL  electrical   0 of 13 items passed, 382 s
           fail slew/func/SS: 66 pins over; worst eco_spill_cell_130/A 0.815 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst _31289_/Y 36.31 fF (at most 23.04)

- The 16 ``NOR2`` gates that clear the ring-side copy's new bits all took
  the ring reset from one net of the routed top, driven by an
  ``INVxp67`` that had 4 loads and now has 20 (0.815 ns, 36.3 fF).
- The counter's select of the arena kind loads ``u_egress.sent_kind[0]``
  at the east end of the spine from the status unit at the west end, and
  the flop's output slews at 0.376 ns.
- A new net that feeds the ring node's patches reaches 0.334 ns at its
  loads.

Two fixes were tried and dropped. Spreading the new loads over every net
that the solver proves equal (the ring reset's buffered copies) took the
counter's reset from a copy far from the status unit, and the counter then
missed setup by 350 ps. Letting design repair buffer the loaded nets added
9 to 15 buffers, past the 200 cells, and with the loaded nets' drivers open
to resizing the timing repair resized 155 cells and missed setup by 26 ps.
The kept layout is the one above, and the electrical misses stand open.
A fix within the limit would have to resize the few overloaded drivers of
the routed top in place and choose, among equal nets, one near the new
cells.

Equivalence, scan and testbench
-------------------------------

- ``make eco-equiv-spill_counter`` runs ``make equiv-chives_gbe`` in the
  patched copy with the ECO top's routed netlist as its last netlist, and
  proved it equal to the patched RTL (exit 0).
  The same run on the base top's netlist ends not equivalent (exit 1) at
  ``ring_out_data[0]``, as it must.
- ``make eco-scan-spill_counter`` shifted through all 24 chains of the ECO
  top's netlist with the frozen partitions' netlists (SCAN PASS).
- All 13 testbench runs pass on the patched RTL (``make
  eco-bench-spill_counter``). ``spill_storm_backpressure`` reads 154 arena
  spills on the ring. ``wrap_arena_spills`` sends 65,535 arena spills in its
  first stream, reads ``SPILL_ARENA`` at 0xFFFF between the streams, and
  ends at 65,735 spills with the register reading 199, while the ring is
  polled throughout. Both runs fail on the frozen RTL, where 0x0D reads 0.
- The counter's testbench run needs 67,095 rows, more than the 16-bit row
  fields of the case files held, so the patch adds the upper bits of a
  stream's first row and row count to its record. It also lets a 16-bit
  counter step back past 0xFFFF without a fault, which the bench had
  reported as a counter going back.

Not checked
-----------

- The rest of sign-off was not run on the ECO top: DRC, LVS, gate-level
  runs, crossings, power and drop. ``electrical`` fails, as
  described above. The goals
  of cells added and moved were judged by the second run alone.
- The wrap run is too long for sign-off's bench, which allows twelve runs
  in 40 seconds, so it is a run of ``make bench`` only.
- The ECO top was timed against the frozen slice's views. It must be run
  again on the slice's ECO views, which may move the slack of the paths
  into and out of the slices.
- ``make handoff-eco`` built the ECO top's and the hash partition's sets
  and stopped at the slice's, since ``build/eco/saturating_sum/handoff``
  did not exist.
