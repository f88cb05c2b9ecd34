Chives-GBE specification
========================

Partitions and their ports
--------------------------

The engine ``chives_gbe`` holds one hash partition ``gbe_hash`` (``u_hash``)
and four group slices ``gbe_slice`` (``u_slice0`` to ``u_slice3``), both
hardened, and its own logic. Every partition port is registered on the
partition's side, so each boundary path runs from a flip-flop on one side to a
flip-flop on the other with wire and buffers between. The record field widths
below follow from ``doc/interface.rst``.

``gbe_hash``

===================== ===== ====== =============================================
port                  dir   width  use
===================== ===== ====== =============================================
``clk``               in    1
``rst_sync``          in    1      synchronous reset, high active
``scan_en``           in    1
``scan_in``           in    4
``scan_out``          out   4
``in_tdata``          in    512    straight from the engine's ports
``in_tvalid``         in    1
``in_tready``         out   1      from a register, skid buffer behind it
``in_tlast``          in    1
``cfg_key_map``       in    48     ``KEY_MAP[i]`` in bits 4i+3:4i
``cfg_len_mode``      in    1
``cfg_len_fixed``     in    6
``cfg_len_index``     in    6
``cfg_value_lane``    in    3
``cfg_load``          in    1      pulse: take ``cfg_*`` and open a stream
``hash_valid``        out   1
``hash_ready``        in    1
``hash_key``          out   384    masked key
``hash_len``          out   6
``hash_value``        out   64
``hash_slice``        out   2
``hash_bucket``       out   6
``hash_fp``           out   16
``hash_last``         out   1      the row carried ``in_tlast``
===================== ===== ====== =============================================

After reset and after each beat with ``in_tlast`` the partition holds
``in_tready`` low, so later beats wait in front of key selection. It opens on
``cfg_load``, which the top gives once the stream barrier has passed and the
configuration for the next stream is on ``cfg_*``. ``cfg_*`` is stable from
the ``cfg_load`` cycle until the next ``cfg_load``.

``gbe_slice``

======================== ===== ====== ==========================================
port                     dir   width  use
======================== ===== ====== ==========================================
``clk``                  in    1
``rst_sync``             in    1
``scan_en``              in    1
``scan_in``              in    4
``scan_out``             out   4
``dispatch_valid``       in    1      a row for this slice
``dispatch_ready``       out   1      room for a row in this cycle
``dispatch_entry``       in    6      replay entry of the row
``dispatch_replay``      in    1      the row is a replay
``dispatch_key``         in    384
``dispatch_len``         in    6
``dispatch_value``       in    64
``dispatch_bucket``      in    6
``dispatch_fp``          in    16
``resolve_valid``        out   1      a row is resolved or sent back
``resolve_entry``        out   6
``resolve_bounce``       out   1      1: send back and park; 0: done
``insert_start``         out   1      an insertion was decided
``insert_start_bucket``  out   6
``insert_done``          out   1      its directory, key and sum writes landed
``insert_done_bucket``   out   6
``result_valid``         out   1
``result_ready``         in    1
``result_key``           out   384
``result_len``           out   6
``result_kind``          out   2      as ``out_tuser[1:0]``
``result_payload``       out   128
``drain_start``          in    1      pulse: drain and clear
``drain_done``           out   1      pulse: drained and cleared, or cleared
                                      after reset
======================== ===== ====== ==========================================

The top drives one ``dispatch_valid`` and takes one ``drain_done`` per slice,
and shares the rest of the dispatch bus between all four. A slice takes every
row offered while its ``dispatch_ready`` is high and may not refuse one; the
slice lowers ``dispatch_ready`` early enough to absorb the rows already on
their way. The slice's own number is added by the top's merge.

After ``rst_sync`` falls a slice clears its 64 directory words, then pulses
``drain_done``. It keeps ``dispatch_ready`` low until then.

Hazards and replay
------------------

The rules below keep at most one insertion in flight for each slice and
bucket pair (a pair), and resolve the rows of a pair in ingress order.

1. Every row is written into a free replay entry as it leaves the hazard
   check, whether it is dispatched or parked. The entry is held until the
   row's slice reports it done. The top takes a new row only while a free
   entry remains.
2. A new row is parked, not dispatched, when its pair is busy, any entry of
   its pair is parked, or its slice's ``dispatch_ready`` is low.
3. A slice decides each row at its decision stage. A hit, on the directory or
   on the last-group register, is final. A row whose key equals that of the
   undecided row just ahead of it takes that row's outcome, so the row behind
   an insertion of its key hits the new group. A row that found no match is sent
   back (bounced) when an insertion into its bucket was not yet landed at any
   time between its directory read and its decision. The cycles of the read
   and of the decision both count, and so does an insertion decided in the
   cycle of the read, because that read does not see its write.
4. Once a slice bounces a row of a bucket it bounces every later row of that
   bucket, hit or not, until a row of the bucket that carries
   ``dispatch_replay`` reaches the decision stage. That row ends the block
   and is then decided normally, so it starts a new block if rule 3 bounces
   it.
5. A slice sends ``insert_start`` with the bucket in the cycle of an
   insertion's decision, in the same cycle as the row's done, and
   ``insert_done`` once its directory, key and accumulator writes have all
   landed (two cycles after the decision). The accumulator write of a new
   group lands in the accumulator register of the one-cycle loop, which is
   written back to the SRAM when another group enters the loop. The top keeps a busy bit for each of the 256 pairs, set by
   ``insert_start`` and cleared by ``insert_done``.
6. A pair's parked entries become ready when the pair is not busy and no
   entry of the pair is in flight. The top then replays them in ingress
   order, one a cycle and ahead of new rows, until none of the pair is
   parked, the pair becomes busy again, or the next entry holds a row that
   was bounced. Only the first row of such a run carries
   ``dispatch_replay``, and a bounced row can only be the first. A bounce
   that arrives after its pair's ``insert_done`` is ready as soon as nothing
   of its pair is in flight. Runs of different pairs may interleave in any
   order.
7. The replay buffer makes one access a cycle: a new row's write or a
   replay's read, which takes the cycle from new rows. A run of k replays
   costs new rows k + 1 cycles.
8. From the beat after ``in_tlast`` new beats wait in the hash partition.
   When no entry is parked or in flight and no pair is busy, the top pulses
   ``drain_start`` to all slices. Each emits one result for each group it
   holds, then writes zero to all 64 directory words, clears its valid bits,
   fill pointer and last-group register, and pulses ``drain_done``. When all
   four have done so and the merge is empty, the top takes the configuration
   from the ring node and pulses ``cfg_load``.

The fingerprint compare uses the valid bits read with the directory word. The
valid bits in flip-flops serve allocation only. Because the drain writes zero
to every directory word, no entry of an earlier stream can match.

Rule 4 keeps the rows of a pair in ingress order: all rows of the pair that
were already dispatched behind the bounced one are bounced too, rule 2 parks
the later ones, and rule 6 replays them in order only once nothing of the pair
is in flight. Rule 6 replays a pair's parked rows back to back, so a group
whose key keeps arriving (one group back to back) returns to one row a cycle
once its insertion has landed. An earlier form of rule 6 replayed one row of a
pair at a time, which held such a stream at about ten cycles a row, because
new rows of the pair kept parking behind the replays. A run stops at a bounced
entry because bounces come from insertions. When new keys collide in one
bucket, each replayed key inserts and bounces the rows behind it, and a run
that carried those rows would hold the next insertion until all of them had
come back. In the testbench's collision run that raised the cost from 14.9 to
16.5 cycles a row, past the bound of 16 given under Timing at the ports in the
interface document.

The top must not depend on the order in which reports of one slice reach it,
apart from three cases: a row's done and the ``insert_start`` of its insertion
arrive together, ``insert_done`` never arrives before the ``insert_start`` of
its own insertion, and the next ``insert_start`` of a pair arrives in a later
cycle than the ``insert_done`` of the pair's previous insertion. The slice
keeps the third because the next insertion reads the directory after the
previous write has landed. A bounce and an ``insert_done`` of one pair can
arrive in either order. A report takes effect in the top's tables in the cycle
after it arrives, and the hazard check, the replay choice and the drain
condition read the tables as registered.

Model check
~~~~~~~~~~~

The rules were checked with two Murphi models before the tracker was written,
and again when rule 6 took its present form (``make model``, about 9 minutes,
outside CI). Both run streams one after another without end, so the stream
barrier and the next stream's first rows are covered.

- The message model puts the top's tag table, busy bits and replay buffer
  against one slice. Dispatches reach the slice in order. Its reports (done,
  bounce, ``insert_start``, ``insert_done``, ``drain_done``) travel in one
  unordered channel, limited only by the three cases stated above. A report
  that the top's state does not expect is an error. Size: 3 entries, 2
  buckets of 1 way, 3 keys (two in one bucket), key storage of 2 units with
  one key of 2 units, and up to 5 rows a stream. It is also run with 2 ways
  a bucket, so that a run of replays can hold an insertion and the bounces
  behind it. No bucket fills at that size.
- The pipeline model steps the top and one slice a clock at a time: hazard
  check and dispatch register, the slice input queue, directory read at
  edge 8, last-group compare at edge 9, decision at edge 13, the whole-word
  directory write from the row's own read at edge 14 with priority over the
  read, the accumulator write and ``insert_done`` at edge 15, and the reports
  registered on both sides. The accumulator port may hold the front end for
  a cycle in any cycle with an accumulator write. When both pairs have a row
  ready, either may be replayed first. Size: one slice, 2 buckets, 2 ways,
  3 keys, 3 replay entries, key storage of 3 units and up to 5 rows a
  stream.

In both models a replay carries ``dispatch_replay`` exactly when nothing of
its pair is in flight, as in the tracker. A run is open from its first row
until its pair has no parked row or becomes busy.

The properties are checked as errors at the point where they would be broken,
and two as properties of the whole state space. Cover statements mark states
that must be reached, and a run in which one is never reached fails.

================= ==========================================================
property          check
================= ==========================================================
ownership         no insertion is decided while one of its pair is unlanded,
                  and no ``insert_start`` reaches a busy pair
data              at each drain every row is counted once, in a group or a
                  spill, no key has two groups, no row is spilled while its
                  key has a group, and an insertion writes a current copy
                  of its bucket
stale entries     no hit on a directory entry or last group of an earlier
                  stream
order             the rows of a pair are decided in ingress order
drain             ``drain_start`` never reaches a slice that holds a row or
                  an unlanded insertion
deadlock          every state has a successor that differs from it
barrier liveness  from every state a state with the next stream open is
                  reachable
back-to-back      (cover) a run replays a row of a pair while the row before
replay            it is in flight (messages), or in the clock after it
                  (pipeline)
run end           (cover) a bounced row waits to head the next run while
                  the run of its pair is open
================= ==========================================================

Both models pass with the rules above. ``make model`` runs them at five rows
a stream, and each was run once at six:

========== ====== =============== ========== ================= ==========
model      ways   rows a stream   states     time, 8 threads   result
========== ====== =============== ========== ================= ==========
messages   1      5               625,760    19 s              no error
messages   1      6               2,431,992  89 s              no error
messages   2      5               845,636    27 s              no error
messages   2      6               3,657,900  138 s             no error
pipeline   2      5               1,086,402  96 s              no error
pipeline   2      6               4,084,360  372 s             no error
========== ====== =============== ========== ================= ==========

The times were taken on a shared machine under load, and the pipeline model
at six rows, outside ``make model``, ran past five minutes there. With runs
of replays the pipeline model reaches fewer states than it did with one
replay at a time (1,101,984 at five rows).

Each rule was then dropped or weakened in turn to see that a property fails
without it.

=============================================== ========= ==================
variant                                         model     failing property
=============================================== ========= ==================
none (the rules above)                          both      none
rule 6: a bounce waits for an ``insert_done``   both      deadlock (review
that follows it                                           finding R2)
rule 4 dropped                                  both      order
rule 2 without its parked clause                both      order
rule 3 checked in the decision cycle only       both      data (review
                                                          finding R1)
rule 3 dropped                                  both      ownership or data
rule 6: a parked row replayed with              both      order
``dispatch_replay`` while a row of its pair is
in flight
rule 6: every row of a run carries              both      order
``dispatch_replay``                             (2 ways)
rule 8: directory words not zeroed              both      stale entries
rule 8: last-group register kept                pipeline  stale entries
rule 8: no wait for the busy bits               messages  drain
rule 8: parked rows not awaited                 messages  data
rule 5: done and ``insert_start`` sent apart    messages  drain
=============================================== ========= ==================

Rule 8 first let ``drain_start`` go out while no entry was parked or in
flight, without the busy bits. The message model found a stream whose last
row inserts a new group: the row's done frees the last entry, and
``drain_start`` reaches the slice before that insertion has landed, so the
drain can miss the group's first row and a late directory write can survive
the clear. The pipeline model passes either way, because with the latencies
above the slice sees ``drain_start`` one cycle after the last accumulator
write. Rule 8 now also waits until no pair is busy, so the drain no longer
depends on those latencies. The pipeline model also shows that the last-group
register must be cleared by the drain like the directory.

When every row of a run carries ``dispatch_replay``, both models find a run
that holds an insertion. A later row of the run that read the bucket before
the write landed is bounced, and the row behind it ends the block with its
own ``dispatch_replay``, hits a group and is decided ahead of the bounced
row. The message model needs 2 ways a bucket to reach this, since with 1 way
no run can hold an insertion. At 2 ways it also found that the top would see
an ``insert_start`` for a busy pair if the next insertion's report could
overtake the previous ``insert_done``, which is why that order is now stated
above.

The models leave out the fingerprint alias (the three keys have different
fingerprints, and the key write lands with the directory write), the egress
and result buses, ``dispatch_ready`` (three entries never fill the input
queue), core reset, and the hash partition's hold after ``in_tlast``. Pairs
of different slices share nothing in the rules, so one slice stands for
four.
