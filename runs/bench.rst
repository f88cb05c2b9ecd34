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
     - every register written and read, each configuration write changing
       its own register alone (added after this run, see Configuration
       writes), frames for other nodes, broken frames, key lengths of 0 to
       48 bytes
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

- Spread: 8,000 rows over this run's working set of 256 keys, with 1% new
  keys, take one row a cycle within the bar of 995. Other key sets of the
  same eight lengths fall under it at times (section Rows spread over the
  slices).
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

The slice's own bench (``tb/gbe_slice_tb.sv``) is the slice's design bench
under sign-off. It drives one slice at its partition ports as the top does:
rows go out only in the cycle after one with ``dispatch_ready`` high, rows
of a busy bucket or of a bucket with parked rows are parked, bounced rows
are parked in arrival order and replayed in runs whose first row carries
``dispatch_replay``, and ``drain_start`` goes out only once every row is
reported and every insertion has landed. The model decides each row when
the slice reports it done, since reports come in the slice's order of
decisions, and checks ``insert_start`` against that decision. Every result
beat (kind, key, length and payload) must match a predicted beat, in any
order, and none may be missing at ``drain_done``. The port monitor runs in
every run.

In release 1.2 we ran the ten runs with ``make bench-slice`` (the compile on
eight threads, then each run alone at the 937 ps clock). Release 1.3's bench
and figures follow under Dispatch credit.

==================== ========================================================== ======= ====== ======
run                  covers                                                     rows    cycles time
==================== ========================================================== ======= ====== ======
``mixed_keys``       keys of every length class in twelve buckets, aliases, one 1,017   4,271  0.04 s
                     set of bytes at two lengths, the empty key, random gaps,
                     result port 70% ready, two streams
``full_bucket``      way 7 taken in eight buckets, then bucket spills, new ways 332     1,625  0.02 s
                     hit, new keys of one bucket back to back
``drain_walk``       all 64 buckets by 8 ways with one-unit keys drawn at       1,112   4,601  0.05 s
                     random, hits and bucket spills, the drain's walk
``full_arena``       key storage to 510 units with 48-byte keys, arena spills   243     2,284  0.03 s
                     of 3 and 2 units, the last units taken by a 16-byte and an
                     empty key, random stalls of 20 to 150 cycles
``held_results``     result port held while five spills fill the result buffer, 350     3,040  0.03 s
                     rows of a bucket of four groups reported meanwhile, more
                     spills behind the held port, then random stalls
``aliases``          two stored keys of one fingerprint and length with the     318     1,878  0.02 s
                     wrong one compared first, keys that match neither, keys of
                     one set of bytes at two lengths, zero-byte keys of 0 to 9
                     bytes in bucket 0
``replays``          bursts of nine new keys in one bucket, rows of one key at  750     2,506  0.03 s
                     gaps of 0 to 8 behind its own and another insertion, 362
                     replays in 124 runs
``back_to_back``     1,500 rows of one group every cycle, two groups            2,706   4,643  0.04 s
                     alternating in one accumulator bank and across two banks,
                     values near the top of the range, the earliest drain_start
``reset_in_traffic`` reset with rows in flight and parked and the result port   262     2,167  0.03 s
                     held, reset in a drain, reset during the clear after a
                     reset, each followed by a row in the first open cycle
``workload``         one slice's share of the engine's spread run               2,068   9,240  0.07 s
==================== ========================================================== ======= ====== ======

Rows count every dispatch, replays included. The ten runs take 36,255
cycles and 0.28 s of simulation under sign-off.

Two runs judge a rate. In ``back_to_back`` the 1,500 rows of one group must
cross at one a cycle within 1% (990 rows a kilocycle), and they take 999.
In ``workload`` the rows must be taken within 20 cycles of the cycles in
which they are offered.

The interface lets the top offer a row in either of the two cycles after a
cycle with ``dispatch_ready`` high. In release 1.2 the bench offered in the
first cycle alone, as the tracker does, because the slice lost rows in the
second: ``make slice-second-cycle-runs`` (then named
``bench-slice-second-cycle``) failed in its three runs at ``5c91521``, with
``report of entry 56, the oldest row is entry 48`` in ``mixed_keys`` and
``held_results`` and ``report of entry 9, the oldest row is entry 29`` in
``aliases``. ``drain_walk`` also drew its table keys at 1 to 16 bytes, so a
short key could repeat in a bucket, and it did not count groups before the
drain. Release 1.3 closes both with the dispatch credit below.

Dispatch credit
~~~~~~~~~~~~~~~

Release 1.3 fixes the slice's credit as a late change (run record *Dispatch
credit*). The bench change is ``eco/dispatch_credit/testbench_slice.patch``,
which ``make eco-dispatch_credit`` applies to the copy after the RTL patch,
so the slice's design bench under sign-off is the patched one:

- Each row goes in the first or the second cycle after a grant. A grant
  carries at most one row and at most one row crosses a cycle, so a row for
  the second cycle waits for a grant whose first cycle carried none.
- A row changes from the cycle of the row before with a chance of 1/8, so
  rows come in stretches of either cycle about a queue deep. An even draw
  for every row was tried first. Two grants stay open behind a row on the
  port only within a stretch of second-cycle rows, and over seeds 1 to 30
  of the eight drawing runs the release 1.2 RTL failed at 91 seeds with
  stretches against 77 with the even draw.
- ``+second_cycle`` sends every row in the second cycle, with the draws of
  release 1.2.
- ``back_to_back`` and ``workload`` keep first-cycle offers and draw
  nothing, so their rows and figures are those of release 1.2. A
  second-cycle row behind a first-cycle one leaves a cycle empty, so
  ``back_to_back`` would measure the bench, and ``workload`` stands for the
  tracker's traffic and gives the slice's power.
- The first row after a reset goes in the first open cycle, which
  ``reset_in_traffic`` checks.
- The port monitor gives each row the oldest grant still open and faults a
  row that finds none (``row offered on a dispatch_ready cycle that an
  earlier row took``). It had checked only that a row came within two
  cycles of the flag, which a grant used twice also meets.
- ``drain_walk`` fills its table with keys of 4 to 16 bytes, each drawn
  again until it is new, and the zero-byte keys of 4, 5 and 6 bytes in
  bucket 0. The bench counts ``insert_start`` by bucket with each row's key
  units and checks 512 groups in 512 units, every bucket full, once the
  table is filled and again before the drain. The release 1.2 draw made 511
  groups.

Each new check was seen to fail on a scratch bench: with the release 1.2
key draw ``drain_walk`` stops at ``table filled: 510 groups in 510 key units
with 2 buckets not full, the table takes 512 in 512``, and with a driver
that does not mark a grant used in its first cycle every run but
``back_to_back`` and ``workload`` stops at the monitor's new fault.

The patched bench, built as ``make bench-slice`` builds it, ran on the
release 1.2 RTL (``rtl/`` of the checkout) and, as ``make
eco-bench-slice-dispatch_credit`` and ``make bench-slice-second-cycle``, on
the patched RTL at ``aec9f8c``:

==================== ================================================== ======== ======= ============
run                  release 1.2 RTL, first error                       patched  cycles  second-cycle
                                                                        RTL              rows (first
                                                                                         RTL)
==================== ================================================== ======== ======= ============
``mixed_keys``       fail, cycle 1322: entry 16 (key 30, bucket 4):     pass     4,218   527 of 1,011
                     insert_start 1, the row does not start a group
``full_bucket``      pass                                               pass     1,648   170 of 331
``drain_walk``       pass                                               pass     4,639   536 of 1,112
``full_arena``       pass                                               pass     2,369   113 of 242
``held_results``     fail, cycle 712: report of entry 51, the oldest    pass     3,188   215 of 350
                     row is entry 43
``aliases``          fail, cycle 534: report of entry 19, the oldest    pass     1,891   137 of 319
                     row is entry 32
``replays``          pass                                               pass     2,499   353 of 741
``back_to_back``     pass                                               pass     4,643   none
``reset_in_traffic`` pass                                               pass     2,106   145 of 255
``workload``         pass                                               pass     9,240   none
==================== ================================================== ======== ======= ============

The last column was counted on a first form of the RTL patch, which took
the port into the sum, and was not counted again. Seven runs of the random
draw pass on the release 1.2 RTL: the fault needs a second-cycle row while
the queue is nearly full, and these runs keep the queue short, because their
keys are short or their result port is seldom held. That each of them fails
on the release 1.2 RTL is therefore not shown. ``back_to_back`` keeps 999
rows a kilocycle and ``workload`` 252.

The three second-cycle runs fail on the release 1.2 RTL as before and pass
on the patched RTL (``make bench-slice-second-cycle`` at ``aec9f8c``)::

   mixed_keys                   BENCH PASS
   held_results                 BENCH PASS
   aliases                      BENCH PASS

The ECO revision's copy, with the saturating SUM's bench patch applied after
this one, passes the ten runs and the three second-cycle runs on its RTL.

Without its one new term the patched sum is the release 1.2 sum, so the
release 1.2 RTL is the mutant of that term, and it fails ``mixed_keys``,
``held_results`` and ``aliases`` at the default draw. A scratch copy whose
``grant_left`` leaves out ``left_before`` (``ready_older && !in_valid``), so
that a row which took the older grant also closes the younger one, passes
all ten runs at the default draw and fails all three second-cycle runs on
the port monitor's order check. Sign-off's bench runs the ten
runs at the default draw alone, so it would not catch that regression, and
only the own check ``bench-slice-second-cycle`` in ``make signoff`` does.
The release sign-off of 1.3 then drew the same regression as its mutant 23,
which survived the ten runs. A later patch,
``eco/dispatch_credit/design_bench.patch``, adds ``held_results
+second_cycle`` and ``aliases +second_cycle`` to the sign-off runs, which
catch it (run record *Mutant scores of the testbench*, Release 1.3). On the first
form of the patch, a copy without its held grant passed the ten runs and
failed two of the second-cycle runs.

The ten runs took 0.02 to 0.11 s each in the simulator. With loops unrolled
in full, the bench's main block compiled as one function of some 440,000
lines in 1,334 s on eight threads. ``make bench-slice`` now unrolls four
passes at most, which compiles in under a minute, and the release 1.2 bench
built that way gives the recorded cycles of all ten runs on the release 1.2
RTL.

Slice workload
--------------

The slice's power figure comes from the ``workload`` run. It offers one
slice what a slice receives in the engine's ``spread`` run, which we read
from the key records of ``tests/cases/spread`` (slice, bucket, length):

======================== ============================== ==============================
figure                   engine's spread                slice workload
======================== ============================== ==============================
rows                     8,272, of which 8,000 in the   2,068, of which 2,000 in the
                         window                         window
rows reaching one slice  1,715 to 2,267 (25.0% on       every row
                         average, 27.4% at most)
offer                    a row a cycle into the engine  a row in a cycle with chance
                         (999 a kilocycle measured)     1/4, gaps drawn geometrically
rows of one slice in     24.7% of rows                  25% by the draw
consecutive cycles
working keys             256, inserted first            64, inserted first
new keys in the window   1% of rows                     1% of rows
groups a slice           73 to 91                       87
insertions               4.1% of rows                   4.2% of rows
key lengths              8, 12, 16, 20, 24, 32, 40 and  the same lengths, each equally
                         48 bytes, each 11.7% to 13.5%  likely
                         of rows
key units a slice        143 to 168                     about 160
spills                   none                           none
result port              egress always ready            result_ready always high
======================== ============================== ==============================

The run prints ``FIGURE slice_workload_rows_per_kcycle 252``: 2,000 rows
offered over 7,919 cycles were taken in 7,920. The engine's window of 8,000
rows at 999 a kilocycle gives each slice about 250 a kilocycle.

The slice's power from this run is 36.89 mW against 36.49 mW from the
engine's spread run, 1.1% more (sign-off's ``power`` with ``--record --only
bench,power`` at ``f2664c1`` on the routed slice of release 1.1, and the same
in the release sign-off of 1.2); the ECO slice's is 36.94 mW against 36.53
mW.

Status snapshot after short core resets
---------------------------------------

The status snapshot's handshake (*Chives-GBE specification*, Clocks, modes
and resets) must copy only a holding register that has been still for at
least two ``ring_clk`` cycles, after a core reset of any length. Two benches
check it, both run by ``make check-status-reset`` on seeds 1 to 5, with a
monitor (``tb/gbe_status_monitor.sv``) bound to ``u_status`` that follows
both synchronizers edge by edge: every load of ``copy`` must take a
``hold`` not loaded since the request toggle that the copy answers, at
least two ring periods old. In the engine it also checks that every
capture of the configuration takes a ``copy`` not loaded since the
acknowledge that the core saw.

- The engine's run ``status_reset`` (``tb/chives_gbe_tb.sv``): one stream of
  64 keys of 8 bytes with a row offered every cycle, and 300 core resets of
  5 to 15 ``clk`` cycles from a random point between clock edges, 40 to 500
  cycles apart, ``ring_rst_n`` high, the ring clock's phase drawn from the
  seed. The engine is specified for resets of five cycles or more; with
  1-cycle resets the tracker's own assertion stops the run (a report for
  an entry not in flight), which is listed under Not run.
- The unit bench ``tb/gbe_top_status_tb.sv``: ``gbe_top_reset`` and
  ``gbe_top_status`` alone, ``row_taken`` high every cycle, 1,000 core
  resets of 1 to 15 cycles (uniform) from between clock edges, 20 to 200
  cycles apart. At every ring cycle the ring outputs must equal the
  counters of one core cycle, located by ``ROWS``.

Results, Verilator, seeds 1 to 5:

============================== ====================== =====================
figure                         before the change      after the change
                               (900bdea)              (547e716)
============================== ====================== =====================
engine: verdict                FAIL on every seed     PASS on every seed
engine: status copies checked  stopped at 20 breaches 5,213 to 5,519
engine: least copy age         2 ps                   10,006 ps
engine: captures checked       -                      267 to 278 (least age
                                                      1,880 ps)
unit: verdict                  FAIL on every seed     PASS on every seed
unit: copies checked           9,046 to 9,872         7,152 to 7,335
unit: least copy age           0 to 11 ps             10,001 ps
unit: breaches                 3,095 to 4,035 a seed  0
============================== ====================== =====================

Before the change, resets of every length from 1 to 15 cycles were
followed by a breach in the unit bench (75 to 255 of about 330 resets of
each length over the five seeds, fewest for the longest resets). The
runs before the change were made in scratch copies of 900bdea with the new
bench files added; the unit bench's instance there lost its
``ring_reset_core`` connection by hand. The configuration check was seen to
fail once on a bad input, a scratch copy whose ``capture`` ignored the
acknowledge ("configuration captured ... with no acknowledge through the
synchronizer"). The unit bench's port check passes on 900bdea too, since a
copy in a simulation without delays always takes a whole ``hold``; only the
monitor's timing rule shows the fault.

Rows spread over the slices
---------------------------

The generated spread runs set byte mode with the length byte at 56
(``KEY_LEN`` = 0x3880), the other registers at their reset values, and
send one stream: 256 distinct random keys, each once, so that each makes a
group; 100 idle cycles; then 9,000 rows, each a hit on one of the 256 keys
drawn uniformly at random, with a random value, ``in_tvalid`` high in
every cycle and the egress always ready. Rows taken from the ingress over
the 8,000 hits after the first 500 give ``RUN_rows_per_kcycle``; the run
fails below 995, the specification's bar for spread rows, and checks
every group at the drain. The runs differ in their keys' lengths alone:

=============== ============================================================
run             key lengths
=============== ============================================================
``spread_48``   every key 48 bytes
``spread_32``   every key 32 bytes
``spread_8_48`` each key's length drawn uniformly from 8 to 48 bytes
``spread_mix8`` each drawn from the eight lengths of the ``spread`` run
                (8, 12, 16, 20, 24, 32, 40 and 48 bytes)
``spread_8_32`` each drawn uniformly from 8 to 32 bytes
``spread_16``   every key 16 bytes
``spread_8_16`` each drawn uniformly from 8 to 16 bytes
=============== ============================================================

Each seed draws a new key set and new hits. ``make check-spread-keys``
runs each run of ``SPREAD_RUNS`` on seeds 1 to 1,024
(``SPREAD_KEY_SETS``), and ``scripts/spread_rates.py`` reads the logs. It
gives each run's least rate with its seed, the median, the most and the
key sets under 995, and it fails when a key set falls under 995 or when a
log lacks its verdict or figures or holds any other error. Each run also
gives ``spread_busiest_slice_reads_per_krow``: the arena reads that the
window's hits ask of the busiest slice per thousand rows, one read a
16-byte unit of key. ``make eco-spread-full-rate`` runs the two runs of
keys up to 16 bytes and ``make eco-spread-long-keys`` the other five, each
in the copy with the dispatch credit (the base revision) and in the ECO
revision's copy, on eight jobs. We ran both on the testbench, make files
and script of commit 0bfdebd; they took 3.5 and 8.1 minutes on 15 cores.
Both revisions gave the same rate and load at every seed of every run:

=============== ======= ======= ====== ===== ========= ====================
run             key     least   median most  under 995 busiest slice at the
                sets                                   least, reads a
                                                       kilorow
=============== ======= ======= ====== ===== ========= ====================
``spread_48``   1,024   908     980    991   1,024     1,077 (seed 233)
``spread_32``   1,024   935     984    994   1,024     689 (seed 700)
``spread_8_48`` 1,024   965     994    999   635       797 (seed 930)
``spread_8_32`` 1,024   958     998    1,000 40        671 (seed 943)
``spread_mix8`` 1,024   988     997    1,000 59        673 (seed 451)
``spread_16``   1,024   999     1,000  1,000 0         268 (seed 353)
``spread_8_16`` 1,024   999     1,000  1,000 0         277 (seed 237)
=============== ======= ======= ====== ===== ========= ====================

Only keys of at most 16 bytes, which take one arena read a hit, meet 995
at every key set. Every mix with longer keys falls under it at some key
sets, and the least falls as key sets are added: in the same logs, seeds
1 to 32 of ``spread_48`` give 959 to 990 and of ``spread_8_48`` 984 to 997
(18 under 995), and seeds 1 to 256 give 908 and 967 at the least. The figures of 1,024 key
sets are therefore the least seen, not a bound. At ``COMPARE_BYTES`` = 16 a
hit of a key of 17 to 32 bytes holds its slice's arena port for two reads
and one of 33 to 48 bytes for three. The key set and its hits fall
unevenly over the four slices; a run of rows to the busiest slice fills
its 8-row input queue, whose credit also counts the grants still open
(*Chives-GBE specification*, Input queue credit), and each row that the
top parks meanwhile takes an ingress cycle to replay (the same document,
Hazards and replay). Where the busiest slice's reads pass 1,000 a
kilorow, as at seed 233 of ``spread_48``, that slice alone holds the
engine under one row a cycle. The sign-off bench's ``spread`` run, one
key set of the eight lengths with 1% new keys among its hits, gives 997.

The check was seen to fail on bad input, in a scratch folder of three
``spread_16`` logs that pass as they are: with one log's rate figure
removed, with an other error added to one log, with one log missing, and
with the bar set at 1,001, it printed the fault and ``SPREAD FAIL`` and
ended with status 1 each time. Run without the script in the copies (it
was not yet in their file list), the check ended with ``CHECK FAIL``.

Configuration writes
--------------------

A configuration write must change its own register alone.
``ring_registers`` sets the five configuration registers to all ones,
writes one of them to zero and reads back all six registers of the
configuration block (ID included), for each of the five in turn, and then
does the same with the others at zero and the one written to all ones.
Every read is checked for its exact value (*Chives-GBE interface*,
Register ring). A write whose bits also reach another register, such as
a write to KEY_MAP0 that reaches bit 16 of the key map (bit 0 of KEY_MAP1,
which the reset value leaves clear), fails at the next read of that
register: written zeros show against the ones of the first pass, written
ones against the zeros of the second.

``make bench THREADS=4`` at ``0ac1424`` passed all thirteen runs;
``ring_registers`` took 19,635 core cycles with the same 721 rows. The
check was seen to fail on bad input: in a scratch copy of the sources at
``0ac1424`` with line 106 of ``rtl/top/gbe_top_ring_node.sv``
changed to ``key_map[16:0] <= ring_in_data;``, the run failed with
``register 0x04 reads 0xfffe, expected 0xffff`` at cycle 6,463, its first
read of KEY_MAP1 after a write of zero to KEY_MAP0.

Sign-off with the configuration writes
--------------------------------------

The new check is part of ``ring_registers``, which sign-off's bench runs
at both tops and at the hash partition, so the stages that read the bench
were due again. ``make signoff`` ran as one command in a fresh clone at
``0ac1424`` with its build folder empty, from 03:54 to 05:29 UTC on 15
cores, and ended with status 0 (its output kept in the machine's cache,
not committed). The clone stood beside the locked limits, so ``lock``
compared and passed at every level.

================ ================================= ======= ====== ===========
level            verdict                           setup   hold   mutants
================ ================================= ======= ====== ===========
``gbe_slice``    SIGNOFF PASS, release bars, 31    +43.7   +7.5   27/30 20/20
``gbe_hash``     SIGNOFF PASS, release bars, 29    +4.3    +11.2  28/30 19/20
``gbe_slice``    SIGNOFF PASS, release bars, 31    +44.4   +7.5   28/30 20/20
(ECO)
``chives_gbe``   SIGNOFF OPEN, 30 passed           +15.4   +7.3   25/30 17/20
``chives_gbe``   SIGNOFF OPEN, 31 passed           +15.4   +7.2   25/30 17/20
(ECO)
================ ================================= ======= ====== ===========

The figures of the table equal those of the run at ``1a4a412`` (run
record *Spread rows over many key sets*), and so do the survivors: slice
8, 22 and 28; hash partition 7, 25 and 92 (control); ECO slice 8 and 23;
both tops 2, 6, 9, 17 and 22, with control survivors 92, 97 and 101. The
new reads catch no mutant of this draw that the bench missed before. Power
read 183.87 and 184.09 mW at the two tops and the base top's drop 1.67% on
VDD, as before; the base top's global route ended with 4 tracks of
overflow on 4 edges. DRC ran on 264 of the tops' 1,320 windows.

Excerpt of the base top's report (``build/signoff/chives_gbe.log``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 483 s
   PASS  bench        16 of 16 items passed, 564 s
   PASS  gatesim      24 of 24 items passed, 742 s
   OPEN  mutants      1 of 2 items passed, 2164 s
   PASS  drc          3 of 3 items passed, 2967 s
           note: the deck ran on 264 of the die's 1320 windows; --seed draws others
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN chives_gbe (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, faults

Own checks in the same run: 30 lines "own check passed" and one "own
check open: eco-spread-long-keys (listed in signoff/pending)". Flat timing
read setup +14.1 ps and hold +3.7 ps (ECO revision +14.1 and +3.1 ps). The
six final DEF files equal those of the runs at ``1a4a412`` and ``8075bcb``
byte for byte (base top ``98a0a54a...``, ECO top ``4606a391...``,
SHA-256), so ``runs/top_routed_handshake.png`` and
``runs/eco_top_routed_handshake.png`` show these layouts too.

CI's landing checks (``.ci/run`` with an empty home folder, on a fresh
clone at ``2f62dcc``, the code of ``0ac1424``) passed 12 of 12 in 6 min,
after the sign-off run.

Not run
-------

These runs are on the RTL only, in a two-state simulator. Core resets
shorter than five cycles were run only in the status snapshot's unit
bench; in the engine a 1-cycle reset stops the run on the tracker's own
assertion, which the interface's five-cycle least low time excludes. The
gate-level runs, coverage and mutants are sign-off's and were not run here.
The testbench checks the ports and the counters. The monitor of the order
of resolution within a pair, which several review scenarios call for, is
not written yet, so that order is checked only through its outcome at the
ports and by the tracker's assertions.
