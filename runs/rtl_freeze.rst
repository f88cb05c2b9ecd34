RTL freeze
==========

The RTL is frozen at ``d3d3cd9``. The last changes before it were made for
a failing test or a report: the tracker's and the egress's assertions start
once reset has held for four edges (gate simulation from a random start),
and the run successor's assertions of the tracker (mutants that the
testbench let through). Neither adds a cell: the top still synthesizes to
27,485 cells, with no register of the assertions' arming count. A later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
named in its commit.

Utilization at freeze
---------------------

Measured by the floorplan check on the placed databases of the freeze
(``make check-floorplan-LEVEL``), as standard-cell area over the rows, which
are the core less the macros and their halos:

============ ============ ============ =========== ======================
level        cells (um2)  rows (um2)   utilization target
============ ============ ============ =========== ======================
gbe_slice    6,007        11,714       51.3%       52%
gbe_hash     2,954        10,673       27.7%       50%, missed
chives_gbe   -            -            21.8%       none (routed, from the
                                                   targets check)
============ ============ ============ =========== ======================

Outlines
--------

- Slice. At 52% the slice's cells need 11,552 um2 of rows. With its five
  SRAMs, their halos and a near-square outline this gives 156.276 x
  129.87 um (die 20,296 um2), which is the outline built: 11,714 um2 of rows
  at 51.3%. The outline joins the slice's targets as built.
- Hash partition. At 50% its cells would need 5,908 um2 of rows, a strip
  about 21 um wide at the 315.9 um height of the west edge. A strip of
  21.6 um overflowed global routing by 40,000 to 58,000 tracks, since the two
  CRC networks make every fingerprint bit depend on most of the key (run
  record *Hash partition placement*). The strip is 36.18 x 315.9 um, so the
  partition misses its utilization target at 27.7%. The miss stands in
  ``signoff/pending``.
- Top. 384.642 x 338.04 um (1.14:1), set by the partitions, three channels of
  at most 12 um and the 78.3 um spine (run record *Top placement*).
