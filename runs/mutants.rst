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

Slice partition ports
=====================

The slice still missed its bar by two after the changes above. We answered
its survivors with checks at the slice's own ports, since the slice is a
hardened partition with an interface of its own (*Chives-GBE interface*,
Slice partition ports).

Before
------

``signoff run signoff/gbe_slice.toml --only bench,mutants,coverage -j 4`` at
``c25cd88``:

::

   OPEN  mutants      1 of 2 items passed, 264 s
           fail all: 80 % (at least 85), 24 of 30 caught
           note: survivor 12 (all): rtl/slice/gbe_slice_decide.sv:419:
             u_decide.insert_start_bucket[0] stuck at 0 in 'if (decide) begin'
           note: survivor 24 (all): rtl/slice/gbe_slice_decide.sv:401:
             u_decide.head_valid[7] stuck at 1 in 'head_ways + 4'(head_valid[w])'

The survivors were 8, 12, 21, 24, 26 and 29.

Changes
-------

- The rules at the slice's ports were written down: order of reports,
  ``insert_start`` and ``insert_done`` pairing, fields that hold between
  reports, the result port's hold rule, drain and reset behaviour, and the
  top's side of dispatch and ``drain_start``. The interface also gained one
  bound that it had left open. A row that cannot spill (its bucket holds at
  most four groups, at most 500 key units used) is reported within 40 cycles
  of the later of its dispatch and the report of the row ahead, whatever
  ``result_ready`` does.
- A port monitor checks all of these. We first bound it to every slice in
  the engine's bench, but sign-off's design check refuses that bench
  (``fail bench/inside: 1 places where the bench reaches inside the design:
  tb/gbe_slice_port_bind.sv:1 bind gbe_slice``). The bind therefore stays in
  ``make bench`` and the simulator's latency runs only, and sign-off runs the
  monitor in a new bench of the slice alone (``tb/gbe_slice_tb.sv``), listed
  as an extra bench in the slice's configuration.
- The slice bench drives one slice by the top's protocol, without bounces,
  and predicts every result beat, spills in dispatch order and groups in
  the drain's walk order. It has one run with five phases: mixed keys with
  aliases and the empty key at 70% ``result_ready``, a bucket that takes
  its last way and then spills, a held result port with five spills in
  front of a bucket of four groups, a full arena, and a reset in
  mid-traffic with a row in the first cycle that the slice opens. It takes
  about 6,300 cycles.
- The engine's cases gained directed streams for the survivors' corners:
  a held egress with one slice's result buffer full in front of a bucket of
  four groups, and a bucket's last way (``collide``), rows of the empty key
  behind its own insertion, another insertion of its bucket and its own
  spill (``r1_stale_directory``), aliases whose length ends inside a
  compare chunk (``r9_alias``), and streams that end on an insertion in
  each slice (``r4_stream_barrier``).

Checks seen failing
-------------------

Each check was seen to fail once on a scratch copy of the RTL with a hand
mutation, not committed. The engine runs had the monitor bound to every
slice. The first failure of each is listed.

============================== ============================================ ============================ =================================================
check                          hand mutation                                run                          first failure
============================== ============================================ ============================ =================================================
quiet outputs in reset         ``dispatch_ready`` reset to 1                ``core_reset``               an output is active during the reset
closed until ``drain_done``    ``open`` also in the clear after reset       ``spread``                   dispatch_ready high before drain_done
closed during a drain          ``open`` also in the settle and scan states  ``spread``                   dispatch_ready high before drain_done
row within two cycles of ready tracker ignores ``dispatch_ready``           ``spill_storm_backpressure`` row offered 3 cycles after dispatch_ready fell
no row during a drain          hash partition stays open after ``in_tlast`` ``r9_alias``                 row offered during a drain
report order                   ``resolve_entry`` bit 0 flipped on replays   ``collide``                  report of entry 0, the oldest row is entry 1
report with a row outstanding  ``resolve_valid`` sticks high                ``spread``                   report of entry 0, the oldest row is entry 3
no report during a drain       ``resolve_valid`` also at the drain's clear  ``spread``                   report during a drain
``insert_start`` with a done   ``insert_start`` also on a bounce            ``r1_stale_directory``       insert_start with a bounce
``insert_start`` with a report ``insert_start`` while the row waits         ``spread``                   insert_start without a report
``insert_start`` bucket        bucket taken from the wait stage             ``spread``                   insert_start_bucket 56, the row's bucket is 45
``insert_done`` two cycles on  ``insert_done`` one cycle early              ``spread``                   insert_done without an insert_start 2 cycles before
``insert_done`` never missing  ``insert_done`` dropped for odd buckets      ``spread``                   no insert_done 2 cycles after insert_start
one insertion a bucket         stale check dropped at the decision          ``collide``                  insert_start for bucket 54 before its previous insert_done
eight ways                     bucket never full                            ``collide``                  bucket 54 holds 9 groups
512 units                      arena full only past 520 units               ``spill_storm_backpressure`` 513 key units used
report fields held             ``insert_start_bucket`` bit 0 cleared        ``spread``                   resolve_entry, resolve_bounce or insert_start_bucket
                               between reports (survivor 12)                                             changed without a report
``insert_done_bucket`` held    loaded every cycle from the first stage      ``spread``                   insert_done_bucket changed without insert_done
result held until taken        port register reloaded while waiting         ``spill_storm_backpressure`` result withdrawn or changed before it was taken
result fields held while idle  port register loaded every idle cycle        ``spill_storm_backpressure`` result fields changed while result_valid is low
kind never 3                   arena spills of kind 3                       ``spill_storm_backpressure`` result of kind 3
length at most 48              spill lengths ORed with 49                   ``spill_storm_backpressure`` result length 49
groups only in a drain         spills sent as kind 0                        ``spill_storm_backpressure`` group result outside a drain
one group each                 the drain skips group 0                      ``r1_stale_directory``       drain sent 53 groups, the slice held 54
``drain_start`` when idle      the top drains without waiting for the rows  ``r4_stream_barrier``        drain_start with 5 rows not reported or an
                                                                                                         insertion not landed, in an earlier cycle
one ``drain_start``            ``drain_start`` pulses again while draining  ``spread``                   drain_start while the slice is closed
``drain_done`` only when due   ``drain_done`` sticks high                   ``spread``                   drain_done without drain_start or reset
clear after reset              directory clear of 32 words                  ``spread``                   drain_done 34 cycles after the reset
row that cannot spill          way 7 counted as taken in the may-spill      ``collide``, slice bench     entry 2 of bucket 3 (4 groups, 20 units) not
                               estimate (survivor 24)                                                    reported after 40 cycles
============================== ============================================ ============================ =================================================

The slice bench was also run on survivors 12 and 24 by hand, where the
monitor failed as above. Its own checks were each seen failing too:

- a SUM one too high on forwarded rows: ``result kind 0 length 32 payload
  ...3585, expected ...3584``
- entry 7 bounced without cause: ``entry 7 bounced, no insertion of its
  bucket was unlanded``
- an extra beat in the drain's last state: ``result of kind 0 with none
  expected``
- the groups of bucket 63 left out of the drain: ``2 results missing at
  drain_done``

Without a mutation the monitor reads, on the slice bench in Verilator,
``607 rows that cannot spill, longest wait for a report 9 cycles,
drain_start 8 cycles after insert_done at the least``. In the engine runs
the longest such wait is 14 cycles (``r9_alias``), and ``drain_start``
comes at the least 3 cycles after the last ``insert_done``.

Remaining survivors
-------------------

Four survivors remain. No stimulus that keeps to the slice's port rules
reaches any of them:

- 8 (``pipeline_idle`` waits only for the second insertion stage): the drain
  starts without waiting for the queue, the compare, decision and add stages
  and the first insertion stage. ``drain_start`` may come only after every
  row is reported and every ``insert_done`` has arrived, and the slice
  registers it, so the drain's walk begins at least three cycles after the
  last report. By then the add stage has written the accumulator register,
  and the compare stage's leftover reads of later alias candidates no longer
  reach anything, because the drain takes the arena ports.
- 21 (way 7's length bit 0 reads 1 in the wait stage's copy of the
  directory word): the copy is written back only by an insertion, which
  takes the lowest free way. Way 7 is then either free, so its field is
  written with its valid bit clear and never compared, or it is the way
  being written, whose field is replaced. A bucket with way 7 taken is
  full and is never written back. The slice bench and ``collide`` take a
  bucket from seven ways to eight and spill on it without a difference.
- 26 (the hit no longer ignores the row's own directory match when it
  follows the row ahead): that match exists only for the empty key, whose
  compare needs no arena read. It differs from the row ahead's outcome only
  when the row ahead was bounced or spilled. A spill means that the key was
  not in the bucket at the row ahead's read, so a match in the later read
  comes from an insertion between them, which bounces the row ahead. A
  bounce blocks the bucket, so this row is bounced too, unless it carries
  ``dispatch_replay``, which the top gives only when no row of its bucket is
  in flight, so it has no row ahead of the same key. The empty key back to
  back, behind its own insertion, behind another insertion of its bucket
  and behind its own spill, shows no difference.
- 29 (key byte 15 of each compare chunk compared past the key's length):
  the hash partition forces key bytes past the length to zero, and an
  insertion writes whole units of that key into the arena, so both sides
  of a compare are zero there. Only keys of equal length are compared.
  Aliases whose length ends inside a chunk (``r9_alias``) show no
  difference.

After
-----

``signoff run signoff/gbe_slice.toml --only design,bench,mutants,coverage -j 4``
at ``1dabc79``:

::

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        15 of 15 items passed, 112 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  mutants      2 of 2 items passed, 266 s
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
   SIGNOFF PARTIAL gbe_slice (not signed off): 4 passed; ...

The top (``signoff/chives_gbe.toml -D partitions=rtl``) and the hash
partition were run again with ``--only design,bench,mutants -j 4`` on the
same sources, since their benches gained the new streams:

============ ========= ============= ============= ======
level        draw      before        after         bar
============ ========= ============= ============= ======
chives_gbe   all       26 of 30      26 of 30      26
chives_gbe   control   17 of 20      17 of 20      14
gbe_slice    all       24 of 30      26 of 30      26
gbe_slice    control   20 of 20      20 of 20      14
gbe_hash     all       28 of 30      28 of 30      26
gbe_hash     control   19 of 20      19 of 20      14
============ ========= ============= ============= ======

Every level passes its bars, and the design, bench and coverage checks
pass. The slice's pending row is removed, since nothing fails under it. The
top keeps the survivors 2, 8, 17 and 22 and the control survivors 92, 97
and 101, and the hash partition keeps 9, 10 and 92, all as described
above. The slice's coverage stays at 99.6% of lines and 98.8% of branches.

Open and not run
----------------

- At a release sign-off counts only the design's own bench, and the note
  reads ``all: 80.0% by the design's own bench alone, which is what binds at
  a release``. The slice bench's two catches then drop out and the slice
  stands at 24 of 30. Making the slice bench the slice's own bench would
  also move its power figure to that bench, so we have left it as an extra
  bench for now.
- The engine's bench under sign-off cannot see survivors 12 and 24. It
  exercises their corners, but a held egress delays a row of a bucket of
  four groups by about 500 cycles without any effect at the engine's ports
  in these runs, and ``insert_start_bucket`` is read only with
  ``insert_start``.
- ``insert_start_bucket`` changes with every report, not only with
  ``insert_start``. A user of the slice could expect it to hold while
  ``insert_start`` is low, which the RTL does not do, so the interface
  states the rule that it meets instead.
- Gate-level runs were not made for this record. The hand mutations were
  run on the engine's bench with the monitor bound, in Verilator, and the
  slice bench also runs in the four-state simulator.

After the hash partition's new CRC structure
---------------------------------------------

The draw takes each mutant from an expression's own text, so the hash
partition's CRC sums by byte lane (run record *Hash partition
utilization*) changed the mutants drawn there. The whole sign-off of the
top on the layout of record reads:

::

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

The new survivor is mutant 6, which inverts a constant bit in one term of
lane 2's partial sum, so one fingerprint bit of every key is inverted alike.
Fingerprints are compared only with each other inside a slice, and no port
carries one, so every group, spill and beat at the engine's ports is the
same. The hash partition's own draw keeps a survivor of the same kind. The
other survivors (2, 9, 17 and 22) are those of the earlier draw, 9 being the
slice's zero-length-key survivor under its new number. Survivor 17 writes
the directory during the slice's reset, and the drain's clear after reset
(``state <= CLEAR``) erases it. The top's mutant score stands open in
``signoff/pending`` with this reason. The hash partition scores 28 of 30
and the slice 26 of 30 on their own whole sign-off runs.

ECO revision
------------

The ECO revision's two configurations draw their mutants from the patched
copies (the slice with the saturating SUM, the top with both changes). We
ran ``signoff run CONFIG --only design,bench,mutants,coverage -j 3`` on
each at ``9efb84f``, before the whole runs.

The ECO slice's configuration had no extra bench, so only the engine's
bench ran against it, and it caught 25 of 30. The slice's own bench was
then added as an extra bench, as in the base's configuration, and it
failed at once on the ECO slice with no mutant on:

::

   error run: with no mutant on, run test=slice_ports of gbe_slice_tb does not
     pass ...: ERROR cycle 1296: result kind 0 length 0 payload
     000001000000000f7fffffffffffffff, expected kind 0 length 0 payload
     000000000000000f85f0b0e72e40fb7c

Its random 64-bit values overflow SUM, and its prediction wrapped. The
change's patches now include the bench's prediction (``eco/saturating_sum``,
the slice bench patch): SUM clamps at each row in dispatch order and the
flag in bit 104 is sticky, as in the reference model of the revision. With
it, at ``068abcb``:

============== ========= ============= ======
level          draw      caught        bar
============== ========= ============= ======
gbe_slice_eco  all       27 of 30      26
gbe_slice_eco  control   20 of 20      14
chives_gbe-eco all       25 of 30      26
chives_gbe-eco control   17 of 20      14
============== ========= ============= ======

The ECO slice keeps 8, 22 and 29, the base slice's survivors 8, 21 and 26
under the draw's new numbers. By the engine's bench alone, as at a
release, it reads 25 of 30 (83.3%). The ECO top keeps the base top's
survivors 2, 6, 9, 17 and 22, with the same causes as above, and its
control survivors 92, 97 and 101; its score stands in ``signoff/pending``
as the base top's does.

Top survivors against the bench's budget
-----------------------------------------

We read the top's survivors again in the release sign-off run's mutant
files (``mutants.csv`` and the run logs beside it). The check runs each
mutant in the flattened, mutated engine, built by Verilator, so a check
bound inside a slice has no slice to bind to there, and the bench may not
reach inside the engine.

- 2 holds bit 26 of ``rows + 1`` at 0, which shows once 67,108,864 rows
  have been taken. The ``collide`` run of survivor 2 simulated 37 us in
  2.8 s, about 22,000 cycles a second, so one row a cycle would take about
  50 minutes, against the 40 seconds that all twelve runs may take
  together.
- 6 inverts one bit of lane 2's partial sum for every key alike. Its
  equivalence proof did not end within the check's time on the flattened
  engine, so it stays a survivor rather than being replaced.
- 9, 17 and 22 change no output, as described above: a replayed empty key
  takes the hit that its replay would take, a directory write during slice
  1's reset is erased by the clear after reset, and the configuration copy
  is loaded one ring cycle early with the same reset value.

No test was added for them, and the score stays 25 of 30 in both
revisions.

The slice bench as the slice's own bench
----------------------------------------

At a release sign-off counts only the design's own bench, and the slice
bench is now the slice's design bench, with the engine's bench as its extra
bench. By the old slice bench alone (one run, ``slice_ports``) the slice
would have stood at 24 of 30 or less, since the engine's bench had caught
most of its draw. We rewrote the slice bench from the interface as ten runs
named for what they do (run record *Testbench runs*, Slice bench). It acts
as the top, with bounces, parked rows and replay runs, and predicts every
result beat.

We judged the slice bench alone with a scratch configuration, the slice's
configuration without its ``[[extra_bench]]``, on the slice's existing draw
(no seed, no kept modules):

::

   signoff run build/slice_alone.toml --only design,bench,coverage,mutants --out build/so_tb -j 8 -v
   signoff run build/slice_alone.toml --only gatesim --out build/so_gs -j 8 -v

Each such run took about 8.5 minutes, of which the mutants took 435 to
529 s.

Before and after
~~~~~~~~~~~~~~~~

================================= ================== =====================
draw                              both benches       slice bench alone
================================= ================== =====================
all, caught                       26 of 30           26 of 30
control, caught                   20 of 20           20 of 20
lines covered                     99.6%              99.6%
branches covered                  98.8%              98.4%
================================= ================== =====================

The first run of the new bench caught 25 of 30. Mutant 24 (way 7 counted as
taken in the may-spill estimate) survived, because ``held_results`` sent
nine spills into the held result port and the rows of the bucket of four
groups then waited behind spills, where the monitor's bound does not apply.
With five spills first, those rows head the queue and the monitor reports
``entry 17 of bucket 13 (4 groups, 16 units) not reported after 40
cycles``. The final run reads:

::

   PASS  design       14 of 14 items passed
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 8 (all): rtl/slice/gbe_slice.sv:443: ...
           note: survivor 21 (all): rtl/slice/gbe_slice_decide.sv:154: ...
           note: survivor 26 (all): rtl/slice/gbe_slice_decide.sv:277: ...
           note: survivor 29 (all): rtl/slice/gbe_slice_compare.sv:304: ...
   figures: ... rtl_simulation_s=0.275 lines_percent=99.625 branches_percent=98.361
            mutants_percent=86.667 control_mutants_percent=100

The gate simulation passed every run on the synthesized and the final
netlist, from three random starts and from all ones (``PASS gatesim 20 of
20 items passed, 393 s``), on the final bench. The survivors are the four
described above under Remaining survivors (8, 21, 26 and 29). Every mutant
that the two benches caught together, the slice bench now catches alone.

The ECO slice
~~~~~~~~~~~~~

The ECO slice's design bench is the same bench with the saturating SUM's
patch (``eco/saturating_sum``). We judged it alone in the same way, on a
copy of the sources with the change's patches applied at ``0e26555``:
27 of 30 and 20 of 20, with survivors 8, 22 and 29, the base's 8, 21 and 26
under the draw's new numbers. The release sign-off of 1.2 read the same at
the release bars for both.

New checks seen failing
~~~~~~~~~~~~~~~~~~~~~~~

Each check of the new bench was seen to fail once. Most failed on sign-off's
own mutants of the RTL, run by hand one at a time (``+signoff_mutant=N``
on the mutants' build). The rest failed on a scratch copy of the bench with
one line changed, not committed. The first error line of each is listed.

============================== ============================================ ==================== =================================================
check                          bad input                                    run                  first failure
============================== ============================================ ==================== =================================================
result of a key not expected   mutant 0, drain length bit 0 inverted        ``mixed_keys``       result kind 0 length 4 payload ... of a key with
                                                                                                 no such result expected
result payload                 mutant 0                                     ``drain_walk``       result kind 0 length 1 payload ...2de3, expected
                                                                                                 kind 0 length 1 payload ...f4f9
``insert_start`` without a new mutant 3, ``e2_len[0]`` stuck at 0           ``mixed_keys``       entry 14 (key 23, bucket 1): insert_start 1, the
group                                                                                            row does not start a group
``insert_start`` missing       mutant 15, ``arena_full`` stuck at 1         ``mixed_keys``       entry 0 (key 4, bucket 1): insert_start 0, the row
                                                                                                 starts a group
report of a row not in flight  mutant 94, ``issued_head`` inverted          ``mixed_keys``       report of entry 0, which is not in flight
bounce without cause           mutant 95, ``out_stale`` always set          ``mixed_keys``       entry 0 of bucket 1 bounced, no insertion of its
                                                                                                 bucket was unlanded
done behind a bounce           bench records no ``dispatch_replay``         ``replays``          entry 1 of bucket 53 done behind a bounce of its
                               for its replays                                                   bucket
results missing at the end     mutant 14, result buffer ``count`` bit 1     ``full_arena``       2 results missing at drain_done
                               stuck at 0
one group at one row a cycle   mutant 101, ``e1_move`` stuck at 0           ``back_to_back``     one group back to back took 1499 rows in 2987
                                                                                                 cycles
workload taken as offered      mutant 25, way select inverted at insertion  ``workload``         2000 rows offered over 7919 cycles took 7986
first row after a reset        bench offers one cycle after the first       ``reset_in_traffic`` first row after the reset in cycle 203,
                               open cycle                                                        dispatch_ready rose in cycle 201
clear before the first row     bench expects a clear of 100 cycles          ``reset_in_traffic`` drain_done 66 cycles after the reset
watchdog                       mutant 28, accumulator ``idle`` stuck at 0   ``mixed_keys``       watchdog: run too long
============================== ============================================ ==================== =================================================

The bench's own check of ``dispatch_ready`` against the clear failed on
the same copy two lines later (``dispatch_ready rose 67 cycles after the
reset``). The monitor's rules were each seen failing as listed under Slice
partition ports above. The runs reach the conditions of all of them: full
buckets and all 512 key units (``full_arena``), held and stalled result ports, drains at the
earliest cycle the rule allows, resets in traffic, in a drain and during
the clear, and rows that cannot spill (the monitor counts 40 to 2,706 of
them a run, the longest waiting 11 cycles). Across the 52 drawn mutants the
monitor gave the first failure for ``dispatch_ready`` before
``drain_done``, report order, held report fields, ``insert_done`` two
cycles on, the bound on a row that cannot spill and a result of kind 3.

Open
~~~~

- The interface lets the top offer a row in the second cycle after one with
  ``dispatch_ready`` high, and the slice loses rows when it does (run
  record *Testbench runs*, Slice bench). The bench offers rows one cycle
  after the flag, as the top does. The interface or the slice must change
  before the bench can use the second cycle.
- The four survivors stay, for the reasons given above. No stimulus that
  keeps to the port rules was found to reach them.
- The bench's ``drain_walk`` draws its one-unit keys at random, so that
  some draws repeat and not all 512 ways are filled; the release's run does
  not check that they are.

Release 1.3: the draw of the patched slice
------------------------------------------

With the dispatch credit the slice's RTL is the patched copy's, so sign-off
draws its mutants from that RTL. In the release sign-off of 1.3 (run record
*Release sign-off of 1.3*) the slice bench alone caught 26 of 30 and 20 of
20 at the release bars, the ECO slice's 27 of 30 and 20 of 20. Three
mutants fall on the new credit: 12 (``left_before`` inverted, caught by
``mixed_keys``), 96 (the ready condition inverted, caught by
``full_bucket``) and 23, which survived:

::

   note: survivor 23 (all): .../rtl/slice/gbe_slice_queue.sv:217: rst inverted as the condition of
         'if (rst) begin', in the logic of u_queue.left_before

It holds ``left_before`` at 0 outside reset, so a row that took the older
of two open grants also closes the younger one. That is the hand mutant of
run record *Testbench runs* (Dispatch credit), which passes the ten runs and
fails the three second-cycle runs. The other survivors are three of release
1.2's under the draw's new numbers (8, 22 and 28 for its 8, 21 and 26).
Release 1.2's survivor 29 (``gbe_slice_compare.sv:304``) is not in this
draw. The ECO slice keeps 8, 23 and 24, its 24 being the one on the credit.

The better test for it is already in the bench: the second-cycle runs.
``eco/dispatch_credit/design_bench.patch``, made after the release sign-off,
adds ``held_results +second_cycle`` and ``aliases +second_cycle`` to the
slice's sign-off runs, which now number twelve. On the same draw, with a
scratch configuration of the slice without its extra bench (``signoff run
build/slice_alone.toml --only design,bench,coverage,mutants -j 4``, in the
working build), the slice bench alone then catches 27 of 30 and 20 of 20;
``aliases +second_cycle`` catches mutant 23, and the survivors are 8, 22
and 28. Lines and branches stay at 99.6% and 98.4%, and the twelve runs
take 0.30 s of RTL simulation. Not run with the twelve runs: gate
simulation, the ECO slice's draw, and a whole sign-off; the next ``make
signoff`` judges them.

``make signoff`` from a clean checkout at ``8075bcb`` (run record *Status
snapshot after a short core reset*, Sign-off from a clean checkout) ran
them with the twelve runs at the release bars: the slice caught 27 of 30
and 20 of 20 (survivors 8, 22 and 28), its gate simulation passed 24 of
24, and the ECO slice caught 28 of 30 and 20 of 20 (survivors 8 and 23,
its 23 being the directory-word bit that is the slice's 22), its gate
simulation also 24 of 24. The slice's
22 (``u_decide.e1_dir[224]`` stuck at 1) and 28 (``u_decide.e2_follow_pred``
stuck at 0) were not analysed, and no test was added for them.
