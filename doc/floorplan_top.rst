Top floorplan
=============

The top ``chives_gbe`` places its five hardened partitions as blocks and keeps
its own logic (hazard tracker, replay buffer, dispatch, result merge, egress,
ring node and resets) in a spine of two arms between them: a horizontal arm
between the slice rows and a vertical arm between the slice columns. The
hash partition is a strip against the west edge, slices 0 and 1 sit above
the horizontal arm and slices 2 and 3 below it. The flow scripts are in
``flow/chives_gbe`` and find every partition, SRAM and port by its master or
port name. The die is computed from the partitions' abstracts at every run,
so the numbers below follow the outlines of the current abstracts and move
with them.

Die
---

The height is two slices and the horizontal arm, or the hash strip where
that is taller. The width is what a ratio of 1.2:1 asks at that height. The
hash strip, its ingress buffer rows, the two slice columns and two channels
of at most 12 um take their fixed widths, and the vertical arm between the
columns takes the rest.

=================== ============ =========================================
item                size (um)    origin
=================== ============ =========================================
ingress rows        3.36         the hash strip's inset from the west edge
hash strip          21.6         partition abstract
slice               156.276 x    partition abstract
                    129.87
channel             at most 12   requirement, hash strip to west column and
                                 east column to east edge
horizontal arm      70.2         tracks across the column edges, 260 rows
vertical arm        34.38        what 1.2:1 leaves
die height          329.94       2 x 129.87 + 70.2, 1222 rows
die width           395.874      1.2 x 329.94, columns on the M5 pitch
=================== ============ =========================================

The die is 130,615 um2 with an aspect ratio of 1.200:1. The hash strip is
315.9 um tall and stands centred on the west edge, 3.36 um inside it. The
rows between it and the edge (1.36 um once the 2 um halo is taken off) hold
one buffer for each ingress port, on the port's own row (run record
*Ingress window*).

Core and die are the same rectangle. The slices reach the north and south
die edges, so only the spine's arms and the channels carry the top's own
rows and pins.

Spine
-----

The top's own logic is about 36,600 placed cells and 5,600 um2 in 32,100
um2 of rows (17.4% at placement). The tracker takes inputs from all four
slices and drives both columns, so the placer puts its dispatch and decision
logic at the crossing of the arms and spreads it about 30 um up and down
the vertical arm. The replay SRAMs and the tracker's replay logic between
them stay at the west end of the horizontal arm, next to the hash outputs.

The horizontal arm's height is set by the wires that still cross the
columns' inner edges: the dispatch bus to both columns, the hash record to
the tracker and the west column's results to the egress, about 2,000 nets
at each edge. With the tracker's own wires in the crossing rather than
across one cut, 70.2 um carries them:

====== ======= =================== ============================
layer  pitch   tracks at 70.2 um   nets across the west edge
====== ======= =================== ============================
M2     0.036   1,949               841 (43%)
M4     0.048   1,462               842 (58%)
M6     0.064   1,096               560 (51%)
====== ======= =================== ============================

At this height the global route of the placed design overflows by 6
tracks, as the single 78.3 um spine of release 1.0 did, and the arm still
stands above the replay SRAMs and their halos (56.16 um). The run record
*Top outline of release 1.1* has the floorplans tried. Rows keep 4.32 um
off the partitions' spine edges, where the slices' pin fields are, and the
placement density target is 0.25, so that the strong repeaters of the
spine buses spread out.

Partitions and SRAMs
--------------------

Partition corners lie on multiples of the M5 pitch (0.048 um), which keeps
the partitions' pins on the top's tracks. The west column is rounded
towards the west and the east column towards the east, so that neither
channel grows past 12 um. The channels are 12.0 um (hash strip to west
column) and 11.982 um (east column to the east edge).

============= ================= ====== ==================== =====================
instance      master            orient lower left (um)      upper right (um)
============= ================= ====== ==================== =====================
``u_hash``    gbe_hash          R0     3.36, 7.056          24.96, 322.956
``u_slice0``  gbe_slice         R0     36.96, 200.07        193.236, 329.94
``u_slice1``  gbe_slice         R0     227.616, 200.07      383.892, 329.94
``u_slice2``  gbe_slice         MX     36.96, 0             193.236, 129.87
``u_slice3``  gbe_slice         MX     227.616, 0           383.892, 129.87
replay, west  fakeram7_64x256   MY     36.96, 141.504       70.21, 188.304
replay, east  fakeram7_64x256   R0     94.23, 141.504       127.48, 188.304
============= ================= ====== ==================== =====================

Slices 2 and 3 are the slice master mirrored about the x axis, so the edge
that carries the dispatch and result pins faces the horizontal arm in all
four. Each slice takes rows in at the west end of that edge and gives
results at its east end. Mirroring the east column about the y axis as
well would turn its results towards the crossing but send the dispatch bus
to its far edge, and was not kept.

The replay SRAMs stand upright at the west end of the horizontal arm,
under the west slice column and centred in the arm's height. Both have
their 515 M4 pins on one vertical edge. The west one is mirrored (MY) and
the east one is not, so both pin edges face the tracker in the 24 um gap
between them. Turned by 90 degrees they would put all pins on a
horizontal edge, where M4 cannot lead them away, and upright with their
halos (37.25 um) they do not fit in the vertical arm. The
hash record reaches the tracker over the west SRAM on M5 to M7 and through
the 11.7 um above and below it.

Channels
--------

A gap between two partitions, or between a partition and the die edge, is
spine only where the floorplan targets declare an arm of the spine (their
``[spine]`` table) and the arm's rows hold the top's own logic at least at
the least density, 5% of the arm's area. Fill, taps, port buffers and the
clock tree's cells are not counted, nor is the crossing of two arms. Every
other gap is a channel, which carries only wires, port buffers and clock
buffers and is at most 12 um wide. An arm below the density is judged as a
channel. On the placed top the horizontal arm holds 13.5% logic and the
vertical arm 9.5%. In release 1.0 the 11.964 um gap between the columns
held 0.4% and was a channel.

The channels carry:

- Hash strip to west column: the ring pins on the north edge and their wires
  down to the ring node at the west end of the spine.
- East strip: the egress pins and their port buffers.
- Hash strip to the north and south edges (6.984 and 7.056 um): nothing of
  the top's but its power grid.

The vertical arm carries the clock and resets from the north edge down to
the crossing and the scan ports up from the south edge, beside the logic
that spills from the crossing.

Routing
-------

The top routes signals on M2 to M7. Over a partition it uses M7 alone: a
routing blockage on M1 to M6 covers each partition, 1 um inside its outline
so that the edge pins stay reachable. M7 runs north to south, so no top wire
crosses a partition from east to west.

Pins
----

================== ====== ============================= =======
ports              edge   place (um)                    layer
================== ====== ============================= =======
``in_*``           west   on the hash partition's pin   M4
                          of the same name
``out_*``          east   y = 109.87 to 220.07          M4
``ring_*``         north  x = 37.18 to 47.14            M5
``clk``, resets    north  x = 205.43 to 215.43          M5
``scan_*``         south  x = 205.43 to 215.43          M5
================== ====== ============================= =======

The ring pins stay 1 um inside their channel, the egress pins reach 20 um
beyond the horizontal arm on the east edge, and the clock, reset and scan
pins lie within 5 um of the vertical arm's centre line. Each ingress pin sits exactly on the hash partition's pin
beside it, at its height and on its layer, because the hash strip covers the
west edge and leaves no other way in. The same rule applies to any port
wired to a single partition pin within 1 um of the die edge. Such ports get
no buffer of the top, and all other ports get one after global placement.

Power grid
----------

The top's supply comes in on M9 and spreads on M8 over the whole die. M7
straps take it down onto the partitions' M6 supply pins, and M5 and M6 straps
feed the top's rows and the replay SRAMs' M4 supply bars. Each layer places
its two nets half a pitch apart.

====== ============ ============ =========================================
layer  width (um)   pitch (um)   use
====== ============ ============ =========================================
M1, M2 0.018        0.54         rails along the rows
M5     0.12         2.7          rows and replay SRAMs, outside partitions
M6     0.288        10.8         rows, outside the partitions, 1.62 um
                                 offset
M7     0.288        10.8         everywhere, onto the partitions' M6 pins
M8     1.6          10.8         everywhere
M9     1.6          10.8         everywhere, the block's supply pins
====== ============ ============ =========================================

Vias above M6 get an explicit cut pitch, because the default arrays break the
cut spacing of the design rules: 0.34 by 0.08 um from M6 to M7, 0.08 um from
M7 to M8 and 0.1 um from M8 to M9. The top's share of the static drop is 2.0%
of the supply, with 1.0% left to each partition.

No M6 strap may run along a spine edge, where the slices' M5 pins lie. In
release 1.0, at an offset of 2.7 um, a VDD strap ran at y = 207.9 to
208.188 um, under the pin fields of slices 0 and 1, and the router could
reach about 120 of their pins only through the slices' M6 obstruction (240
violations). At 1.62 um the nearest strap stands 1.35 um off the north edge
of the horizontal arm (y = 200.07 um) and 1.06 um off its south edge. A
height of the arm that brings a strap within 1 um of an edge (72 or 76 um,
for example) is not used.

Every M2 to M5 via stack is a single cut, so a strong repeater draws its
current through few stacks and then along a 0.12 um M5 strap to the next M6
strap. The M5 straps therefore stand 2.7 um apart and the M6 straps 10.8 um.
``make ir-chives_gbe`` estimates the static drop of the placed design with
the default switching activity, 3 mW for each replay SRAM and the plan's
2.5 W/mm2 over each partition's outline, until the partitions' own power
figures exist. It sets the resistance of M8 and M9, which the platform leaves
out, to the extraction rules' values.

Clock entry
-----------

``clk`` and ``ring_clk`` enter on the north edge within 5 um of the vertical
arm's centre line (x = 210.43 um). The tree runs down the vertical arm to
the crossing and along the horizontal arm, which reaches the hash
partition's clock pin on its east edge and each slice's clock pin in the
middle of its spine-facing edge. The tree of ``clk`` has 12 levels, one more
than in release 1.0, and the top's flops are clocked at about 445 ps at SS.

The partitions' clock pins are sinks of the tree with the insertion delay
that their timing views give (about 220 ps in a slice and 200 ps in the hash
partition at the slow corner). On the routed top each partition pin is
moved up its branch to the tree net whose extracted arrival plus the
partition's insertion delay comes nearest the mean arrival at the top's
flops. The hash partition's pin sets the ingress window, since the ports'
budgets count from that mean arrival and the hash registers capture the
ingress ports. Left balanced, it gave the top alone -0.8 fs of setup on
``in_tdata[474]`` and +19.4 ps of hold. The balance step therefore aims the
hash pin 14 ps later (``TOP_HASH_CLOCK_LEAD``) and, where no tree net is that
late, puts one of the tree's own buffers (BUFx12) in front of the pin. The
pin then lands at 257.5 ps against an aim of 254.1 ps. The replay SRAMs'
clock pins are taken off the net while the tree is built and then hung on a
copy of the nearest leaf buffer, so that they are clocked with the tracker
flops around them rather than on a branch of their own.

Scan
----

After the floorplan every flop of the top is replaced by the scan flop of the
same drive and Vt. After global placement the clk flops are stitched into
chains 20 to 22, three strips of equal count along the spine, and the
ring_clk flops into chain 23. No chain ends on a synchronizer's first stage.

Open points
-----------

- The hash partition is 315.9 um tall and the die 329.94 um. The strip has
  to grow to the die height, with its spine-facing pins moved to
  y = 129.87 to 200.07 um.
- The hash partition's scan pins sit on its south edge. While the strip
  reached the die edge, its ``scan_en`` pin could not be reached, since that
  net has other loads. It needs to move to the partition's east edge before
  the strip grows to the die height again.
- The global route of the routed flow leaves 4 gcell edges one track over
  the router's adjusted capacity, none over the real tracks, all on the
  south slices' pin edge (y = 129.39 to 129.96 um). Detailed routing closes
  with no violation.
- The ingress hold of the flat engine fell from +16.0 ps in release 1.0 to
  +4.4 ps, with setup there up from +8.2 to +23.1 ps: the hash pin's lead
  moved the window towards setup (run record *Top outline of release 1.1*).
