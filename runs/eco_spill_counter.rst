Spill counter ECO on the routed top
===================================

The second late change gives ``SPILL_ARENA`` (ring address 0x0D) a 16-bit
count of the spill beats for a full arena. The count wraps to 0 after
0xFFFF and a core reset clears it, as *Chives-GBE interface*, Register ring,
now states. The patches in ``eco/spill_counter`` add the counter to the
status unit, widen the status snapshot and its ring-side copy by 16 bits
each, and add the address to the ring node's read select. The change is
edited into the routed top of the frozen base, built by ``make layout`` in
this checkout at ``a7d3f4f`` with the top built again at ``5016bb2`` (the
ingress delay cells), as the layout variant ``spill_counter`` of the top's
flow. The top now takes the slice's ECO views by default, so the ECO top is
timed against the slice with the saturating SUM. Every run used 4 threads:

::

   make eco-layout-saturating_sum ECO_JOBS=4 NUM_CORES=4 SYNTH_THREADS=4
   make eco-layout-spill_counter ECO_JOBS=4 TOP_PNR_THREADS=4 NUM_CORES=4 SYNTH_THREADS=4
   signoff run signoff/chives_gbe_eco.toml \
     --only frozen,slack,equiv,electrical,clocks,goals -j 4 --out build/so_top_eco
   make eco-equiv-spill_counter ECO_JOBS=4
   make eco-scan-spill_counter CHECK_THREADS=4
   make eco-bench-revision ECO_JOBS=4

These are the steps of ``make eco-layout``. For this record they were run
one by one; ``make eco-layout`` later ran as one command in the release's
``make signoff`` and in ``make handoff-eco`` (run record *Release
sign-off*).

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
against the routed netlist of the earlier base it removed 60, and 58 on
the frozen base. ``eco/spill_counter/eco.tcl`` then applies the list to
``6_final.odb``. Every placed cell is locked, each new register's flops
join the clock leaf of the sibling register whose leaf drives the fewest
pins (no clock buffer is added) and are stitched into the scan chain just
ahead of it, and the dead gates are removed.

For each base net that a new cell takes, the script also keeps the other
base nets that the solver proves equal to it, such as the buffered copies
of the core and ring resets, and writes them to the edit list. Once the new
cells are placed, each new load takes the copy whose driver stands nearest.
On the frozen base this moved 84 loads, among them the 16 ``NOR2`` gates
that clear the ring-side copy, which had all hung on the one ``INVxp33``
of the ring reset.

Placement of the new cells
--------------------------

Each new flop starts on its clock sibling, and each new gate moves to the
median of the centres of its nets, each centre taken over the net's other
cells, for 30 rounds before legalization. The earlier form took the mean of
all neighbouring pins, so a gate's output loads outweighed its inputs. On
the frozen base, where the die is narrower, that left the counter's select
of the arena kind (``eco_spill_cell_188``, an ``AO32``) beside the status
unit at x = 120 um, with three inputs from the egress at x = 286 um. The
median puts it by the egress, so one wire crosses the spine in place of
three.

Slew and load
-------------

On the earlier base, ``electrical`` failed at three nets that the edit
loaded (0.815 ns on the ring reset's weak inverter with 20 loads, 0.376 ns
on ``u_egress.sent_kind[0]`` and 0.334 ns on one new net). The script now
checks every net that the edit loads or adds against 80% of its slew limit
and 90% of its load limit on placement estimates, before the setup repair
and again after it:

- A driver over them takes the next drive of its own kind and threshold
  voltage in place. A base cell grows only into free sites of its row (up
  to four times the unit drive), so no cell of the routed top moves and no
  flop leaves its place on the clock tree.
- A net still over them gets one ``BUFx4`` beside its driver, sized up
  while each size gains at least 3%.
- A register input that a new cell drives and that misses hold by less than
  6 ps on placement estimates gets one buffer. This found none in the kept
  layout, where the setup repair's own hold step added one buffer.

Four layouts were made on the frozen base. The figures are the script's own
extraction, and the last row's sign-off is below.

============================================ ======= ===== ======= ======= ============
layout                                       added   moved setup   hold    slew misses
============================================ ======= ===== ======= ======= ============
mean positions, drivers grown without bound  196     0     -199.3  +4.6    5 pins, 0.537 ns
median positions, cells grown and moved,     205     4     +27.6   +5.0    0
full hold repair
grown only within rows, buffers, full hold   209     0     +27.6   +5.0    0
repair
nearest equal copies (kept)                  199     0     +27.6   +5.0    0
============================================ ======= ===== ======= ======= ============

In the first layout the select's three long wires kept slewing at 0.52 ns
even with an ``INVx13`` on two of them, and the counter missed setup by
199 ps. The second moved ``u_reset.core_reset`` to grow it, which the clock
tree's frozen places do not allow, and the full hold repair spread eight
buffers over the two ring-node ends that missed hold (``second_word[6]``
and ``second_word[14]``, -0.5 ps). The third kept every cell in place but
needed five buffers beside weak drivers of the resets and the egress. Its
sign-off ``frozen``, ``equiv``, ``electrical`` (13 of 13) and ``slack`` (36
of 36) passed before the run was stopped to free the layout folder, so the
electrical fix holds in sign-off, but 209 cells break the limit. Taking the
nearest copy of each reset removed three of those buffers and the hold
repair's eight.

The kept layout grows three base cells, each within its row: ``_32251_``
(``INVx1`` to ``INVx2``) and ``_45885_`` (``INVxp33`` to ``INVx1``) at the
egress, and the flop ``u_egress.sent_kind[0]`` (``SDFHx1`` to ``SDFHx2``).
``eco_spill_cell_188`` drives the wire across the spine through
``eco_spill_drive33736`` (``BUFx5``), and ``_24816_`` takes a ``BUFx4``.

Sign-off
--------

``signoff run signoff/chives_gbe_eco.toml --only
frozen,slack,equiv,electrical,clocks,goals -j 4 --out build/so_top_eco``, on
the ECO top with the ECO slice's views:

::

   PASS  frozen       6 of 6 items passed, 176 s
           note: clock_tree: frozen.except allows 48 changes
   PASS  equiv        6 of 6 items passed, 265 s
   PASS  electrical   13 of 13 items passed, 503 s
   PASS  slack        36 of 36 items passed, 505 s
   PASS  clocks       16 of 16 items passed, 1641 s
   ERROR goals        2 of 4 items passed, 0 s
           error bench_spread_rows_per_kcycle: this run measured no figure ...
           error bench_collide_cycles_per_row: this run measured no figure ...
   figures: period_ns=0.937 setup_slack_ns=0.028775 hold_slack_ns=0.004388
   SIGNOFF FAIL chives_gbe-eco (not signed off): 5 passed; failed: goals

``goals`` passes ``cells_added`` (199, at most 200) and ``cells_moved``
(0). The locked limits' two testbench goals end in an error, because this
selection runs no testbench. The worst slew of the whole top is now a pin
of the edit, ``eco_spill_cell_260/B3`` at 0.250 ns against 0.32 ns.

=============================== ============== =============
figure                          earlier base   frozen base
=============================== ============== =============
cells added / removed           196 / 60       199 / 58
cells resized / moved           0 / 0          3 / 0
nets rerouted                   431            407
setup, func, SS (ps)            +11.1          +28.8
hold, func, FF (ps)             +7.1           +4.4
setup, shift, SS (ps)           -              +6,256
electrical                      FAIL, 0 of 13  PASS, 13 of 13
clocks                          PASS           PASS
slice views                     frozen         ECO
=============================== ============== =============

The earlier base is the record's run at ``c25cd88``. The worst setup and
hold ends of the kept layout are those of the base top, the crossing
and the ingress pins (``in_tdata[154]`` into the hash partition, +4.4 ps at
FF, where the top alone reads +4.8 ps in the base).

Equivalence, scan and testbench
-------------------------------

- ``make eco-equiv-spill_counter`` runs ``make equiv-chives_gbe`` in the
  patched copy with the ECO top's routed netlist as its last netlist:
  ``Verdict: EQUIVALENT (exit 0)`` with ``scan_en`` held at 0, on the kept
  layout.
- ``make eco-scan-spill_counter`` now shifts through the ECO top with the
  ECO slice's netlist (it took the frozen slice's before). All 24 chains
  pass: 2,806 and 2,807 flops through the slices, 2,090 on chain 20 and 288
  on chain 23 (SCAN PASS).
- ``make eco-bench-revision`` runs ``make bench`` in the copy with both
  changes: all 13 runs pass, ``wrap_arena_spills`` with 65,735 arena spills
  counted. The patched bench on the frozen slice RTL fails
  ``r4_stream_barrier`` (66 errors) and ``spread`` (512), since both carry
  sums that overflow.

Whole sign-off
--------------

The ECO top's whole run came later, in the release's ``make signoff``
from a clean checkout (run record *Release sign-off*). Its first run there
failed ``parasitics``, ``power`` and ``ir``: the script had named its 48
new flops in the netlist's plain form (``u_status.copy[82]$_DFF_P_``), not
in the database's escaped form that every base flop has, so the extracted
parasitics named pins that the netlist lacked. The script now uses the
escaped form (the same 198 cells by its own count, the same slack at its
own extraction), and the whole run then read:

::

   PASS  frozen       6 of 6 items passed, 306 s
           note: clock_tree: frozen.except allows 48 changes
   PASS  parasitics   3 of 3 items passed
   PASS  drc          3 of 3 items passed, 7433 s
   OPEN  mutants      1 of 2 items passed, 4360 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN chives_gbe-eco (not signed off): 28 passed; open: mutants; ...

Its figures: 199 cells added, 0 moved, 3 resized and 58 removed, 407 nets
rerouted; setup +30.5 ps at SS, hold +3.0 ps at FF; drop 1.66%; mutants 25
of 30 (open, the base top's survivors) and 17 of 20. The ECO revision's
flat timing (``make eco-flat-timing``) reads +7.8 ps of setup at SS and
+9.1 ps of hold at FF. The worst hold path is the base's, from the ingress
port ``in_tdata[154]`` into the hash partition, at +3.0 ps against +4.4 ps
in the base and in the partial runs above. Both paths are the same cells
and wires; the input delay counts from the mean clock arrival at the
registers, which the constraints take from a register at that arrival, and
that reference reads 224.7 ps at FF in the base and 223.3 ps in the ECO top
(``u_tracker.rank[63][1]`` and ``u_merge_right.entry1[12]``), so the data
arrives 1.4 ps earlier against the same capture clock. The tree is frozen; the
mean moves with the 48 new flops on its leaves and with the ECO slice's
timing view, and we have not split the 1.4 ps between the two.

Not checked
-----------

- The wrap run is too long for sign-off's bench, which allows twelve runs
  in 40 seconds, so it is a run of ``make bench`` only.
- The margins of 80% and 90% are on placement estimates. They held in
  sign-off for the third and the kept layout.
- The ECO top leaves one cell of the 200. A later change to the same top
  would have to take cells out of this edit first.
