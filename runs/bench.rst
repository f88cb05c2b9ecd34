Testbench runs
==============

We ran the twelve runs of the top-level testbench (``tb/chives_gbe_tb.sv``)
on the RTL at commit d9a7c4e, with ``COMPARE_BYTES`` = 16 and the project's
SRAM models, by ``make bench BENCH_DIR=build/bench THREADS=4``. Verilator
5.046 compiled the bench on four threads, and each run was then simulated
alone at the 937 ps clock. The whole command took 42 s, of which about 35 s
was the compile. Every run passed. ``make bench`` also binds the slice port
monitor to every slice (*Chives-GBE interface*, Slice partition ports),
which sign-off's copy of this bench does not, and no run broke a rule.

Runs
----

Each run reads its rows, keys and streams from ``tests/cases/``. At the end
of every stream the testbench checks the egress against the reference
model: every row counted once in a group or a spill, one group per key,
SUM and COUNT, and the spill cause. The counters are read over the ring at
the end of the run, and the tracker's own assertions run throughout. The review findings and scenarios
named below are those of *Chives-GBE design review*.

.. list-table::
   :header-rows: 1
   :widths: 24 46 8 8 7 7

   * - run
     - covers
     - rows
     - cycles
     - time
     - result
   * - ``spread``
     - sustained workload, 256 keys of 8 to 48 bytes over the four slices
       (R10)
     - 8,272
     - 11,202
     - 0.8 s
     - pass
   * - ``collide``
     - bursts of nine new keys in one bucket, replay order within a pair
       (R3, c, ``block_keeps_order``, ``park_behind_parked``,
       ``one_replay_per_pair``), the last ways of a bucket, alias spills,
       every replay entry taken by one pair, a held egress with one slice's
       result buffer full in front of a bucket of four groups, a bucket
       taking its eighth way and then spilling
     - 1,707
     - 39,923
     - 1.2 s
     - pass
   * - ``r10_clustered_48``
     - one 48-byte group back to back, eight 48-byte keys at random, a
       new group repeated (R10)
     - 4,852
     - 9,198
     - 0.5 s
     - pass
   * - ``spill_storm_backpressure``
     - both spill causes with the egress 40% ready and held at random, a
       drain that ends with beats in one merge, a bounced key behind a
       three-unit insertion (R3)
     - 2,620
     - 20,781
     - 0.8 s
     - pass
   * - ``r9_alias``
     - fingerprint aliases compared before the match (R9), aliases whose
       length ends inside a compare chunk
     - 346
     - 11,591
     - 0.4 s
     - pass
   * - ``r1_stale_directory``
     - rows of one pair at gaps of 0 to 8 behind an insertion, the last
       way contested (R1, c, ``stale_read_gap``,
       ``back_to_back_same_key``), the empty key at gaps of 0 to 8 behind
       its own insertion, another insertion of its bucket and its own spill
     - 863
     - 20,770
     - 0.6 s
     - pass
   * - ``r2_bounce_after_done``
     - bounces that reach the top after ``insert_done``, egress 30% ready
       (R2, ``bounce_after_insert_done``)
     - 952
     - 16,239
     - 0.8 s
     - pass
   * - ``r4_stream_barrier``
     - ten streams under changing configurations, one-row streams, a row
       parked at ``in_tlast``, a stream reusing the last key, streams that
       end on an insertion in each slice (R4, a, b, d, M1,
       ``last_row_inserts``, ``parked_at_last``, ``next_stream_same_key``)
     - 1,696
     - 15,813
     - 0.6 s
     - pass
   * - ``core_reset``
     - a stream cut by a core reset, then two clean streams (R5)
     - 1,150
     - 4,496
     - 0.3 s
     - pass
   * - ``ring_reset``
     - a ring reset in the middle of a frame while rows flow, the core
       keeping its configuration (e)
     - 1,200
     - 5,285
     - 0.2 s
     - pass
   * - ``r5_ring_during_core_reset``
     - counter reads through spill storms, one cut by a core reset, and
       STATUS during a held drain (R5, e)
     - 1,440
     - 13,004
     - 0.5 s
     - pass
   * - ``ring_registers``
     - every register written and read, frames for other nodes, broken
       frames, key lengths of 0 to 48 bytes
     - 721
     - 14,949
     - 0.3 s
     - pass

Rows are those that the run offers at the ingress, cycles are the core
cycles simulated, and time is the wall time of each run after the compile.

Figures
-------

Five runs print figures on ``FIGURE`` lines, and ``make bench`` shows them.

============================= ============================== =======
run                           figure                         value
============================= ============================== =======
``spread``                    spread_rows_per_kcycle         999
``collide``                   collide_cycles_per_row         14.9
``r10_clustered_48``          same_group_rows_per_kcycle     1000
``r10_clustered_48``          clustered_rows_per_kcycle      760
``r10_clustered_48``          new_group_rows_per_kcycle      980
============================= ============================== =======

- Spread: 8,000 rows over the working set of 256 keys, with 1% new keys,
  take one row a cycle, as the specification requires when rows spread
  over the slices.
- Collide: six bursts of nine new keys in one bucket are timed from the
  first row's ingress to the spill of the ninth, which finds the bucket
  full. Less the latency of a lone spill (15.0 cycles), a burst costs 14.9
  cycles for each of the eight rows that insert. The bound is 16 cycles a
  row.
- Same group: 1,500 rows of one 48-byte key back to back resolve on the
  last-group register at one row a cycle.
- Clustered: 1,500 rows drawn at random from eight 48-byte keys take 760
  rows per 1,000 cycles. Five of the keys hash to slice 1, and a row whose
  key differs from the last group of its slice needs three arena reads. No
  target is set for this figure.
- New group: 600 rows of one new 48-byte key at the start of a stream,
  the first of which inserts the group, take 980 rows per 1,000 cycles.

The collide run also prints the lone spill latency and the latency of the
first alias spill (20 cycles), which ``make bench`` leaves out. The run
fails if an alias spill takes no longer than a lone one, since that would
show a fingerprint that matched no stored key.

Slice bench
-----------

The slice's own bench (``tb/gbe_slice_tb.sv``, with the port monitor
``tb/gbe_slice_port_monitor.sv``) drives one slice at its partition ports
as the top does: it offers rows only by the dispatch rule, parks and
replays bounced rows in order within a bucket, and pulses ``drain_start``
only when every row has been reported and every insertion has landed. Its
model predicts each row's outcome at its report and every result beat
(kind, key, length and payload); beats are matched in any order, as the
interface allows. It is the slice's design bench under sign-off, with the
engine's bench as its second bench.

Its ten runs, under ``make bench-slice`` (Verilator) at ``d4fa480``, with
the bench's own default seed:

================== ======= ==================================================
run                cycles  what it shows
================== ======= ==================================================
mixed_keys         4,271   keys of every length and the empty key with the
                           result port ready 70% of the time; 1,017 rows, 17
                           bounces
full_bucket        1,625   a bucket filled to its last way, then spills for
                           a full bucket; 28 bounces
drain_walk         4,601   groups spread over all 64 buckets and eight ways,
                           every one given back by the drain's walk
full_arena         2,284   the 512 key units used up, then spills for a full
                           arena
held_results       3,040   five spills fill the result buffer while
                           ``result_ready`` is held low, rows of a bucket of
                           four groups that must still be reported within
                           the interface's bound, then random stalls
aliases            1,878   stored keys of one bucket with the same
                           fingerprint and length, the wrong one compared
                           first, and neither matching; 62 bounces
replays            2,506   bounces and replays in order within a bucket, 362
                           rows replayed in 124 runs
back_to_back       4,643   one group on every cycle through the one-cycle
                           accumulator loop (999 rows per 1,000 cycles), and
                           groups that alternate
reset_in_traffic   2,167   a reset in mid-traffic and during a drain, with a
                           row in the first cycle that the slice opens
workload           9,240   one slice's share of the engine's spread run
                           (below): 2,000 rows at 252 rows per 1,000 cycles
================== ======= ==================================================

All ten passed and took 0.3 s together. The port monitor found no broken
rule. Under sign-off (``design``, ``bench``, ``coverage`` and ``mutants``
with a configuration that leaves out the second bench, as a release does)
the bench alone reaches 99.6% of the slice's lines and 98.4% of its
branches, and catches 26 of 30 mutants and 20 of 20 in control logic (run
record *Mutant scores of the testbench*).

Workload of one slice
~~~~~~~~~~~~~~~~~~~~~

The slice's power is taken from its design bench's run named workload, so
that run offers one slice what it receives in the engine's spread run. We
counted the spread run's case files (``tests/cases``, 8,272 rows over 340
keys, one row a cycle at the ingress) by the slice and bucket that each
key's hash selects:

- rows a cycle: 1,715 to 2,267 rows to each slice, a quarter of the rows
  on average; rows of one slice follow each other in 25% of ingress cycles;
- key mix: key lengths of 8, 12, 16, 20, 24, 32, 40 and 48 bytes in equal
  shares, by rows and by groups;
- hits and insertions: 73 to 91 groups a slice, about 64 of them in the
  stream's first rows and about 21 among the 2,000 or so rows after them,
  so about 1% of those rows insert and the rest hit; at most five ways of a
  bucket and 168 of the 512 key units are taken, so no row spills;
- ``result_ready`` is always high, since the egress is never held.

The workload run inserts 64 working keys of those lengths, then offers
2,000 rows at a random gap of geometric length with a mean of three cycles
(one row in four cycles), each a new key with a probability of 1% and
otherwise one of the working keys, with the result port always ready. It
prints ``FIGURE slice_workload_rows_per_kcycle 252`` and fails if the rows
take longer than their offered cycles and a small slack. The slice's power
from this run is 36.89 mW against 36.49 mW from the engine's spread run,
1.1% more (sign-off's ``power``, run with ``--record --only bench,power`` at
``f2664c1`` on the routed slice of release 1.1).

Not run
-------

These runs are on the RTL only, in a two-state simulator. The
gate-level runs, coverage and mutants are sign-off's and were not run here.
The testbench checks the ports and the counters. The monitor of the order
of resolution within a pair, which several review scenarios call for, is
not written yet, so that order is checked only through its outcome at the
ports and by the tracker's assertions.
