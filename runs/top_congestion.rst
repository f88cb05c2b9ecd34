Top congestion and outline
==========================

The top's global route ended 38 to 74 tracks over the router's adjusted
capacity before detailed routing, all on horizontal layers and none short
of real tracks, and the die was 385.614 x 338.04 um (1.14:1). The hash
partition has since narrowed from 36.18 um to 21.6 um (run record *Hash
partition utilization*), which the die follows.

Overflow
--------

The overflow came from the repairs at global route, not from the first
route: these add and resize cells and reroute only their own nets, and the
first route of the same placement ended at 4 tracks. The hot spots lay in
the spine at the cut between the slice columns, where the dispatch and
result buses pass the slices' corner pins (38 of 48 edges), and at the west
replay SRAM's pin edge (10 edges).

================================================= ========= ============ ==========
run                                               overflow  short edges  setup (ps)
================================================= ========= ============ ==========
repairs routed incrementally (record of 71bffd5)  38        0            +9.6
all nets routed again after the repairs           48        0            +35.7
40% density at the cut and at the SRAM pin edges  58        1            +1.2
40% density at the cut only                       28        1            -47.5
routed again after the repairs, 21.6 um strip     3         0            +46.0
the same, layout of record (849136c)              3         0            +27.7
================================================= ========= ============ ==========

Setup is the flow's last figure on extracted wires at SS, taken after the
ingress hold step of the last row (run record *Ingress window*). Overflow is
in tracks over the adjusted capacity after the last global route before
detailed routing. The first two rows have the 36.18 um strip and the others
the 21.6 um strip. Detailed routing ended with no violation in every run.

- Routing every net again after the repairs (``flow/chives_gbe/grt_post.tcl``)
  gives detailed routing guides from one consistent route, and is kept.
- Lower density beside the cut spread the tracker, which sits at the cut
  because it reads all four slices, and its decision paths missed setup by
  47.5 ps. Strips in front of the SRAM pin edges pushed the tracker out of
  the gap between the SRAMs and doubled the overflow east of them. Both were
  dropped.
- With the narrower strip the spine's own logic moved 14.6 um west, and the
  route after the repairs ends 3 tracks over on 3 edges, one each on M2, M5
  and M6, none short of tracks.

Outline
-------

The die width is the sum of fixed parts: the ingress buffer rows (3.36 um),
the hash strip, two slice columns and three channels of at most 12 um. The
height is two slices and the spine. With the 21.6 um strip the die is
373.536 x 338.04 um, 1.10:1 against the requirement's 1.2:1.

A ratio of 1.2:1 at this width needs a die 311.3 um high, a spine of
51.5 um. That is below the replay SRAMs and their halos (56.16 um), and the
spine's height is set by its tracks across the cut, not by its area:

- At 56.16 um (the plan) the placed top overflowed by 4,206 tracks (run
  record *Top placement*).
- Fencing the tracker and the west column's result merge into the spine's
  west half, which would take their nets off the cut, did not fit: the
  region's free area is 4,930 um2 beside the SRAMs against 2,859 um2 of
  cells (58% before the placement density), and global placement ended with
  three times the wire length of a free placement. The merge alone in its
  half still needed 75% of the region and doubled the wire length.
- A wider gap between the slice columns would give the width, but is a
  channel of more than 12 um.

The outline therefore stays open at 1.10:1 (own check, ``signoff/pending``).

Not run
-------

The fences were judged at global placement in a session of their own, not
through the flow. The overflow figures are the router's own after its last
global route.
