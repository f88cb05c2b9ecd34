Netlist freeze
==============

The base layout of record is built from commit ``849136c``. From it on, the
floorplan, pins, macro placement, power grid and clock tree of every level
are frozen, and the two late changes are scripts on its routed databases
(run records *ECO of the saturating SUM* and *Spill counter ECO on the
routed top*). ``make layout`` rebuilds the frozen databases from the
committed files, one level after another, with the thread counts that the
flows pin.

What is frozen
--------------

============ ======================== ===================================================
level        outline (um)             frozen by
============ ======================== ===================================================
gbe_slice    156.276 x 129.87         ``flow/gbe_slice`` (macro places, pin escape
                                      strips, loop room), ``flow/common`` (grid, tree,
                                      scan), ``constraints/gbe_slice_*.sdc``
gbe_hash     21.6 x 315.9             ``flow/gbe_hash`` (strip, pins by bit, ingress
                                      hold chains), ``flow/common``,
                                      ``constraints/gbe_hash_*.sdc``
chives_gbe   373.464 x 338.04         ``flow/chives_gbe`` (die from the partitions'
                                      outlines, macro places, pins, grid, tree with the
                                      partition clock pins balanced after routing, port
                                      buffers), ``constraints/chives_gbe_*.sdc``
============ ======================== ===================================================

- Pins. Every partition pin and top port is placed by its level's pin
  script, by name and bit, on the edge that the floorplan documents give. The
  ingress ports of the top stand at the heights of the hash partition's pins.
- Macros. The slice's five SRAMs and the top's two replay SRAMs and five
  partitions are placed by script at fixed offsets from the outlines above.
- Power grid. The grids of ``flow/common/pdn.tcl`` (partitions, up to M6)
  and ``flow/chives_gbe/pdn.tcl`` (top, up to M9).
- Clock tree. Built by the flow's tree builder from the netlists of this
  commit, with the partitions' clock pins moved along the top's tree after
  routing (``flow/chives_gbe/balance_partitions.tcl``).

The RTL of the slice and the top is as frozen at ``d3d3cd9`` (run record
*RTL freeze*). The hash partition's RTL changed after that, with the run
record *Hash partition utilization* as its reason: CRC partial sums by byte
lane and a key map copy in each lane, same ports, latency and outputs.

Figures of the frozen base
--------------------------

From the flows' last repair and the project's own flat timing
(``make flat-timing``) on the databases of ``849136c``; the sign-off figures
are in ``runs/signoff.csv`` and the README.

============ ========= ========= ============ ===========
level        setup SS  hold FF   GR overflow  router DRC
============ ========= ========= ============ ===========
gbe_slice    +40.2     +9.1      6            0
gbe_hash     +10.7     +14.0     about 10,000 0
chives_gbe   +27.7     +5.0      3            0
flat engine  +8.2      +9.1      -            -
============ ========= ========= ============ ===========

Slack in ps. Global-route overflow is in tracks over the router's adjusted
capacity before detailed routing. In the hash partition it is the derated
capacity along a strip that only M3 and M5 run along, with no gcell short of
real tracks, and detailed routing closes (run record *Hash partition
utilization*).

The saturating SUM on this database
-----------------------------------

The slice's base keeps the rows over the accumulator loop at 45% density and
its ECO netlist decodes the overflow from six copies of the sign registers.
The trial on the previous base took 191 added and 3 moved cells with the
loop at +72.9 ps. On this database the ECO adds 194 cells and moves 4, with
setup at +43.2 ps at SS and hold at +8.7 ps at FF (run record *ECO of the
saturating SUM*); the loop's own slack was not measured again.
