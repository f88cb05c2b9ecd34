ECO of the saturating SUM
=========================

The saturating SUM is made as an ECO on the routed slice that ``make``
builds from the frozen RTL and scripts. ``make eco-layout-saturating_sum``
builds the ECO revision from the committed files:

#. The patches of ``eco/saturating_sum`` are applied to a copy under
   ``build/eco/saturating_sum/tree`` and the patched slice is synthesized
   there with the project's own script.
#. The routed base is brought up to date (``make final-gbe_slice``).
#. ``scripts/eco_netlist.py`` gives the new netlist the base's scan flops and
   chains. The new flops first join chain 3 behind ``acc_sum[63]``, and
   ``eco.tcl`` spreads them over the four chains once they are placed.
#. ``eco/saturating_sum/eco.tcl`` takes the new netlist into the base's
   routed database as the flow variant ``eco_saturating_sum``: the cones of
   the changed registers and SRAM inputs come from the new netlist, cells of
   the base that no longer serve are swept, and buffers and hold cells of
   the base in front of register and SRAM pins are put back where their
   pins still take one signal. The new flops go on the clock leaves of the
   nearest loop registers. Unchanged cells are locked while the new ones are
   legalized, only the new cells and the base cells that drive them are
   repaired, and the changed nets are routed again incrementally.
#. The flow's final report, GDS and the three timing views follow for the
   variant, and the views are copied to ``build/eco/saturating_sum/gbe_slice``:

   ========================== ====================================
   file                       contents
   ========================== ====================================
   ``gbe_slice.lef``          abstract
   ``gbe_slice_slow.lib``     timing view, SS
   ``gbe_slice_typical.lib``  timing view, TT
   ``gbe_slice_fast.lib``     timing view, FF
   ``gbe_slice.gds``          layout
   ``gbe_slice.v``            routed netlist
   ``gbe_slice.spef``         parasitics of the flow's extraction
   ``gbe_slice.def``          routed design
   ``gbe_slice.sdc``          constraints of the routed design
   ========================== ====================================

The step that takes a netlist into the routed database is named in
``tools/``, with the others that name a tool.

What changed
------------

The base is the slice of the frozen layout, rebuilt by ``make layout`` in
this checkout at ``a7d3f4f`` (the slice has not changed since). The ECO
netlist has 27,221 cells and 11,226 registers, 13 more than the base: the
sign copies ``acc_sum_positive[5:0]`` and ``acc_sum_negative[5:0]`` and the
flag ``acc_sum_saturated``. The netlist step reads as it did on the earlier
base:

::

   [INFO ECO-0020] Of 46349 inputs of registers, blocks and output ports 184 get another signal.
     152 gates of the new netlist come, 0 signals are mended by a few gates, 190 inputs of gates move.
   [INFO ECO-0023] Of 44784 cells 191 go and 176 come; 313 pins of cells that stay change nets.
   eco: buffers put back in front of register and SRAM pins: 169

Scan chains
-----------

The floorplan's scan target holds the four chains within one flop of each
other. With the 13 new flops behind ``acc_sum[63]``, chain 3 had 2,817 flops
against 2,803 on the others. ``eco.tcl`` now takes the new flops out of that
run once they are placed and gives each chain its even share, the spare
flops to the chains nearest the accumulator. The flops of one chain go in as
one run ahead of that chain's flop nearest to them:

::

   eco: scan chains before the new flops are spread: 2803 2803 2803 2817
   eco: 3 new flops join scan chain 3 ahead of u_drain.payload\[76\]$_DFF_P_, 7.506 um from their centre
   eco: 4 new flops join scan chain 2 ahead of u_result.g_entry\[2\].entry_key\[199\]$_DFF_P_, 14.35 um from their centre
   eco: 3 new flops join scan chain 1 ahead of u_queue.in_key\[366\]$_DFF_P_, 59.706 um from their centre
   eco: 3 new flops join scan chain 0 ahead of u_queue.g_entry\[3\].key\[280\]$_DFF_P_, 81.486 um from their centre
   eco: scan chains: 2806 2806 2807 2807

The first form put each new flop ahead of its own nearest flop of the chain
that it joined. Chains 0 and 1 then took six long scan wires, design repair
buffered five of them, and setup repair rebuilt nine cones of logic and
moved cells off the sagging rails. That revision added 203 cells and moved
5, past the 200 of the specification. With one run a chain only two long
wires reach chains 0 and 1, and setup repair now swaps no pins, so it
rebuilds no logic:

=================================== ======= ======= ======== ======= ===========
step                                added   resized moved    removed loop (ps)
=================================== ======= ======= ======== ======= ===========
new netlist taken in, legalized     176     0       0        22      -98.5
repaired, flops one by one          203     64      5        33      -
repaired, flops in runs (kept)      194     64      4        26      +45.3
=================================== ======= ======= ======== ======= ===========

The loop is the worst path from the loop registers back to themselves at
SS on placement estimates. Global routing and the router finished with no
violation.

Sign-off
--------

``signoff run signoff/gbe_slice_eco.toml --only
frozen,slack,equiv,electrical,goals -j 4 --out build/so_slice_eco``. The
configuration includes the slice's locked limits and adds the frozen table,
whose start is the base's routed DEF, and goals of at most 200 cells added
and 200 moved.

::

   PASS  frozen       6 of 6 items passed, 142 s
           note: clock_tree: frozen.except allows 13 changes
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  electrical   13 of 13 items passed, 370 s
   PASS  slack        36 of 36 items passed, 372 s
   ERROR goals        2 of 3 items passed, 0 s
           error die_area_um2: this run measured no figure die_area_um2; ...
   SIGNOFF FAIL gbe_slice_eco (not signed off): 4 passed; failed: goals

``goals`` passes ``cells_added`` (194, at most 200) and ``cells_moved`` (4).
Its third item is the locked limits' ``die_area_um2``, which only the
``placement`` check measures, so this selection of checks ends in that
error. The outline is the base's, which ``frozen`` holds.

==================================== ================ ================
figure                               earlier base     frozen base
==================================== ================ ================
setup, func, SS (ps)                 +43.4            +43.2
hold, func, FF (ps)                  +8.7             +8.7
setup, shift, SS (ps)                -                +4,570
cells added, moved                   191, 3           194, 4
cells resized, removed               64, 30           64, 26
nets routed again                    758              762
scan chains (flops)                  2,803 to 2,817   2,806 to 2,807
==================================== ================ ================

Both columns are the ECO revision in sign-off. The earlier base is the run
at ``943f278`` recorded before. Ports, pins, pin order, outline and clock
tree are unchanged, with the 13 new flops the only exception to the clock
tree. The equivalence check of sign-off compares the routed ECO netlist
with the netlist synthesized from the patched RTL.

Own checks
----------

- ``make eco-equiv-saturating_sum`` proves the routed ECO netlist equal to
  the patched RTL in the copy: ``Verdict: EQUIVALENT (exit 0)``, with
  ``scan_en`` held at 0.
- ``make eco-scan-saturating_sum`` shifts through every chain of the routed
  ECO netlist: chains of 2,806, 2,806, 2,807 and 2,807 flops pass.
- ``make eco-floorplan-saturating_sum`` holds the routed ECO slice to the
  floorplan and scan targets. Scan balance (longest minus shortest 1),
  pins, macros, keep-outs and layers pass. Utilization fails at 0.596
  against 0.49 to 0.56, because the target is for the placed design and
  the check here reads the routed one, repair and hold cells included. The
  base's routed DEF reads 0.595 in the same check.
- The saturating SUM's streams now close the run ``r4_stream_barrier``
  (19 streams, 2,252 rows), because sign-off's bench takes at most twelve
  runs and ``sum_saturation`` made a thirteenth. ``make eco-bench-revision``
  passes all 13 runs of ``make bench`` with both changes, ``r4_stream_barrier``
  among them.

Whole sign-off
--------------

The ECO slice's whole run came later, in ``make signoff`` from a clean
checkout (run record *Release sign-off*), with the slice's own bench as an
extra bench and its prediction of the saturating SUM as a patch of the
change:

::

   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 83.3% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS gbe_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its figures: 194 cells added, 4 moved, 64 resized and 26 removed; setup
+43.2 ps at SS, hold +8.7 ps at FF; drop 0.18% of the supply; mutants 27 of
30 and 20 of 20; coverage 99.6% of lines and 98.8% of branches. ``lock``
was not applicable in the clean checkout, which has no copy of the
specification's locked limits beside it to compare with; ``signoff lock``
in the working checkout reads ``LOCK PASS``.

Not run
-------

Hold at FF is the thinnest margin, +8.7 ps, and every path through an SRAM
rests on its typical view. The accumulator loop was not read on the routed
revision, nor the 300 ps SRAM read what-if.
