Mutant scores of the testbench
==============================

Each level's mutant check runs the top's twelve bench runs with mutants
drawn from that level's own RTL, the partitions in the top's bench as a
slice (``dut.u_slice0``) or as the hash partition. The top was run with
``-D partitions=rtl``. The bars are 26 of 30 drawn over all modules and 14
of 20 in control logic.

Before
------

At ``cb92444`` the top already passed both bars, so its pending row, which
still read 22 of 30, failed in its own right. The slice and the hash
partition each missed the first bar:

::

   gbe_slice  fail all: 80 % (at least 85), 24 of 30 caught
   gbe_hash   fail all: 83.333 % (at least 85), 25 of 30 caught
   chives_gbe fail pending/all: nothing fails under the pending row
              chives_gbe:mutants:all: remove the row

The bench printed its throughput figures without judging them. The slice's
control mutant 101 (``e1_move`` lost from ``next_ready``) halves the rate of
one group back to back, 1500 rows in 4069 cycles, and the run still passed.
In the hash partition, three mutants hold one bit of a word's CRC-16
partial sum at 0 or 1 partway through the word. Each key keeps a
fingerprint of its own, so every group still forms, but some fingerprint
aliases split. The only alias probes were four in the collide run, each
with two aliases drawn at random over the whole key, and one alias that
stayed kept the compare.

Changes
-------

- The spread window and the one-group window must take one row a cycle
  within 1% (990 rows a kilocycle), and the collision bursts at most 16
  cycles a row, as the interface and the specification state. The bound
  on collisions was seen to fail on a copy of the RTL with ``insert_done``
  three cycles late at the tracker (16.6 cycles a row).
- ``r9_alias`` gains 96 probes against a full bucket in each slice. Each
  differs from one stored key along one basis vector of the differences
  that are confined to one key word and keep slice, bucket and
  fingerprint. Any fault that takes a bit of a word out of the fingerprint
  splits at least one of that word's eight probes from its stored key, and
  the probe then spills as fast as a lone spill.

After
-----

============ ========= ============= ============= ======
level        draw      before        after         bar
============ ========= ============= ============= ======
chives_gbe   all       26 of 30      26 of 30      26
chives_gbe   control   17 of 20      17 of 20      14
gbe_slice    all       24 of 30      24 of 30      26
gbe_slice    control   19 of 20      20 of 20      14
gbe_hash     all       25 of 30      28 of 30      26
gbe_hash     control   19 of 20      19 of 20      14
============ ========= ============= ============= ======

The top and the hash partition pass. Unmutated, the bench still passes,
its twelve runs take about 7 s together in the simulator, and coverage
stands at 99.7% of lines and 99.1% of branches.

Survivors
---------

The slice misses its bar by two. None of its six survivors can be caught
at the engine's ports by a check that the interface supports:

- 8: the drain starts without waiting for the queue, the compare and
  decision stages, the add stage and the first insertion stage to go idle.
  The top sends ``drain_start`` only after the last ``insert_done``, and
  the slice registers it, so all of them are idle by then.
- 12: ``insert_start_bucket`` loses bit 0 in the cycles after the report,
  while ``insert_start`` is low. The top reads it only with
  ``insert_start``.
- 21: way 7's length bit 0 reads 1 in the decision stage's copy of the
  directory word. That copy is written back only by an insertion, which
  takes the lowest free way, so way 7 is then free (and its field unused)
  or being written.
- 24: the may-spill estimate counts way 7 as taken, so a row of a bucket
  with four ways waits for a free result entry. That only changes timing,
  and only while the egress holds the result buffer full.
- 26: the hit no longer ignores the row's own directory match when it
  follows the row ahead. That match exists only for a zero-length key,
  whose row ahead of it then hit too or was bounced, and a bounce blocks
  the bucket.
- 29: key compare byte 15 is compared past the key's length. Keys are
  written to the arena in whole units with zeros past the length, and only
  keys of equal length are compared.

The hash partition keeps 9 and 92, which let the mask stage take a row only
when the CRC stage can, and so only lose a cycle when a gap in the input
meets a stall from the top, and 10, which inverts bucket bit 3 for every
key alike. That renames the buckets and changes nothing at the ports.

The top keeps 2 (``ROWS`` bit 26, 67 million rows away), 8 (as the slice's
26), 17 (a stray ``insert_done`` from slice 1 as its reset ends, for a pair
that is not busy) and 22 (a request to the ring side as a ring reset ends,
which loads the same configuration a cycle early). Its control survivors
are 92 (the drain's settle state blocks directory reads for the one cycle
it lasts), 97 (the configuration copy follows the registers through the
handshake, which only matters for a write during the handshake, whose
outcome is free) and 101 (the last-group and predecessor matches are taken
again in every cycle of the compare stage, which a fast row leaves in the
cycle that decides the row ahead).

Not run
-------

For this record we ran the mutant check of each level and the top's
design, bench and coverage checks, not the gate simulation.
