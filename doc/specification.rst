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
2. A new row is parked, not dispatched, when its pair is busy or any entry of
   its pair is parked.
3. A slice decides each row at its decision stage. A hit, on the directory or
   on the last-group register, is final. A row that found no match is sent
   back (bounced) when an insertion into its bucket was not yet landed at any
   time between its directory read and its decision.
4. Once a slice bounces a row of a bucket it bounces every later row of that
   bucket, hit or not, until a row of the bucket that carries
   ``dispatch_replay`` reaches the decision stage. That row is decided
   normally and ends the block.
5. A slice sends ``insert_start`` with the bucket in the cycle of an
   insertion's decision and ``insert_done`` once its directory, key and
   accumulator writes have all landed. The top keeps a busy bit for each of
   the 256 pairs, set by ``insert_start`` and cleared by ``insert_done``.
6. A parked entry is ready when its pair is not busy and no entry of its pair
   is in flight. The oldest ready entry in ingress order is replayed first,
   ahead of new rows, with ``dispatch_replay`` set. A bounce that arrives
   after its pair's ``insert_done`` is ready at once.
7. The replay buffer makes one access a cycle: a new row's write or a
   replay's read, which takes the cycle from new rows.
8. From the beat after ``in_tlast`` new beats wait in the hash partition.
   When no entry is parked or in flight the top pulses ``drain_start`` to all
   slices. Each emits one result for each group it holds, then writes zero to
   all 64 directory words and clears its valid bits and fill pointer, and
   pulses ``drain_done``. When all four have done so and the merge is empty,
   the top takes the configuration from the ring node and pulses ``cfg_load``.

The fingerprint compare uses the valid bits read with the directory word. The
valid bits in flip-flops serve allocation only. Because the drain writes zero
to every directory word, no entry of an earlier stream can match.

Rule 4 keeps the rows of a pair in ingress order: all rows of the pair that
were already dispatched behind the bounced one are bounced too, rule 2 parks
the later ones, and rule 6 replays them one at a time, oldest first, only once
nothing of the pair is in flight.
