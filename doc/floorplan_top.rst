Top floorplan
=============

The top ``chives_gbe`` places its five hardened partitions as blocks and keeps
its own logic (hazard tracker, replay buffer, dispatch, result merge, egress,
ring node and resets) in a horizontal spine between them. The hash partition
is a strip against the west edge, slices 0 and 1 sit above the spine and
slices 2 and 3 below it. The flow scripts are in ``flow/chives_gbe`` and find
every partition, SRAM and port by its master or port name, so the numbers
below follow from the partitions' outlines and are checked again at every
floorplan.

Die
---

The width is the hash strip, two slice columns and three channels, the last
one along the east edge for the egress. The height is two slices and the
spine. We keep every channel at 12 um or less, and the spine is set by the
upright replay SRAM (46.8 um) with a halo of about 4.6 um above and below.

=================== ============ =====================================
item                size (um)    origin
=================== ============ =====================================
hash strip          24.678       partition outline, 457 sites
slice               129.6 x 108  partition outline
channel             at most 12   requirement, three across the die
spine               56.16        SRAM 46.8 plus halos, 208 rows
die width           319.842      24.678 + 2 x 129.6 + channels, 5923 sites
die height          272.16       2 x 108 + 56.16, 1008 rows
=================== ============ =====================================

The die is 87,048 um2 with an aspect ratio of 1.175:1. The requirement asks
for about 1.2:1 and the plan estimated 1.15:1 with a 20 um hash strip. The
wider strip of the hash partition's own floorplan moved it closer to 1.2.

Core and die are the same rectangle. The partitions reach the north, south
and west die edges, so only the channels and the east strip carry the top's
own rows and pins.

Partitions and SRAMs
--------------------

Partition corners lie on multiples of the M5 pitch (0.048 um), which keeps
the partitions' pins on the top's tracks. Both slice columns are rounded
towards the west so that no channel grows past 12 um. The resulting channels
are 11.994 um (hash to west column), 12.000 um (between the columns) and
11.970 um (east column to the east edge).

============= ================= ====== ==================== =====================
instance      master            orient lower left (um)      upper right (um)
============= ================= ====== ==================== =====================
``u_hash``    gbe_hash          R0     0, 0                 24.678, 272.16
``u_slice0``  gbe_slice         R0     36.672, 164.16       166.272, 272.16
``u_slice1``  gbe_slice         R0     178.272, 164.16      307.872, 272.16
``u_slice2``  gbe_slice         MX     36.672, 0            166.272, 108.0
``u_slice3``  gbe_slice         MX     178.272, 0           307.872, 108.0
replay, west  fakeram7_64x256   MY     36.672, 112.608      69.922, 159.408
replay, east  fakeram7_64x256   R0     93.906, 112.608      127.156, 159.408
============= ================= ====== ==================== =====================

Slices 2 and 3 are the slice master mirrored about the x axis, so the edge
that carries the dispatch and result pins faces the spine in all four.

The replay SRAMs stand upright at the west end of the spine, under the west
slice column. Both have their 515 M4 pins on one vertical edge. The west one
is mirrored (MY) and the east one is not, so both pin edges face the tracker
in the 24 um gap between them. Turned by 90 degrees they would put all pins
on a horizontal edge, where M4 cannot lead them away. The hash record reaches
the tracker over the west SRAM on M5 to M7, since the SRAM blocks only M1 to
M4.

Spine
-----

The spine runs from the hash strip to the east edge between y = 108.0 and
164.16 um. Its logic is placed by the timing-driven placer without regions:
the tracker and dispatch registers settle between the SRAMs, each first-level
merge beside the east end of its slice column (where the slices' result pins
are), and the second level with the egress registers at the east end.

The cut between the slice columns carries the dispatch bus and one merged
result bus, about 1,030 signals. Over the spine height it offers 1,170 M4
tracks and 877 M6 tracks, less about 30 M6 tracks taken by supply straps.
The routed demand across this cut is reported at every placement-stage global
route (``3_spine_cut.rpt``).

Channels
--------

- Hash strip to west column: the ring node's pins on the north edge and
  their wires down to the ring node at the west end of the spine.
- Between the columns: the clock and resets from the north edge centre down
  to the spine, and the scan ports from the south edge up to it.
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
``out_*``          east   y = 88.0 to 184.16            M4
``ring_*``         north  x = 25.68 to 35.67            M5
``clk``, resets    north  x = 167.27 to 177.27          M5
``scan_*``         south  x = 167.27 to 177.27          M5
================== ====== ============================= =======

Each ingress pin sits exactly on the hash partition's pin beside it, at its
height and on its layer, because the hash strip covers the west edge and
leaves no other way in. The same rule applies to any port wired to a single
partition pin within 1 um of the die edge. Such ports get no buffer of the
top, and all other ports get one after global placement.

Power grid
----------

The top's supply comes in on M9 and spreads on M8 over the whole die. M7
straps take it down onto the partitions' M6 supply pins, and M5 and M6 straps
feed the top's rows and the replay SRAMs' M4 supply bars. Each layer places
its two nets half a pitch apart. M6 has half the straps of the other layers,
because it carries the spine's east-west buses and the hash record over the
west replay SRAM, while the top's own cells draw little current.

====== ============ ============ =========================================
layer  width (um)   pitch (um)   use
====== ============ ============ =========================================
M1, M2 0.018        0.54         rails along the rows
M5     0.12         5.4          rows, outside the partitions
M5     0.12         2.7          over the replay SRAMs
M6     0.288        21.6         rows, outside the partitions
M7     0.288        10.8         everywhere, onto the partitions' M6 pins
M8     1.6          10.8         everywhere
M9     1.6          10.8         everywhere, the block's supply pins
====== ============ ============ =========================================

Vias above M6 get an explicit cut pitch, because the default arrays break the
cut spacing of the design rules: 0.34 by 0.08 um from M6 to M7, 0.08 um from
M7 to M8 and 0.1 um from M8 to M9. The top's share of the static drop is 2.0%
of the supply, with 1.0% left to each partition.

The M2 rails are 18 nm wide, so the row current must reach an M5 strap
within a few microns. The M5 pitch of 5.4 um keeps the walk along a rail to
2.7 um at most. ``make ir-chives_gbe`` estimates the static drop of the
placed design with 3 mW for each replay SRAM and the plan's 2.5 W/mm2 over
each partition's outline, until the partitions' own power figures exist. It
sets the resistance of M8 and M9, which the platform leaves out, to the
extraction rules' values.

Clock entry
-----------

``clk`` and ``ring_clk`` enter on the north edge in the channel between the
slice columns, at x = 167 to 177 um, near the die's centre line (159.9 um).
The clock tree runs down this channel to the spine, which reaches the hash
partition's clock pin on its east edge and each slice's clock pin in the
middle of its spine-facing edge.

Scan
----

After the floorplan every flop of the top is replaced by the scan flop of the
same drive and Vt. After global placement the clk flops are stitched into
chains 20 to 22, three strips of equal count along the spine, and the
ring_clk flops into chain 23. No chain ends on a synchronizer's first stage.

Open points
-----------

- The hash partition's scan pins sit on its south edge, which is the die
  edge. Its scan inputs and outputs meet their own ports there, but its
  ``scan_en`` pin shares a net with every other scan flop and cannot be
  reached. That pin needs to move to the partition's east edge.
- The spine is wire-bound around the west replay SRAM, where the hash record
  crosses it on M6 and the SRAM's own pins fan out into the tracker gap. The
  gap width (24 um) is the setting to widen if global routing overflows
  there.
