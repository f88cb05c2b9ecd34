Chives-GBE interface
====================

Chives-GBE computes SUM and COUNT grouped by a variable-length key over a
stream of rows. This note gives everything that can be seen at the engine's
ports and registers, so that a testbench can be written from it alone. Bit
numbering is little-endian throughout: byte ``j`` of a 512-bit beat is
``tdata[8j+7:8j]`` and 4-byte word ``w`` is ``tdata[32w+31:32w]``.

Ports of ``chives_gbe``
-----------------------

=================== ===== ========= ===============================================
port                dir   width     use
=================== ===== ========= ===============================================
``clk``             in    1         core clock, 1.067 GHz
``rst_n``           in    1         core reset, asynchronous, low active
``ring_clk``        in    1         register ring clock, 200 MHz, asynchronous
``ring_rst_n``      in    1         ring reset, asynchronous, low active
``in_tdata``        in    512       ingress row, one row a beat
``in_tvalid``       in    1         ingress valid
``in_tready``       out   1         ingress ready
``in_tlast``        in    1         last row of a stream
``out_tdata``       out   512       egress beat
``out_tuser``       out   10        egress beat kind, key length and slice
``out_tvalid``      out   1         egress valid
``out_tready``      in    1         egress ready
``out_tlast``       out   1         last beat of a stream's drain
``ring_in_data``    in    16        ring word from the previous node
``ring_in_first``   in    1         first word of a frame
``ring_in_valid``   in    1         ring word valid
``ring_in_ready``   out   1         this node takes the word
``ring_out_data``   out   16        ring word to the next node
``ring_out_first``  out   1         first word of a frame
``ring_out_valid``  out   1         ring word valid
``ring_out_ready``  in    1         the next node takes the word
``scan_en``         in    1         scan shift enable
``scan_in``         in    24        scan chain inputs
``scan_out``        out   24        scan chain outputs
=================== ===== ========= ===============================================

All ingress and egress ports are on ``clk``. The ring ports are on
``ring_clk``. Both streams follow AXI4-Stream: a beat moves in a cycle where
valid and ready are both high, and a valid beat holds its data until it moves.
The ring follows the same rule with its own valid and ready.

Rows and keys
-------------

Every ingress beat is one row. The key is assembled from up to twelve 4-byte
words of the beat and the value is one 8-byte lane, both chosen by the
configuration registers.

- Key word ``i`` (0 to 11) is beat word ``KEY_MAP[i]``. Key byte ``k`` is
  byte ``k mod 4`` of key word ``k div 4``.
- The key length ``L`` in bytes is ``KEY_LEN.FIXED`` in fixed mode, or beat
  byte ``KEY_LEN.INDEX`` in byte mode. Any length above 48 is taken as 48.
  A length of 0 is a valid, empty key.
- Key bytes ``L`` to 47 are forced to zero. Two rows belong to one group when
  their lengths are equal and their first ``L`` key bytes are equal.
- The value is the signed 64-bit integer in bytes ``8*LANE`` to
  ``8*LANE+7``, least significant byte first.

The masked key forms the 384-bit message ``M``, with key byte ``k`` in bits
``8k+7:8k``. Two CRCs of ``M`` place the row:

============== ============ ========================================
CRC            polynomial   use
============== ============ ========================================
CRC-32C        0x1EDC6F41   bits 1:0 select the slice, bits 7:2 the bucket
CRC-16-CCITT   0x1021       the 16-bit fingerprint
============== ============ ========================================

Both are computed without reflection, from an initial value of zero and
without a final XOR, shifting in ``M[383]`` first and ``M[0]`` last. Both are
therefore linear in ``M``, which the hash partition uses to split them into
partial sums.

Groups and results
------------------

Each slice holds at most 512 groups: 64 buckets of 8 ways, and 8 KB of key
storage in units of 16 bytes. A new key takes ``max(1, ceil(L/16))`` units.
A row resolves in exactly one of the ways below.

- Hit: an existing group of the same key. SUM adds the value with 64-bit
  two's complement wrap-around, and COUNT adds one (40 bits, wrapping).
- Insert: a new group, taking the lowest free way of the bucket and the
  next units of key storage. Its SUM is the value and its COUNT is 1.
- Spill for a full bucket: no way of the bucket holds the key and all eight
  are taken. The row leaves on the egress unchanged.
- Spill for a full arena: the bucket has a free way but the key storage
  has fewer free units than the key needs.

The accumulator word of a group is 128 bits:

=========== ========================================================
bits        field
=========== ========================================================
63:0        SUM, signed
103:64      COUNT
104         saturation flag, always 0 in this revision
127:105     spare, always 0
=========== ========================================================

Egress beats
------------

====================== =======================================================
field                  contents
====================== =======================================================
``out_tdata[383:0]``   key bytes 0 to 47, zero from byte ``L`` on
``out_tdata[511:384]`` payload: the accumulator word of a group, or the row's
                       value in bits 63:0 (bits 127:64 zero) for a spill
``out_tuser[1:0]``     kind: 0 group, 1 spill for a full bucket, 2 spill for a
                       full arena (3 is not used)
``out_tuser[7:2]``     key length ``L``
``out_tuser[9:8]``     slice that held the group or spilled the row
``out_tlast``          last beat of the stream's drain
====================== =======================================================

Spills leave while the stream runs. After the stream's last row every slice
drains, giving one group beat for each group it holds. Exactly one beat of a
stream has ``out_tlast`` set, and it follows every other beat of that stream.
It is always a group beat, because the first row of every stream finds its
slice empty and starts a group.

The order of beats within a stream is free, apart from the beat with
``out_tlast``. A testbench must accept any order.

Streams
-------

A stream is the rows from the first beat accepted after the engine opens
to the beat with ``in_tlast``. After that beat ``in_tready`` stays low until
the engine has resolved every row of the stream, drained every slice, cleared
every directory and taken the configuration for the next stream. Rows of two
streams therefore never meet in one group.

With the egress ready, the next stream opens about 620 cycles after the
stream's last row is taken, plus four cycles for each group of the slice that
holds the most. Most of this is the drain, which walks all 512 group slots of
each slice and then clears its 64 directory words.

The next stream can open while up to two beats of the previous stream, its
beat with ``out_tlast`` among them, still wait in the egress register. They
leave before any beat of the next stream.

Every row of a stream, the first included, is keyed and hashed with the
configuration taken before that stream opened. Configuration registers
written while a stream's rows are taken apply from the next stream on. A
write that lands after a stream's last row is taken and before the next
stream opens applies to the next stream or to the one after. Each stream
takes all the configuration registers as they stood at one ``ring_clk``
edge.

Ordering and contention
-----------------------

Rows of one stream may be resolved in any order across buckets. Within one
bucket of one slice, rows are resolved in ingress order: a row that must
wait for an insertion is sent back and replayed, and every later row of that
bucket is sent back behind it. The sums are therefore the same for every
timing of the input, and any future saturating arithmetic sees the rows of a
group in ingress order.

Where new keys of one bucket compete for its last free way, the older row
in ingress order wins, by the rule above. The key storage is shared by all
buckets of a slice, so which new key takes its last units is free when the
keys lie in different buckets. A checker accepts a result when every row is
counted exactly once, in a group or a spill, no key has two groups, and every
spill is justified at the end of the stream: a bucket-full spill by eight
groups in its bucket, none of them its key, and an arena-full spill by no
group of its key and fewer free units in its slice than the key needs.

Timing at the ports
-------------------

- Without contention a row's sum reaches its group's accumulator register
  at most 16 cycles after its ingress beat, counting the edge that takes the
  beat as the first (14 at 32 key bytes compared per cycle, 15 at 16).
- A fingerprint alias is contention. It arises when two stored keys of one
  bucket share the row's fingerprint and length and either the wrong one is
  compared first or neither matches. It adds two cycles at 32 key bytes
  compared per cycle and three at 16.
- When the hash spreads rows over the slices, at any key length, the engine
  is to take one row a cycle (the bar of 995 rows a kilocycle). It does so
  for keys of at most 16 bytes: 999 to 1,000 rows a kilocycle over 1,024
  key sets, each 256 random keys with 9,000 hits, of 16-byte keys and of
  lengths drawn uniformly from 8 to 16 bytes (runs ``spread_16`` and
  ``spread_8_16`` of the engine's testbench). With longer keys the rate
  depends on the key set, and each of the five mixes of longer keys that
  the testbench runs falls under 995 at some or all key sets, a listed
  miss, the same in both revisions. Over the same 1,024 key sets (each
  lower figure the least seen, not a bound), keys of 48 bytes give 908 to
  991 (``spread_48``) and keys of 32 bytes 935 to 994
  (``spread_32``), all 1,024 under 995; lengths drawn uniformly from 8
  to 48 bytes give 965 to 999 (``spread_8_48``, 635 key sets under 995),
  from 8 to 32 bytes 958 to 1,000 (``spread_8_32``, 40 under), and from
  the eight lengths of the testbench's spread run (8 to 48 bytes) 988 to
  1,000 (``spread_mix8``, 59 under). New keys that collide in one bucket
  take at most 16 cycles a row.
- With 64 rows in flight or parked, ``in_tready`` falls until room returns. A
  held egress holds back only the rows that may spill, so it stops the
  ingress once they fill the engine.

Register ring
-------------

The ring is a daisy chain of 16-bit words with one node in each engine. A
frame is two words: a header, marked by ``first``, and a data word.

========= ============================================================
bits      header field
========= ============================================================
15:12     hop count: the number of nodes still to pass
11        write (1) or read (0)
10        served: set by the node that carried out the access
9:8       zero
7:0       register address
========= ============================================================

A node that receives an unserved header with a hop count of zero carries out
the access and forwards the frame with the served bit set. A write takes the
data word into the register. A read replaces the data word with the
register's value. A node that receives an unserved header with a nonzero hop
count forwards it with the count less one. A served frame is forwarded
unchanged. A data word that does not follow a header, and a header that is
not followed by a data word, are dropped, so a frame cut by a reset is lost
as a whole. Each node adds exactly two ``ring_clk`` cycles to a frame while
``ring_out_ready`` is high.

======= ================ ====== ========= =====================================
address name             access reset     contents
======= ================ ====== ========= =====================================
0x00    ``ID``           read   0x6B01    engine identification
0x01    ``KEY_LEN``      r/w    0x3830    5:0 ``FIXED``, 7 ``MODE`` (1 reads
                                          the length byte), 13:8 ``INDEX``
0x02    ``VALUE``        r/w    0x0006    2:0 ``LANE``
0x03    ``KEY_MAP0``     r/w    0x3210    ``KEY_MAP[i]`` in bits 4i+3:4i
0x04    ``KEY_MAP1``     r/w    0x7654    ``KEY_MAP[4+i]`` in bits 4i+3:4i
0x05    ``KEY_MAP2``     r/w    0xBA98    ``KEY_MAP[8+i]`` in bits 4i+3:4i
0x08    ``STATUS``       read   0x0000    0 stream open, 1 draining
0x09    ``ROWS_LO``      read   0x0000    rows taken into the top, bits 15:0
0x0A    ``ROWS_HI``      read   0x0000    rows taken into the top, bits 31:16
0x0B    ``GROUPS``       read   0x0000    group beats sent
0x0C    ``SPILL_BUCKET`` read   0x0000    spill beats for a full bucket
0x0D    ``SPILL_ARENA``  read   0x0000    reserved for the count of spills
                                          for a full arena; reads 0
0x0E    ``STREAMS``      read   0x0000    streams completed
======= ================ ====== ========= =====================================

``STATUS`` bit 0 is set from the opening of a stream until its last row has
reached the top, and bit 1 from then until the beat with ``out_tlast`` enters
the egress register, where it can still wait for ``out_tready``. ``ROWS``
counts rows that have passed the hash partition into the top. Rows taken from
the ingress and still in the hash partition, up to seven, are not yet
counted. ``GROUPS``, ``SPILL_BUCKET`` and ``STREAMS`` count beats that have
left the egress (a stream when its beat with ``out_tlast`` leaves).

Other addresses read 0, and writes to them or to read-only registers are
ignored. Register bits not listed read 0. The counters wrap and are cleared by
a core reset. The read-only registers are a snapshot of the core, copied
continuously across the clock crossing, so a read returns values at most 50
core cycles old at the rated clocks. After a ring reset a read returns 0
until the next snapshot arrives. During and after a core reset a read returns
the last snapshot until the counters' next snapshot, which shows them
cleared. All values of a read come from one core cycle, after a core reset of
any length too, but two reads may see two snapshots. Ring reads and writes
are served while ``clk`` is stopped, reads returning the last snapshot.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each enters a
two-flop synchronizer on its data input, without an asynchronous clear.
Each can be asserted alone.

- Core reset: every row in flight or parked is dropped, ``in_tready`` and
  ``out_tvalid`` are low, and each slice clears its directory (64 cycles)
  after the reset ends. The engine then takes the configuration and opens a
  new stream. The ring node keeps its registers. The status snapshot's
  handshake only pauses on the core side, so ring reads go on returning the
  last snapshot, as given under Register ring. A configuration handshake
  open at the reset is abandoned, and the next one starts once the ring
  side has dropped its acknowledge.
- Ring reset: the configuration registers return to their reset values,
  ``ring_in_ready`` and ``ring_out_valid`` are low, and a frame in progress is
  lost. Both sides of the status snapshot's handshake are reset, the core side
  by a copy of the ring reset synchronized to ``clk``. The core keeps the
  configuration it took for the current stream.

No port accepts a transfer while the logic behind it is in reset. A reset
takes effect inside the engine after its synchronizer, at most five ``clk`` cycles
after ``rst_n`` falls and at most four ``ring_clk`` cycles after ``ring_rst_n``
falls. From then ``in_tready`` is low until the engine opens, and
``ring_in_ready`` is low until the node can take a word. ``out_tvalid`` and
``ring_out_valid`` fall at the same point. An access offered in the first
cycle after either opens is taken.

Each reset pin must stay low for at least that time, five cycles of its own
clock for ``rst_n`` and four for ``ring_rst_n``. A shorter pulse may be missed
whole, or act only after the pin has risen, so that transfers taken after the
release are lost.

Scan
----

With ``scan_en`` high both clocks run at 100 MHz and every flip-flop shifts.
Chains never mix clock domains, and each chain inverts its data because the
kit's scan flop has only an inverted output.

============= =========================================
chains        domain
============= =========================================
0 to 15       slices 0 to 3, four chains each
16 to 19      hash partition
20 to 22      core logic of the top
23            ring node, on ``ring_clk``
============= =========================================

Slice partition ports
---------------------

Each group slice (``gbe_slice``) is hardened on its own, so its ports are an
interface of their own. They are listed under Partitions and their ports in
*Chives-GBE specification*, and the rules at them are given here. One port
monitor (``tb/gbe_slice_port_monitor.sv``) checks every rule, the rules that
bind the top included. It stands in the slice's own testbench, which drives
a slice alone under sign-off, and it is bound to all four slices in the
engine's runs of ``make bench`` and the simulator's latency runs. Cycles are
``clk`` cycles, and a signal is taken at the rising edge.

Dispatch
~~~~~~~~

- The top drives one ``dispatch_valid`` and takes one ``drain_done`` for
  each slice, and shares the rest of the dispatch bus between all four. The
  slice's own number is added by the top's merge.
- A slice takes every row offered and cannot refuse one. The top offers a
  row only in the two cycles after a cycle with ``dispatch_ready`` high, and
  the slice lowers ``dispatch_ready`` early enough to absorb those rows.

Reports
~~~~~~~

- A slice reports its rows in the order of dispatch. Each ``resolve_valid``
  carries the entry of the oldest row that has not been reported.
- ``insert_start`` comes only with a report of a row done (``resolve_bounce``
  low) and carries that row's bucket. ``insert_done`` follows exactly two
  cycles later with the same bucket, and at no other time.
- No ``insert_start`` names a bucket whose previous insertion has not yet
  reported ``insert_done``.
- Between two clears a bucket takes at most eight insertions, and all
  insertions together take at most 512 key units, a key of ``L`` bytes
  taking ``max(1, ceil(L/16))``.
- ``resolve_entry``, ``resolve_bounce`` and ``insert_start_bucket`` are
  loaded together for every report and hold their values until the next
  ``resolve_valid``. ``insert_start_bucket`` therefore also changes with a
  hit, a spill or a bounce, and it means something only with
  ``insert_start``. ``insert_done_bucket`` changes only with
  ``insert_done``.

Result port
~~~~~~~~~~~

- A valid result holds until ``result_ready`` takes it, as on the egress.
- ``result_key``, ``result_len``, ``result_kind`` and ``result_payload``
  change only in a cycle with ``result_valid`` high, so they keep the last
  result while ``result_valid`` is low.
- ``result_kind`` is never 3, and ``result_len`` is at most 48.
- Group results (kind 0) leave only between ``drain_start`` and
  ``drain_done``.

Drain and reset
~~~~~~~~~~~~~~~

- The top pulses ``drain_start`` for one cycle, and only when every row
  dispatched to the slice has been reported and every insertion has
  reported ``insert_done``, both in an earlier cycle.
- From the third cycle after ``drain_start`` until ``drain_done``,
  ``dispatch_ready`` is low. No report and no row crosses the ports in that
  time.
- Before ``drain_done`` the slice sends exactly one group result for each
  insertion since the last ``drain_done`` or reset. ``drain_done`` is a
  one-cycle pulse after each ``drain_start``.
- ``rst_sync`` is registered at the port. From the third cycle of
  ``rst_sync`` high until it falls, ``dispatch_ready``, ``resolve_valid``,
  ``insert_start``, ``insert_done``, ``result_valid`` and ``drain_done`` are
  low.
- After ``rst_sync`` falls the slice clears its 64 directory words and then
  pulses ``drain_done``, no sooner than 64 cycles later. ``dispatch_ready``
  stays low until then.

Waiting for the result port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The result buffer holds five results, four behind the port register. A row
that may spill enters the compare stage only when an entry is free for it
and for every row ahead of it that may spill, so while the egress holds
``result_ready`` low such rows wait. At most three undecided rows are ahead
of a row entering the compare stage, and each takes at most one way and
three units. A row can therefore spill only when its bucket already holds
five groups or more, or more than 500 of the 512 key units are used.

Every other row is independent of ``result_ready``. It is reported within
40 cycles of the later of its dispatch and the report of the row ahead of
it. The bound covers:

=============================================================== ========
step                                                            cycles
=============================================================== ========
dispatch to report of a 48-byte key with one candidate way      8
seven more candidate ways, three arena reads each               21
arena and directory ports held by the insertion ahead of it     3
accumulator port held by a write-back                           1
total                                                           33
=============================================================== ========

A row counts as unable to spill when, at the later of the two points above,
its bucket holds at most four groups and at most 500 key units are used,
counted from ``insert_start`` and the reported rows' lengths.
