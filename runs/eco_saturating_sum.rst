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
   chains. The new flops join chain 3 behind ``acc_sum[63]``.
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

The base is the slice at ``c1afbc0`` (run *SRAM read 300 ps* in *Runs*),
with the room beside the accumulator and the repairs at a 300 ps SRAM read.
The ECO netlist has 27,221 cells and 11,226 registers, 13 more than the base:
the sign copies ``acc_sum_positive[5:0]`` and ``acc_sum_negative[5:0]`` and
the flag ``acc_sum_saturated``.

::

   [INFO ECO-0020] Of 46349 inputs of registers, blocks and output ports 184 get another signal.
     152 gates of the new netlist come, 0 signals are mended by a few gates, 190 inputs of gates move.
   [INFO ECO-0023] Of 44784 cells 191 go and 176 come; 313 pins of cells that stay change nets.
   eco: buffers put back in front of register and SRAM pins: 169

=================================== ======= ======= ======== ======= ==========
step                                added   resized moved    removed loop (ps)
=================================== ======= ======= ======== ======= ==========
new netlist taken in, legalized     176     0       0        22      -95.6
repaired                            191     64      3        30      +76.4
routed, sign-off's count            191     64      3        30      +72.9
=================================== ======= ======= ======== ======= ==========

The loop is the worst path from the loop registers back to themselves at SS,
on placement estimates before routing and on the flow's extraction after.
The repair added 15 cells, most of them buffers, and resized 64 cells of
the base that drive the new ones, most of them the sum registers. The 30
cells removed are inverters and buffers of the base whose signal is gone. Before the repair
the loop started at the sum's sign bit, whose inverter then drove the
decodes as well:

::

     177.9  468.6 ^ u_accumulate.acc_sum[63]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     142.1  610.7 v _32470_/Y (INVx1_ASAP7_75t_R)
      72.0  682.7 v _41037__eco17696/Y (OR2x2_ASAP7_75t_L)
      45.7  728.4 v _41102__eco17615/Y (AO21x1_ASAP7_75t_R)
      67.0  795.4 v _32610_/Y (AO222x2_ASAP7_75t_R)
                                  -95.6   slack (VIOLATED)

Global routing of the changed nets ended with the base's 5 tracks over
capacity on 5 edges, and the router finished with no violation.

Sign-off
--------

``signoff run signoff/gbe_slice_eco.toml --only frozen,slack,equiv,electrical
-j 4``. The configuration includes the slice's locked limits and adds the
frozen table, whose start is the base's routed DEF, and goals of at most 200
cells added and 200 moved.

::

   PASS  frozen       6 of 6 items passed, 136 s
           note: clock_tree: frozen.except allows 13 changes
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  electrical   13 of 13 items passed, 378 s
   PASS  slack        36 of 36 items passed, 379 s
   figures: period_ns=0.937 setup_slack_ns=0.043377 hold_slack_ns=0.008721
   SIGNOFF PARTIAL gbe_slice_eco (not signed off): 4 passed

==================================== ================ ================
figure                               base             ECO revision
==================================== ================ ================
setup at SS (ps), sign-off           +43.7            +43.4
hold at FF (ps), sign-off            +8.7             +8.7
accumulator loop (ps), flow          +192.1           +72.9
cells added, moved (sign-off)        -                191, 3
cells resized, removed (sign-off)    -                64, 30
nets routed again                    -                758
design area (um2)                    14,138           14,157
setup at a 300 ps SRAM read, flow    +9.9             +9.3
==================================== ================ ================

The base's figures come from ``signoff run signoff/gbe_slice.toml --only
slack,electrical -j 4`` on the same base, which passed both checks. Ports,
pins, pin order, outline and clock tree are unchanged. The 13 new flops are
the only exception to the clock tree, with the reason in the configuration. The equivalence check of sign-off compares the routed ECO
netlist with the netlist synthesized from the patched RTL. The SRAM read
what-if of *SRAM read budget* still meets on the ECO revision, its worst
end an accumulator read into the loop.

Own checks
----------

- ``make eco-equiv-saturating_sum`` proves the routed ECO netlist equal to
  the patched RTL with the project's equivalence target, run in the copy:
  ``Verdict: EQUIVALENT (exit 0)``, with ``scan_en`` held at 0.
- ``make eco-scan-saturating_sum`` shifts through every chain of the routed
  ECO netlist: four chains of 2,803, 2,803, 2,803 and 2,817 flops pass.
- ``make eco-bench-saturating_sum``: all 13 testbench runs pass on the
  patched RTL, among them ``sum_saturation``.

Not run
-------

The whole sign-off of the ECO revision was not run, so bench, gate
simulation, coverage, mutants, structure, crossings, placement, routing,
power, drop, DRC and LVS and the goals stand unchecked here, and the verdict
is partial. The chain that the new flops join is 14 flops longer than the
others, which the floorplan check's balance of one flop does not allow; that
check was not run on the ECO revision. Hold at FF is the thinnest margin,
+8.7 ps, and every path through an SRAM rests on its typical view.
