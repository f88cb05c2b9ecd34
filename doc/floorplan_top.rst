Top floorplan
=============

The top ``chives_gbe`` places its five hardened partitions as blocks and keeps
its own logic (hazard tracker, replay buffer, dispatch, result merge, egress,
ring node and resets) in a horizontal spine between them. The hash partition
is a strip against the west edge, slices 0 and 1 sit above the spine and
slices 2 and 3 below it. The flow scripts are in ``flow/chives_gbe`` and find
every partition, SRAM and port by its master or port name. The die is
computed from the partitions' abstracts at every run, so the numbers below
follow the outlines of the current abstracts and move with them.

Die
---

The width is the ingress buffer rows, the hash strip, two slice columns
and three channels, the last one along the east edge for the egress. The
height is two slices and the spine, or the hash strip where that is taller.
Every channel is kept at 12 um or less.

=================== ============ =========================================
item                size (um)    origin
=================== ============ =========================================
ingress rows        3.36         the hash strip's inset from the west edge
hash strip          21.6         partition abstract
slice               156.276 x    partition abstract
                    129.87
channel             at most 12   requirement, three across the die
spine               78.3         tracks across the cut, 290 rows
die width           373.464      3.36 + 21.6 + 2 x 156.276 + channels
die height          338.04       2 x 129.87 + 78.3, 1252 rows
=================== ============ =========================================

The die is 126,246 um2 with an aspect ratio of 1.10:1, against the
requirement's 1.2:1, which stands open (run record *Top congestion and
outline*). The plan's spine of 56.16 um (the upright replay SRAM and its
halos) would give 1.18:1, but its cut between the slice columns cannot carry
the top's wiring, as the next section shows. The hash strip is 315.9 um tall
and stands centred on the west edge, 3.36 um inside it. The rows between it
and the edge (1.36 um once the 2 um halo is taken off) hold one buffer for
each ingress port, on the port's own row (run record *Ingress window*).

Core and die are the same rectangle. The slices reach the north and south
die edges, so only the channels, the spine and the east strip carry the
top's own rows and pins.

Spine
-----

The spine holds the top's own logic, about 34,000 placed cells and 5,300 um2,
in 27,400 um2 of rows (19%). The plan assumed 12,000 cells.

The cut between the slice columns was planned for the dispatch bus and one
merged result bus, about 1,030 signals. The tracker, however, takes inputs
from all four slices and drives both columns, and the placer spreads it over
both halves of the spine. Fenced into the west half it does not fit. The cut
therefore carries 2,150 to 2,350 nets, and its horizontal tracks set the
spine height:

====== ======= ==================== ====================
layer  pitch   tracks at 56.16 um   tracks at 78.3 um
====== ======= ==================== ====================
M2     0.036   1,560                2,174
M4     0.048   1,170                1,631
M6     0.064   877                  1,223
====== ======= ==================== ====================

At 56.16 um the global route of the placed design overflowed by 4,206
tracks around the cut, and at 78.3 um by 6. Rows keep 4.32 um off the
partitions' spine edges, where the slices' pin fields are, and the placement
density target is 0.25, so that the strong repeaters of the spine buses
spread out.

Partitions and SRAMs
--------------------

Partition corners lie on multiples of the M5 pitch (0.048 um), which keeps
the partitions' pins on the top's tracks. Both slice columns are rounded
towards the west so that no channel grows past 12 um. The channels are
12.0 um (hash to west column), 11.964 um (between the columns) and
11.988 um (east column to the east edge).

============= ================= ====== ==================== =====================
instance      master            orient lower left (um)      upper right (um)
============= ================= ====== ==================== =====================
``u_hash``    gbe_hash          R0     3.36, 11.088         24.96, 326.988
``u_slice0``  gbe_slice         R0     36.96, 208.17        193.236, 338.04
``u_slice1``  gbe_slice         R0     205.2, 208.17        361.476, 338.04
``u_slice2``  gbe_slice         MX     36.96, 0             193.236, 129.87
``u_slice3``  gbe_slice         MX     205.2, 0             361.476, 129.87
replay, west  fakeram7_64x256   MY     36.96, 145.536       70.21, 192.336
replay, east  fakeram7_64x256   R0     94.23, 145.536       127.48, 192.336
============= ================= ====== ==================== =====================

Slices 2 and 3 are the slice master mirrored about the x axis, so the edge
that carries the dispatch and result pins faces the spine in all four.

The replay SRAMs stand upright at the west end of the spine, under the west
slice column and centred in the spine height. Both have their 515 M4 pins on
one vertical edge. The west one is mirrored (MY) and the east one is not, so
both pin edges face the tracker in the 24 um gap between them. Turned by 90
degrees they would put all pins on a horizontal edge, where M4 cannot lead
them away. The hash record reaches the tracker over the west SRAM on M5 to
M7 and through the 15.7 um above and below it.

Channels
--------

A gap between two partitions, or between a partition and the die edge, is
spine only where the floorplan targets declare an arm of the spine (their
``[spine]`` table) and the arm's rows hold the top's own logic at least at
the least density, 5% of the arm's area. Fill, taps, port buffers and the
clock tree's cells are not counted, nor is the crossing of two arms. Every
other gap is a channel, which carries only wires, port buffers and clock
buffers and is at most 12 um wide. An arm below the density is judged as a
channel. The gap between the slice columns is declared as the vertical arm
but holds 0.4% logic, so it is a channel of 11.964 um.

The channels carry:

- Hash strip to west column: the ring pins on the north edge and their wires
  down to the ring node at the west end of the spine.
- Between the columns: the clock and resets from the north edge centre down
  to the spine, and the scan ports from the south edge up to it. Soft
  placement blockages cover both halves of this channel, so the placer puts
  no spine logic there. The clock tree and the port buffers may still be
  legalized into it. Without them the global route of the placed top
  overflowed by 64 tracks at the channel's mouths, and with them by 4.
- East strip: the egress pins and their port buffers.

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
``out_*``          east   y = 109.87 to 228.17          M4
``ring_*``         north  x = 37.18 to 47.14            M5
``clk``, resets    north  x = 205.42 to 215.38          M5
``scan_*``         south  x = 205.42 to 215.38          M5
================== ====== ============================= =======

The ranges follow the channels: 1 um inside each, and 20 um beyond the spine
on the east edge. Each ingress pin sits exactly on the hash partition's pin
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

No M6 strap may run along a spine edge, where the slices' M5 pins lie. At
an offset of 2.7 um a VDD strap ran at y = 207.9 to 208.188 um, under the pin
fields of slices 0 and 1, and the router could reach about 120 of their pins
only through the slices' M6 obstruction (240 violations). At 1.62 um the
nearest strap stands 1.06 um off either spine edge.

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

``clk`` and ``ring_clk`` enter on the north edge in the channel between the
slice columns, at x = 205 to 215 um, near the die's centre line (192.3 um).
The tree runs down this channel to the spine, which reaches the hash
partition's clock pin on its east edge and each slice's clock pin in the
middle of its spine-facing edge.

The partitions' clock pins are sinks of the tree with the insertion delay
that their timing views give (about 250 ps in a slice and 210 ps in the hash
partition at the slow corner), so the top's own registers are clocked that
much after the partitions' pins. The replay SRAMs' clock pins are taken off
the net while the tree is built and then hung on a copy of the nearest leaf
buffer, so that they are clocked with the tracker flops around them rather
than on a branch of their own.

Scan
----

After the floorplan every flop of the top is replaced by the scan flop of the
same drive and Vt. After global placement the clk flops are stitched into
chains 20 to 22, three strips of equal count along the spine, and the
ring_clk flops into chain 23. No chain ends on a synchronizer's first stage.

Open points
-----------

- The hash partition is 315.9 um tall and the die 338.04 um. The strip has
  to grow to the die height, with its spine-facing pins moved to
  y = 129.87 to 208.17 um.
- The hash partition's scan pins sit on its south edge. While the strip
  reached the die edge, its ``scan_en`` pin could not be reached, since that
  net has other loads. It needs to move to the partition's east edge before
  the strip grows to the die height again.
- The global route of the routed flow still leaves 20 to 50 gcell edges one
  track over the router's adjusted capacity, none over the real tracks. They
  lie in the spine next to the cut, where slice 2's results and slice 3's
  dispatch pins meet it, and at the west replay SRAM's pin edge. Detailed
  routing closes with no violation.
