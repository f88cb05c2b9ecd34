Top clock tree and routing
==========================

The top was taken from its synthesized netlist to GDS with the partitions'
routed views (LEF, and Liberty for each corner written in a session of its
own). A run of the whole top flow takes 4 to 7 minutes on 8 threads, so
each fix below was judged on a full run and on sign-off's ``slack`` and
``electrical`` groups (about 9 minutes). The router finished every run
without a violation.

.. image:: top_routed.png
   :width: 500

First routed top
----------------

The first run, at ``cb92444``, failed sign-off in three ways besides the
port-buffer item that stands open as a tool limit (see below):

::

   fail setup/func/SS: -0.034046 ns, u_slice2/dispatch_ready to u_tracker.choice[33]; 123 of 15941 endpoints miss
   fail hold/func/FF: -0.0188 ns, in_tdata[233] to u_hash/in_tdata[233]; 503 of 15875 endpoints miss
   fail slew/func/SS: 8 pins over; worst rebuffer482/A 0.5278 ns (at most 0.32)

- Setup. The slice's ``dispatch_ready`` left the slice 470 ps after the
  slice's clock pin, inside its 550 ps budget, and the tracker decides the
  whole dispatch cycle on it through about 20 cells. The slice now keeps a
  budget of 700 ps on that one output (207 ps inside the slice), which the
  slice meets at sign-off.
- Hold. The hash partition's registers behind the ingress pins were clocked
  after the top's flops at FF. We first measured the partitions' clock
  balance with the flow's estimated wires, which put the top's flops about
  50 ps later than extraction does. On extracted wires the partitions were
  within 8 ps of the top's mean arrival at SS. The lag is at FF only: the
  top's branch to the hash strip is mostly wire, which speeds up less from SS
  to FF than the partition's own buffer tree. The top cannot add delay at the
  ingress pins, since each port stands on its partition pin at the die edge,
  so the hash partition takes a hold budget at those inputs instead (below).
  A step after routing now measures each partition's balance on extracted
  wires and moves its clock pin up the tree where that brings it nearer; on
  the later runs it found every partition within 2 to 10 ps and moved none.
- Slew. Setup repair at placement had rebuffered the scan inputs next to the
  slices' scan pins, 170 um from their ports, with the port nets kept as
  they were, and ``scan_en`` kept an x2 buffer under a 130 um net. After the
  last repair every input port that does not abut a partition now gets an
  x12 buffer beside it, and a far load gets a repeater halfway. The first
  form without the repeater still left 0.351 ns at the far end of a 160 um
  wire.

Hash partition's ingress budgets
--------------------------------

The ingress window inside the hash partition is narrow: 937 ps less the
chip's 610 ps, less uncertainty, against a hold budget that must cover the
FF lag. Hold cells at SS cost about twice their delay at FF.

=================== ================== ================== ===============
hash ingress budget hash partition     top at the         top elsewhere
                    alone              ingress
=================== ================== ================== ===============
640 ps, 0           met                hold -18.8 ps      setup -34.0 ps
640 ps, -40 ps      setup -13.5 ps,    setup -4.6 ps,     met
                    hold -4.5 ps       hold +9.5 ps
615 ps, -25 ps      setup +5.2 ps,     setup -6.4 ps,     met
                    hold +3.8 ps       hold +8.1 ps
615 ps, -20 ps,     setup +5.5 ps,     setup -7.2 ps,     met
hold aimed 14 ps    hold +13.8 ps      hold +9.8 ps
                    (flow)             (flow)
615 ps, -20 ps,     setup +13.8 ps,    setup +1.2 ps,     met
hold aimed 9 ps     hold +11.1 ps      hold +7.0 ps
                    (flow)
=================== ================== ================== ===============

The 30 ps first kept for a top buffer at the ingress ports was dropped,
since those ports stand on the partition's pins with no buffer of the top.
The hash partition's repair after routing aims hold 20 ps past zero, since
sign-off read those paths 12.6 ps worse than the flow's repair had left
them.

Port buffers at the partition pins
----------------------------------

Sign-off's electrical check finds 515 top ports (the ingress and the hash
partition's scan ports) that meet logic with no buffer. Each of them stands
on a pin of the hash partition, which sign-off reads as its timing view, so
it takes the pin for logic. Inside the partition each such port meets an
input buffer of its own. The item stands open in ``signoff/pending`` with a
reason that starts with ``tool:``, and ``make check-ports-chives_gbe`` holds
the buffers in its place.

Final run
---------

The layout of record was built at ``d56cef2``: the slice with the 450 ps
``result_ready`` budget and its port nets kept, the hash partition with the
ingress budgets of 615 ps and -20 ps and hold aimed 9 ps past zero after
routing, and the top from those views. Sign-off's ``slack`` and
``electrical`` groups on it:

::

   PASS  slack        36 of 36 items passed, 498 s
   OPEN  electrical   12 of 13 items passed, 497 s
           fail port_buffers: 515 ports meet logic with no buffer or pad between [open: tool: ...]
   figures: period_ns=0.937 setup_slack_ns=0.001161 hold_slack_ns=0.006987

The ingress is the top's worst path in setup and hold alike. Its window is
about 8 ps at the top, and the flat timing of the whole engine, which counts
the port budget from the mean arrival of every register, the partitions'
included, reads it at -4.8 ps (run record *Own checks of the routed levels*).
That miss stands in ``signoff/pending``. Global routing left 38 gcell edges
over the adjusted capacity, at most 101% of what detailed routing can fill,
all of them with free tracks, at the spine's cut between the slice columns.

Ingress nets without a wire
---------------------------

The whole sign-off run of that layout found two more faults:

::

   FAIL  parasitics   0 of 3 items passed
           fail SS: 515 of 43334 loaded nets have no or partial parasitics (unrouted or open?): in_tdata[0], ...
   FAIL  crossings    6 of 7 items passed
           fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken

Each ingress port stood on its partition pin, so its net had no wire and
extraction gave it nothing. The hash strip now stands 0.96 um (20 M5
pitches) inside the west edge, and each port reaches its pin by a short
wire; the die grew to 385.614 x 338.04 um. The crossing entry for the resets
in shift mode matched nothing, since the check does not search that mode,
and was removed. The layout built so, at ``71bffd5``, reads +14.0 ps of setup
and +9.8 ps of hold at the flow's last repair, and the flat engine -1.4 ps
of setup at the ingress (2 ends) and +7.1 ps of hold.

The same run stopped its ``power`` and ``ir`` checks on the locked limits'
entry for ``fakeram_256x128``, which stands only inside the hardened slices:

::

   ERROR power        error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

Both stand open as limits of the command. The partitions' own drop checks
pass, and our own estimate on the routed top (``make ir-chives_gbe`` with
``TOP_IR_STAGE=6_final``), which feeds the grid over its top straps and gives
each replay SRAM 3 mW and each partition the plan's 2.5 W/mm2, reads:

::

   Percentage drop  : 1.23 %     (VDD)
   Percentage drop  : 1.35 %     (VSS)

Whole sign-off of the final top
-------------------------------

The whole sign-off run of that layout, with the partitions' views of
``d56cef2``, took 84 minutes on 8 cores, the deck finishing last:

::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 5069 s
   PASS  lvs          7 of 7 items passed, 2150 s
   PASS  gatesim, crossings, parasitics, equiv, rtl, clocks, sdc, mutants (26 of 30, 17 of 20)
   OPEN  electrical   12 of 13 items passed (port_buffers, tool)
   ERROR power        error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
   ERROR ir           (the same)
   OPEN  levels       fail gbe_slice: report.json says OPEN
   figures: ... synth_cells=27478 die_area_um2=1.3035e+05 cell_area_um2=5795.3 setup_slack_ns=0.009573 hold_slack_ns=0.009535
   SIGNOFF FAIL chives_gbe (not signed off): 25 passed; failed: power, ir; open: electrical, levels

Setup is +9.6 ps at SS and hold +9.5 ps at FF in both modes. The power and
drop checks are the only failures, and they stop on a locked entry that the
top's layout cannot hold, as described above.
