Partition floorplans
====================

The two hardened partitions, the group slice ``gbe_slice`` and the hash
partition ``gbe_hash``, are placed from their synthesized netlists by the
scripts in ``flow/``. Every macro and pin is found by its master or port name,
so the figures below follow from the netlist and are checked again at every
placement by ``scripts/check_floorplan.py`` against the targets in
``flow/LEVEL/floorplan.toml``. The top's own floorplan is described in
*Top floorplan*.

Both partitions use the ASAP7 site of 0.054 x 0.270 um. The core sits
1.08 um (20 sites, 4 rows) inside the die on every side, and die and core
corners lie on the site and row grid.

Utilization
-----------

We measure utilization as the area of standard cells and taps over the area
of the rows, which is the core less the macros and the rows cut around them.
Cell area is counted after the scan swap, since every flop becomes a scan
flop before placement (SDFHx1 is 0.3645 um2 against 0.2916 um2 for
DFFHQNx1), and with the taps that the floorplan adds. The targets are 52% for
the slice and 50% for the hash partition.

Group slice
-----------

Outline
~~~~~~~

The synthesized slice has 29,625 cells, 11,681 of them flops, and 5,156 um2
of standard cells. The plan assumed about 4,500 flops and 2,960 um2: the
input queue alone holds 3,864 flops (8 rows of 483 bits) and the result buffer
2,485. After the scan swap and the taps the cells take 6,076 um2, so 52%
needs 11,685 um2 of rows.

================================= ===================
item                              area (um2)
================================= ===================
rows needed, 6,076 / 0.52         11,685
SRAMs, 4 x 16.72 x 84.0           5,618
SRAM, 33.25 x 46.8                1,556
rows cut around the SRAMs         794
core needed, the sum of the above 19,653
core built, 154.116 x 127.71      19,682
================================= ===================

The core needed is 153.6 x 128.0 um at the plan's aspect ratio of 1.2. The
built core lies on the site and row grid at 154.116 x 127.71 um (2,854 sites
by 473 rows), 29 um2 larger, and was reached by scaling a trial outline (run
record *Slice placement*, Outline). The die is **156.276 x 129.87 um**
(2,894 sites by 481 rows). The 29 um2 go to the rows, which measure
11,714 um2 and put the floorplan at 51.9%. A later netlist of
27,711 cells and 11,356 flops takes 5,997 um2 there (51.2%), and 52.0% once
placed and repaired. The slice is 1.45 times the plan's 129.6 x 108 um, which
moves the die height, the spine band and the hash strip with it.

Macros
~~~~~~

The four 256x128 SRAMs stand upright against the north edge, away from the
spine, the two arena SRAMs at the west edge and the two accumulator SRAMs at
the east edge. Each pair turns its pins (all on the left edge, M4) towards
the middle. The directory SRAM sits at the middle of the south edge with its
pins facing west, so the row flows from the dispatch pins past the directory
and the arena to the decision and on to the accumulators and the result pins.

================================= =============== ====== ==================
instance                          master          orient lower left (um)
================================= =============== ====== ==================
``g_arena[0].u_arena.u_ram``      fakeram_256x128 MY     1.08, 44.784
``g_arena[1].u_arena.u_ram``      fakeram_256x128 MY     19.98, 44.784
``g_acc[1].u_accumulator.u_ram``  fakeram_256x128 R0     119.556, 44.784
``g_acc[0].u_accumulator.u_ram``  fakeram_256x128 R0     138.456, 44.784
``u_directory.u_ram``             fakeram7_64x256 R0     61.452, 1.104
================================= =============== ====== ==================

- Macro origins in y are multiples of 0.048 um. The SRAM pins sit 0.060 um
  above such a multiple, so every pin lands on an M4 track.
- Rows stop 1.08 um from every macro. This keeps the pins reachable and
  leaves room right beside them for the hold buffers that the SRAM inputs
  need (about 50 ps at every corner).
- The two SRAMs of a pair are 2.16 um apart, twice that halo, so no row is
  left between them. A row piece that narrow would get no tap. The outer
  SRAM's pins reach the core over the inner SRAM on M5 and M6, which the
  SRAMs leave free.
- The directory is centred between the pairs, which leaves 24.8 um on each
  side of it where it overlaps the pairs in height.

Pins
~~~~

All signal pins are on the south edge, on M5, which faces the spine. Slices
2 and 3 are the same master mirrored about the x axis at the top.

============================================ ====== ======================
ports                                        count  x (um)
============================================ ====== ======================
``dispatch_*``                               485    1.596 to 74.508
``clk``, ``rst_sync``, ``scan_*``            11     75.516 to 80.796
``result_*``, ``resolve_*``, ``insert_*``,   546    81.756 to 154.716
``drain_*``
============================================ ====== ======================

Within a group the ports are laid in the order of the script's list and by
bit, west to east. ``clk`` is at x = 78.156 um, the middle of the edge.

Accumulator loop
~~~~~~~~~~~~~~~~

The plan asked for a lower placement density around the accumulator adder,
to leave room for the saturating sum in the one-cycle loop. The flow does not
set one. The slice is placed at one density of 0.62
(``flow/gbe_slice/config.mk``), with no region, padding or blockage around
the loop.

The 150 ps reserve on the loop is held instead by a bound in the repairs.
``flow/common/loop_margin.tcl`` defines two procedures:

- ``bound_loop`` sets a maximum delay of the clock period less
  ``LOOP_SETUP_SLACK``, 937 - 150 = 787 ps, on the paths between the
  registers that ``LOOP_REGISTERS`` names (``u_accumulate.acc_sum*`` and
  ``u_accumulate.acc_count*`` in the slice). A repair then works on the
  loop until it has 150 ps of slack.
- ``release_loop`` removes that exception again after the repair, so the
  constraints that the flow writes, and that sign-off reads, never hold it.

Both do nothing where ``LOOP_REGISTERS`` is not set, as in the hash
partition. The bound is set for the setup repair at placement (with the same
command written out in ``flow/common/placed.tcl``), for the setup and hold
repairs after the tree, for the global route repair and for the repair after
routing. Note that it acts on timing only. It steers the sizing and
buffering of the loop's cells but keeps no free sites beside the adder, which
the lower density would have left for the cells that the saturating sum
adds.

Hash partition
--------------

Outline
~~~~~~~

The synthesized hash partition has 15,995 cells, 4,862 of them flops, and
2,626 um2 of standard cells, 3,048 um2 after the scan swap and the taps. The
strip covers the full die height, which is two slices and the top's spine:
2 x 129.87 + 56.16 = 315.9 um, so the core is 313.74 um high.

At 50% the core is 19.44 um wide, a 21.6 um die, and the strip is built at
that width: **21.6 x 315.9 um** (6,823 um2, a core of 19.44 um, 360 sites),
placed at a density of 0.65. The netlist of 14,773 cells and 4,141 flops
takes 48.0% of the 6,099 um2 of rows once placed and 51.9% routed.

The strip is bound by its wires more than by its cells. Only M3 and M5 run
along it, the beat enters along the whole west edge and the record leaves in
the middle of the east edge, so about 250 beat bits cross the middle
whatever the key map. With CRC partial sums by key word and one key map
register, the placed design overflowed the global route by 41,000 to 58,000
tracks at 21.6 um and the strip had to be 36.18 um wide. The partial sums by
byte lane and the key map copies of the key select (below) bring the
overflow at 21.6 um down to 6,222 tracks of derated capacity, with no gcell
edge short of real tracks, and detailed routing closes (run record *Hash
partition utilization*).

Pins
~~~~

==================================== ====== ====== ========================
ports                                edge   layer  place (um)
==================================== ====== ====== ========================
``in_tdata[511:0]``                  west   M4     y = 1.596 to 314.316, by bit
``in_tvalid``, ``in_tready``,        west   M4     y = 157.356 to 158.556
``in_tlast``
``cfg_*``, ``clk``, ``rst_sync``,    east   M4     y = 130.38 to 185.532
``hash_*``
``scan_*``                           south  M5     x = 8.652 to 12.972
==================================== ====== ====== ========================

Ingress bits run from bit 0 at the south end to bit 511 at the north end, so
each beat word has its own 19.6 um of edge. The handshake pins sit between
words 7 and 8. The record, configuration, clock and reset pins lie within the
top's spine band (129.87 to 186.03 um of the die).

The key select takes each of the 12 key words from any of the 16 beat words,
and bit j of every candidate and key word comes from bit j of the beat
words alone. The CRC partial sums are therefore taken by byte lane, which
draw on the same bits of the select, rather than by key word, which draw on
all of them. Each lane has its own copy of the key map, loaded with the
others at ``cfg_load``, so the select settings of one lane do not reach
across the others. Registers set beforehand in slices by bit, or at their
pins, routed worse than the free placement, so no region holds them.

Power grid
----------

Both partitions use one grid script (``flow/common/pdn.tcl``).

======== =========== =========== ============ ==============================
layer    width (um)  pitch (um)  direction    use
======== =========== =========== ============ ==============================
M1, M2   0.018       0.54        horizontal   rails along every row
M5       0.12        2.7         vertical     straps, VDD and VSS 0.072 apart
M6       0.288       5.4         horizontal   straps, and the supply pins
======== =========== =========== ============ ==============================

- The M6 straps are the partition's supply pins, so the top can drop vias on
  them anywhere over the partition.
- The M5 straps are half the M6 pitch apart. The rails are only 0.018 um
  wide, and with 5.4 um between straps the rows beside the directory, fed
  from one strap 3.8 um away, dropped 1.1%.
- The M5 pattern is centred in the core, so the rails beyond the last strap
  are equally short at both edges.
- The SRAMs block M1 to M4 only, and the M5 and M6 straps run on over them.
  A macro grid joins each SRAM's M4 supply bars to the M5 straps above.

The IR-drop share of each partition is 1.0% of 0.63 V. At placement, at the
slow corner with default activity and the grid fed over its M6 straps, the
slice drops 0.37% (VDD 0.35%, VSS 0.37%) for 32 mW, of which 15.1 mW are the
SRAMs. The hash partition drops 0.41% on both nets for 9 mW. These figures
are estimates, with ideal clocks, and are taken again after routing.

Scan
----

Each flop of the netlist (DFFHQN) is replaced after the floorplan by the scan
flop of the same drive and Vt (SDFH), with SE on ``scan_en``. Both have only
an inverted output, so every chain inverts. After global placement the flops
are cut into four chains of equal length by x, one strip each, that run north
through the west half of the strip and back south through the east half, so
both chain ends lie near the scan pins. Each partition has one clock, so no
chain needs a lockup latch, and neither holds a synchronizer. The clock gates
(``gbe_icg``, ICGx1) keep ``scan_en`` on their test enable.

=========== ======== ================================
partition   chains   flops per chain
=========== ======== ================================
gbe_slice   4        2,839 each
gbe_hash    4        1,047 each
=========== ======== ================================

Clock tree and routing
----------------------

Both partitions take the same stages after placement, set in
``flow/common/config.mk`` and its hooks.

- The tree is built from BUFx12 in LVT alone, and clock wires are estimated
  as M5, on which the tree is mostly routed. The platform's estimate for clock
  wires is nearly three times the resistance of M5.
- The SRAM clock pins are taken off the clock before the tree is built. The
  tree then holds flops and clock gates only, and each SRAM gets a leaf
  buffer of its own at its clock pin, driven from the tree net that feeds
  leaf buffers and passes nearest to the pin. A separate branch for the SRAMs
  would be balanced against the flops only coarsely, and hold into their
  inputs needs about 50 ps.
- Once the tree stands, the constraints are read again, so that the port
  budgets count from the mean clock arrival of the registers. Setup and then
  hold are repaired, with the accumulator loop bounded to 150 ps of slack for
  that repair as at placement.
- Global routing repairs slew, setup and hold again on its own estimates, and
  after detailed routing the design is extracted and repaired once more, and
  the touched nets are routed again. The loop stays bounded through both
  repairs.
- Fillers and decaps fill every row. The routed database is written as DEF
  and GDS for sign-off, and the abstracts (LEF, and Liberty for each corner
  from a session of its own) are written from it.

Every flop is a scan flop, and its scan input is checked for hold in both
modes. Neighbours in a chain often sit under different branches of the tree,
and the late and early derates of 5% on the branches that they do not share
then take most of the margin. In the slice 7,900 scan inputs failed hold after the
tree.
The kit's delay cells (HB1xp67 to HB4xp67), which the platform bars, are
allowed for this repair, since one of them does the work of several
buffers, and the repair may add buffers up to half the cell count.

============================ ========== =====================================
margin                       value      reason
============================ ========== =====================================
hold, tree and global route  10 ps      hold inside a partition reads a few ps
                                        worse when the top is timed flat
hold, after extraction       5 ps       the sign-off extraction differs from
                                        the flow's by a few ps
slew                         10%        the sign-off extraction read scan
                                        enable pins 3% over the 320 ps limit
                                        that the flow's estimate met
============================ ========== =====================================

A clock gate's own clock leads the flops that it gates by the depth of its
branch. In the slice each gate drives about 500 flops, three buffer levels
below it, so its enable has some 150 to 200 ps less than a flop's input. The
result port's gates take their enable from ``result_ready`` after its 550 ps
input budget, and these are the slice's worst paths. The LVT tree shortened
that lead enough to meet them, by 26 ps at sign-off in the last run.
