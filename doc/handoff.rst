Hand-off
========

Chives-GBE goes to chip integration as one hard block, ``chives_gbe``, with
the hash partition ``gbe_hash`` and four instances of the group slice
``gbe_slice`` inside it. Each partition master is handed over as well, so
that the chip team can time the block flat. We deliver two revisions of
every level:

- base, the frozen design with the dispatch credit in the slice, whose
  counters of arena spills read 0;
- ECO, the same layout with the two late changes of the ECO revision: the
  slice with the dispatch credit and the saturating SUM, the hash partition
  as frozen, and the top with the arena spill counter on the register ring.

The dispatch credit fixes the slice's ready flag for rows offered in the
second cycle after ``dispatch_ready``, which *Chives-GBE interface*
(Dispatch) allows. It is a late change on the routed slice in both
revisions, with 11 cells added and none moved (run record *Dispatch
credit*). The slice's pins and abstract are unchanged. Both tops were laid
out again for the status snapshot's handshake (run record *Status snapshot
after a short core reset*), against the routed base slice's abstract and
Liberty, with the fixed slice in their GDS and timing views.

``make handoff`` builds the base set from the committed sources in
``build/handoff/base/LEVEL/``, and ``make handoff-eco`` the ECO set in
``build/handoff/eco/LEVEL/``. The abstract and the timing models of every
level are also committed in ``views/`` (below). The other views are taken
from a build.

Views
-----

Every level has the same set of files, named after the level.

====================== ==================================================
file                   contents
====================== ==================================================
``LEVEL.gds``          merged layout: standard cells, SRAMs and, at the
                       top, the partitions
``LEVEL.lef``          abstract: outline, signal pins, supply pins and
                       obstructions on every routing layer that the level
                       uses
``LEVEL_slow.lib``     timing model at SS (0.63 V, 100 C)
``LEVEL_typical.lib``  timing model at TT (0.70 V, 25 C)
``LEVEL_fast.lib``     timing model at FF (0.77 V, 0 C)
``LEVEL.v``            routed netlist, without fill and tap cells; at the
                       top the partitions and SRAMs are instances
``LEVEL_CORNER.spef``  parasitics extracted from the routed layout, one
                       file for each timing model
``LEVEL_func.sdc``     functional mode, written from the routed level
``LEVEL_shift.sdc``    scan shift mode, written from the routed level
``LEVEL.def``          routed layout
====================== ==================================================

Each timing model and its SPEF come from a layout session of their own,
with only that corner's libraries loaded, because a model written with
several corners loaded takes the slow clock-to-output at every corner. The
models are written from the functional constraints without their driving
cells, so that a port's driver is not counted into every arc. The kit has
one set of extraction rules, so the three SPEF files of a level differ only
in their header.

The SDC files are the constraints of *Constraints* as the timer holds them
on the routed level. The port delays, which the sources place at the mean
clock arrival of the port registers, stand in them as numbers with a
reference pin.

The SRAMs have a typical view only, derated by 10% at every corner, so
every figure that passes through an SRAM read is an estimate.

Committed views
---------------

The chip team takes the LEF and the three Liberty models of each level from
the repository:

========================== ========================================= ======================
folder                     level                                     built by
========================== ========================================= ======================
``views/base/gbe_slice``   slice, SUM wraps                          ``make handoff``
``views/base/gbe_hash``    hash partition                            ``make handoff``
``views/base/chives_gbe``  top                                       ``make handoff``
``views/eco/gbe_slice``    slice with the saturating SUM             ``make handoff-eco``
``views/eco/gbe_hash``     hash partition as frozen, the base's      ``make handoff-eco``
                           files
``views/eco/chives_gbe``   top with the spill counter                ``make handoff-eco``
========================== ========================================= ======================

Each folder holds ``LEVEL.lef``, ``LEVEL_slow.lib``, ``LEVEL_typical.lib``
and ``LEVEL_fast.lib``. The top's two folders are not committed yet. The
top is being laid out again on a new floorplan, and its views will be
committed from that layout.

The views are generated and must not be edited. ``make handoff`` and ``make
handoff-eco`` replace the first line of each LEF and Liberty file in
``build/handoff``, the layout tool's own header, by a note that names the
make targets:

::

   # generated-by: make handoff (base) or make handoff-eco (ECO revision), committed in views/ by make views or make views-eco. Do not edit.

The Liberty files carry the same note between ``/*`` and ``*/``. ``make
views`` then copies the base revision's files into ``views/base`` as they
are, and ``make views-eco`` the ECO revision's into ``views/eco``. After a
change that touches a level's layout, both are run and the result is
committed. The note is placed in the built files rather than added to the
committed copies because the check below compares LEF text with its
comments, so a committed LEF with an extra line fails it. The notes were
read back without error by OpenROAD's LEF and Liberty readers.

Each level's sign-off configuration lists its committed views under
``[[rebuilt]]`` beside the hand-off views built in the same ``make
signoff``, and its ``rebuilt`` check fails when they differ. A LEF must
match the built one line for line (spacing aside), and a Liberty model
figure for figure within 1% or 0.5 ps. The hash partition's configuration
also holds ``views/eco/gbe_hash`` to the base's build, since its run starts
before the ECO revision's hand-off folder is written.

We ran ``signoff run signoff/LEVEL.toml --only rebuilt --out
build/signoff-rebuilt/LEVEL`` for the three partition levels against hand-off
views built from the release's layouts. Every item passed (4 of 4 for the
slice and the ECO slice, 8 of 8 for the hash partition). With one figure of
``views/base/gbe_slice/gbe_slice_slow.lib`` raised by 5% (the rising
minimum pulse width of ``clk``, 94.49 to 99.21 ps), the slice's run failed:

::

   FAIL  rebuilt      3 of 4 items passed, 7 s
           fail views/base/gbe_slice/gbe_slice_slow.lib: 1 entries differ from
           build/handoff/base/gbe_slice/gbe_slice_slow.lib:
           gbe_slice/clk/timing/rise_constraint/values (99.21 against 94.49)

A LEF whose first line differed from the built one failed in the same way
("differs from"). While the tops' views are not committed, the base top's
entry reads as below, and the ECO top's names
``views/eco/chives_gbe/chives_gbe.lef``:

::

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file views/base/chives_gbe/chives_gbe.lef

Corners and modes
-----------------

Setup is signed off at SS and hold at FF, each with 5% early and late
derates on cells and nets. The modes are ``func`` and ``shift``.

============ ============ ============ ================================
clock        func         shift        domain
============ ============ ============ ================================
``clk``      937 ps       10 ns        everything but the ring node
``ring_clk`` 5 ns         10 ns        ring node, scan chain 23
============ ============ ============ ================================

The uncertainty is 30 ps for setup and 10 ps for hold in both modes. The
clocks are asynchronous to each other. The block's insertion delay is part
of its timing model, so the chip balances its tree to the ``clk`` and
``ring_clk`` pins.

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each passes a
two-flop synchronizer inside the block. A core reset takes effect at most
five ``clk`` cycles after ``rst_n`` falls, a ring reset at most four
``ring_clk`` cycles after ``ring_rst_n`` falls. *Chives-GBE interface*,
Resets, gives what each reset does at the ports.

Pins and budgets
----------------

The budgets count from the mean clock arrival at the port registers.

============================================== ======= ======== ========= ========= ======
ports                                          edge    clock    input     output    layer
============================================== ======= ======== ========= ========= ======
``in_tdata``, ``in_tvalid``, ``in_tlast``      west    clk      610 ps              M4
``in_tready``                                  west    clk                610 ps    M4
``out_tready``                                 east    clk      375 ps              M4
``out_tdata``, ``out_tuser``, ``out_tvalid``,  east    clk                375 ps    M4
``out_tlast``
``ring_in_*``, ``ring_out_ready``              north   ring_clk 2.5 ns              M5
``ring_out_*``, ``ring_in_ready``              north   ring_clk           2.5 ns    M5
``clk``, ``ring_clk``, ``rst_n``,              north                                M5
``ring_rst_n``
``scan_in[22:0]``, ``scan_out[22:0]``          south   clk      200 ps    200 ps    M5
``scan_in[23]``, ``scan_out[23]``              south   ring_clk 2.5 ns    2.5 ns    M5
``scan_en``                                    south                                M5
============================================== ======= ======== ========= ========= ======

In scan shift every port has 3 ns of the 10 ns cycle. Each input is timed
with a ``BUFx2_ASAP7_75t_R`` driving it and each output with 5 fF. Each
ingress port has a buffer of its own in a strip of rows between the west
edge and the hash partition, which stands 3.36 um inside the edge, and the
ingress budget leaves 937 - 610 - 30 = 297 ps inside the block for that
buffer, the hash partition's hold chain and the skid register. *Chives-GBE interface* specifies
what is seen at the ports and registers, and *Integration notes* how the
engines are chained on the ring.

The partition masters' own budgets are those of *Constraints*, Partition
budgets: 550 ps at most ports, 670 ps and a hold budget of -12 ps at the
hash partition's ingress ports, 700 ps at the slice's ``dispatch_ready`` and
450 ps at its ``result_ready``.

Power and keep-outs
-------------------

The block is 395.874 x 329.94 um. Its supply pins ``VDD`` and ``VSS`` are
the M9 straps (1.6 um wide, 10.8 um pitch, over the whole block), which the
chip feeds at its bump pitch. The block's grid uses M8 and M9 and its
signals M2 to M7, and the LEF carries obstructions on M1 to M9, so the chip
routes nothing across the block. The static drop is shared as 2.0% of the
supply for the top's grid and 1.0% for each partition, 3% in all. The
partitions carry their supply pins on M6 and route on M1 to M6.

Scan
----

There are 24 chains, each between ``scan_in[i]`` and ``scan_out[i]``, and
each inverts its data because the kit's scan flop has only an inverted
output. Chains 0 to 15 run through the slices, 16 to 19 through the hash
partition, 20 to 22 through the top's core logic, and 23 through the ring
node on ``ring_clk``. ``scan_en`` is high in shift.

Base and ECO revisions
----------------------

Both revisions have the same outline, ports, pins, pin order and clock
tree. The sign-off configuration of the ECO top holds it to the base layout
in these respects (``[frozen]``), with only the new flops allowed on the
clock leaves.

=================== ===================================== =======================================
level               base                                  ECO
=================== ===================================== =======================================
``chives_gbe``      ``SPILL_ARENA`` (0x0D) reads 0        ``SPILL_ARENA`` counts spill beats for a
                                                          full arena, 16 bits, wraps to 0, cleared
                                                          by a core reset; 199 cells added, 2
                                                          resized and 64 removed
``gbe_slice``       SUM wraps on signed overflow; the     SUM saturates and sets the sticky flag in
                    dispatch credit, 11 cells added and   bit 104 of the accumulator word; 193
                    none moved on the routed base         cells added and 5 moved on the base
                                                          revision's slice
``gbe_hash``        frozen                                the same files
=================== ===================================== =======================================

The ECO top adds 16 flops to scan chain 20 for the counter, 16 to chain 20
for the counter's bits of the status snapshot, and 16 to chain 23 for their
ring-side copy. Chain 20 grows from 2,059 to 2,091 flops and chain 23 from
272 to 288 (``make check-scan-chives_gbe`` and ``make
eco-scan-spill_counter``). The ECO top's figures are in the run records
*Spill counter ECO on the routed top* and, for the top laid out again,
*Status snapshot after a short core reset*.

Known limits
------------

Neither revision is signed off in full. ``make signoff`` as one command
from a clean checkout at ``0ac1424`` (run record *Testbench runs*,
Sign-off with the configuration writes) gives SIGNOFF PASS at
the release bars for the slice, the hash partition and the ECO slice, so
each partition is signed off on its own design bench alone with nothing
open, and SIGNOFF OPEN for both tops by a plain run, on the mutant score
alone, which stands in ``signoff/pending``. The figures below come from
that run and from the project's own checks in it.

- The top's mutant score is 25 of 30 against 26 in both revisions. The
  hash partition's CRC sums by byte lane brought a mutant that inverts one
  fingerprint bit of every key alike, which no port shows (run record
  *Mutant scores of the testbench*). The slice's own bench, its design
  bench, catches 27 of 30 of the slice's draw and 28 of 30 of the ECO
  slice's.
- The ingress window meets timing at every port, flat and at the top, but
  ``in_tdata`` keeps only +3.7 ps of hold at FF in the flat engine, and
  +3.1 ps in the ECO revision's (run records *Top outline of release 1.1*,
  *Ingress window* and *Status snapshot after a short core reset*). The
  flat engine's worst setup is +14.1 ps in both revisions.
- Rows spread over the slices are taken at one row a cycle only for keys
  of at most 16 bytes (999 to 1,000 rows a kilocycle over 1,024 key sets).
  Each of the five mixes of longer keys that the testbench runs falls
  under the specification's 995 at some or all key sets: over 1,024 key
  sets (each lower figure the least seen, not a bound), 908 to 991 for
  keys of 48 bytes, 935 to 994 for 32 bytes, 965 to 999 for lengths drawn uniformly
  from 8 to 48 bytes, 958 to 1,000 from 8 to 32 and 988 to 1,000 for the
  eight lengths of the testbench's spread run (*Chives-GBE interface*,
  Timing at the ports).
- Every figure that rests on an SRAM's timing view is an estimate, since the
  views are typical only; the slice's repairs time its SRAM reads at 300 ps
  (run record *SRAM read budget*).
- The top's ECO adds 199 cells against the limit of 200, so a later
  change to the same top has one cell of room.
