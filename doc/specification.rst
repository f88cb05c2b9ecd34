Chives-GBE specification
========================

Chives-GBE computes SUM and COUNT grouped by a variable-length key over rows
streamed from memory. A key is a string or composite key of up to 48 bytes,
gathered from 4-byte words of the row, and each row carries one signed 64-bit
value. The chip carries four engines, one for each 64-bit LPDDR5X-8533 channel
group. Such a group delivers 68.3 GB/s, and at one 64-byte row a cycle that
sets the core clock at 1.067 GHz (937 ps). The engine is built on ASAP7 and
signed off at SS (0.63 V, 100 C) for setup and at FF for hold.

When the hash spreads rows over its four slices, at any key length, the
engine is to take one row a cycle. It does so for keys of at most 16 bytes.
Each of the five mixes of longer keys that the testbench runs falls under
the bar of 995 rows a kilocycle at some or all of 1,024 key sets, to 908
for keys of 48 bytes and 935 for keys of 32 bytes (each lower figure the
least seen, not a bound): a listed miss, explained under Key compare width. New keys that collide in one bucket take up to 16
cycles a row. Everything that can be seen at the
ports and registers is specified in *Chives-GBE interface*, and this
document does not repeat it.

Levels
------

We harden two partitions and assemble them with the top's own logic. Slices 2
and 3 are the slice master mirrored about the x axis, so all four face the
spine with the same edge.

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 12 12

   * - level
     - module and instances
     - contents
     - cells, estimate
     - cells, synthesized
   * - top
     - ``chives_gbe``
     - reset synchronizers and reset tree, hazard tracker, replay buffer
       (2 SRAMs) and dispatch register, two first-level result merges,
       egress with the second merge level, stream barrier, configuration and
       status crossings, ring node
     - 12,000 own
     - 27,485 own
   * - hash partition
     - ``gbe_hash``, one (``u_hash``)
     - ingress register and skid buffer, two-level key select with length
       mask and value extract, CRC partial sums by byte lane and combine,
       output register
     - 18,000
     - 14,773
   * - group slice
     - ``gbe_slice``, four (``u_slice0`` to ``u_slice3``)
     - input register and 8-row queue, directory read, fingerprint compare,
       last-group register, arena key compare, decision with way and arena
       allocation, insertion writes, one-cycle accumulator loop, drain,
       result buffer (5 SRAMs)
     - 20,000 each
     - 26,930 each
   * - engine
     -
     - 22 SRAMs
     - 110,000
     - 149,718

The synthesized figures are at ``COMPARE_BYTES`` = 16 (run record *First
synthesis*, Sizing). The engine counts the slice four times and stands 36%
over the estimate. Most of the excess is in the slice, which holds 11,213
flops against the 4,500 estimated, and in the top. The slice's input queue
alone holds 3,864 flops (8 rows of 483 bits).

SRAMs
~~~~~

All 22 SRAMs are the kit's single-port macros without a write mask, with every
pin on the left edge on M4. Each sits behind a wrapper (``gbe_ram_64x256``,
``gbe_ram_256x128``), and the simulation models are the project's own.

.. list-table::
   :header-rows: 1
   :widths: 13 18 7 26 36

   * - memory
     - macro (um)
     - count
     - place
     - organization
   * - replay buffer
     - ``fakeram7_64x256`` (33.25 x 46.8)
     - 2
     - top, upright at the spine's west end, pins facing the tracker between
       them
     - 64 entries of 512 bits, one word in each SRAM: key bytes 0 to 31, and
       key bytes 32 to 47 with length, value and fingerprint
   * - directory
     - ``fakeram7_64x256``
     - 4
     - slice, middle of the spine-facing edge
     - 64 buckets of 8 ways x 32 bits: valid (31), fingerprint (30:15),
       arena unit pointer (14:6), key length (5:0)
   * - key arena
     - ``fakeram_256x128`` (16.72 x 84.0)
     - 8
     - slice, upright against the west edge, away from the spine
     - 512 units of 16 bytes, unit u in SRAM u[0] at address u[8:1]
   * - accumulators
     - ``fakeram_256x128``
     - 8
     - slice, upright against the east edge, away from the spine
     - 512 groups of 128 bits, group g = {bucket, way} in SRAM g[3] xor g[0]
       at address {g[8:3], g[2:1]}

Each slice holds one 64x256 and four 256x128 SRAMs, and the top two 64x256.
Because consecutive arena units lie in different SRAMs, any 32 bytes of a
stored key are read in one cycle. The directory has no write mask, so an
insertion writes the whole bucket word from its own read, with priority over
any read of the port.

The kit gives these macros a typical view only, 218 ps from clock to read
data. Sign-off derates them by 10%, and every timing or power figure that
rests on them is an estimate.

Clocks, modes and resets
------------------------

============ ======== ======== ================================================
clock        func     shift    clocks
============ ======== ======== ================================================
``clk``      937 ps   10 ns    everything but the ring side of the engine
``ring_clk`` 5 ns     10 ns    ring node, the ring side of the configuration and
                               status crossings, scan chain 23
============ ======== ======== ================================================

The two clocks are asynchronous to each other. The modes are ``func``, with
``scan_en`` low, and ``shift``, with ``scan_en`` high and both clocks at
100 MHz. Every mode takes 30 ps of setup and 10 ps of hold uncertainty and 5%
early and late derates. Constraints are kept per level and mode, as described
in *Constraints*.

Configuration crosses to the core through a request and acknowledge handshake
and is taken only between streams. Status crosses the other way as a snapshot
that the core loads into a holding register and announces by a toggle through
a two-flop synchronizer. The ring side serves reads from its own copy, so a
read never waits for the core, and ring reads and writes are served while
``clk`` is stopped, reads returning the last snapshot.

Both sides of the status handshake are reset by the ring reset, which
reaches the core side through a two-flop synchronizer of its own
(``gbe_top_reset``). A core reset only pauses the core side: the holding
register is not loaded during it, so both sides keep the same open request
across a core reset of any length, and every read returns values of one core
cycle. During and after a core reset the ring side keeps the last snapshot
until the counters' next snapshot, which shows them cleared. The
configuration handshake is four-phase: a core reset clears its request,
which the ring side follows like any fall of the request, while its
acknowledge synchronizer has no reset, so that the core raises a new request
only once it reads the ring side's acknowledge low.

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each passes a
two-flop synchronizer (``gbe_sync``) and is then distributed through
registers as a synchronous reset, because the kit's scan flops have no
asynchronous reset. A core reset alone drops every row in flight
or parked and clears the directories, and the ring node keeps its
configuration. A ring reset alone returns the configuration registers to their
defaults, and the core keeps the configuration of its current stream. The
timing and port behaviour of both are given under Resets in
*Chives-GBE interface*.

Pipeline and latency
--------------------

The table counts clock edges from the edge that takes the ingress beat (edge
1), for a 48-byte key whose fingerprint matches one stored key, without
contention. Each edge names what is loaded at it. The edges were counted from
the RTL's registers.

====== ========================================================== =========
edge   loaded                                                     level
====== ========================================================== =========
1      ingress register, with the skid buffer behind              hash
2      first key-select level (a candidate for each key word      hash
       from each half of the beat), value lane, length bytes
3      second select level, length mask, value                    hash
4      CRC partial sums, one for each byte lane of the key        hash
5      CRC combine, output register                               hash
6      hazard check, replay buffer write, dispatch register       top
7      slice input register                                       slice
8      directory read                                             slice
9      fingerprint compare of the 8 ways, compare-stage           slice
       register, first arena unit pointer
10     arena read of key bytes 0 to 15, last-group match          slice
11     arena read of bytes 16 to 31                               slice
12     arena read of bytes 32 to 47, wait register                slice
13     last bytes compared, decision-stage register               slice
14     decision reported on ``resolve_*`` and ``insert_start``,   slice
       accumulator SRAM read, add-stage register
15     add with forwarding, accumulator register                  slice
====== ========================================================== =========

The 48-byte key reaches the accumulator register at edge 15, within the
16-cycle bound. Each arena read after the first adds one edge, so a row
writes at edge 13 when it needs at most one read (a new key without a
fingerprint match, a hit on the last-group register, a key of up to 16 bytes)
and at edge 14 with two. At ``COMPARE_BYTES`` = 32 a 48-byte key needs two
reads and writes at edge 14.

The accumulator register is the sum register of the one-cycle loop. The SRAM
is read only when a new group enters the loop, and the register is written
back when the group leaves it. An insertion that enters the decision stage at
edge 13 writes its directory word and first two key units at edge 15 and its
third unit at edge 16, and sends ``insert_done`` at edge 16.

Contention is any wait for something that another row holds: the slice's
queue, its arena port (including an insertion's key writes), its accumulator
port when a read and a write-back meet on one SRAM, the replay buffer, or a
stored key with the row's fingerprint and length (an alias). An alias compared
first adds one edge for each arena read, three for a 48-byte key at 16 bytes
a cycle, as *Chives-GBE interface* states under Timing at the ports.

The pipeline was first planned with the accumulator write at edge 15 at
``COMPARE_BYTES`` = 32 and at edge 16 at 16. The RTL gains one edge because
the add writes the accumulator register directly, where the first plan
counted a separate write. The pipeline model under Model check keeps the
planned edge numbers, and that section compares them with the RTL's.

SRAM reads
~~~~~~~~~~

ASAP7 cells slow by about 1.4 times from TT to SS, so we budget 300 ps for an
SRAM read at SS against the typical view's 218 ps. The pipeline keeps that
budget by giving every read a cycle of its own. Each SRAM is read at one edge,
and its data go only to logic beside it that ends in a register at the next
edge. No read data cross a partition boundary or address another SRAM in the
same cycle. The logic after a read then has 937 - 30 - 300 = 607 ps, less the
setup of the register that takes it.

============= ============== ========================================= ========================
SRAM          read at        logic after the read                      taken by
============= ============== ========================================= ========================
replay buffer the edge       record select                             dispatch register
              before the
              dispatch
              register
directory     edge 8         8 fingerprint and length compares, first  compare-stage register,
                             candidate, its arena unit pointer         arena unit pointer
key arena     edges 10 to 12 32-byte window, byte alignment, 16-byte   compare result
                             compare
accumulators  edge 14        bank select, forwarding mux, 64-bit and   accumulator register
                             40-bit adds
============= ============== ========================================= ========================

The directory path is the slice's worst at placement (run record *Slice
placement*). It reads 239.8 ps from the SRAM, the typical view with its
derate, and meets the clock by 25.6 ps through 15 cells. With a 300 ps read it
would miss by about 35 ps, so this path does not yet keep the budget, and it
is the first to shorten if a slow view of the SRAM is used.

Key compare width
-----------------

The sizing parameter is ``COMPARE_BYTES``, the key bytes compared per cycle.
It was planned at 32, and any value from 16 to 32 is accepted. It was to be
chosen after the first synthesis to bring the engine nearest the estimate of
110,000 cells, provided the sustained-throughput run still takes one row a
cycle.

We chose ``COMPARE_BYTES`` = 16. The first synthesis at 32 gave 29,753 cells
for the slice (run record *First synthesis*, Results). At 16 the slice has
26,930 and the engine 149,718 (the same record, Sizing), though the RTL also
changed elsewhere between the two runs. Even the smallest setting leaves the
engine 36% over the estimate, so 16 is the setting nearest it.

At 16 a 48-byte key needs three arena reads instead of two. That costs one
edge of latency (edge 15, against 14 at 32) and one edge more on an alias.
Rows of one group back to back are not slowed, because they resolve on the
last-group register without an arena read. A hit of a key of at most 16
bytes takes one arena read, one of 17 to 32 bytes two, and one of 33 to 48
bytes three, which hold the slice's arena port. The 8-row input queue
absorbs the load of one read a hit: keys of at most 16 bytes spread over
the slices take 999 to 1,000 rows a kilocycle over 1,024 key sets of 256
keys each (runs ``spread_16`` and ``spread_8_16`` of the engine's
testbench). It does not absorb the load of longer keys at every key set. A
key set and its hits fall unevenly over the four slices, a run of rows to
the busiest slice fills its input queue, and the replays of the rows parked
meanwhile take ingress cycles. Over the same 1,024 key sets (each lower
figure the least seen, not a bound), keys of 48 bytes take 908 to 991 rows a kilocycle and keys of 32 bytes 935
to 994, all 1,024 under the bar of 995; lengths drawn uniformly from 8 to 48
bytes take 965 to 999 (635 key sets under 995), from 8 to 32 bytes 958 to
1,000 (40 under), and from the eight lengths of the testbench's spread run
988 to 1,000 (59 under). This is a listed miss of this release, the same
in both revisions. The testbench's spread run, one key set of those eight
lengths, gives sign-off's figure, and its clustered run the throughput of
rows with 48-byte keys. Run record *Testbench runs* gives their figures.
At ``COMPARE_BYTES`` = 32 a hit of a 48-byte key would take two reads, as
one of a 32-byte key does at 16, and 32-byte keys at 16 fall under 995 at
all 1,024 key sets run; that setting was not simulated.

Sizes and margins
-----------------

Utilization is standard-cell area, with taps, over the area of the rows, which
is the core less the macros and the rows cut around them. Cells are counted
after every flop becomes a scan flop.

Outlines
~~~~~~~~

================ ========================================= ================ ===============================
outline          derived from                              planned (um)     built (um)
================ ========================================= ================ ===============================
slice            6,076 um2 of cells at 52% needs 11,685    129.6 x 108      156.276 x 129.87, 52.0% at
                 um2 of rows, plus 7,174 um2 of SRAMs and                   placement
                 794 um2 of rows cut around them, about
                 19,650 um2 of core at 1.2:1
hash partition   its cells at 50% over the full die        about 20 x 272   21.6 x 315.9, 48.0% at
                 height, 21.6 um wide                                       placement, 51.9% routed
spine            upright replay SRAM (46.8 um) and halos   56.16 high       horizontal arm 70.2 high,
                                                                            vertical arm 34.38 wide
top die          hash strip, two slice columns and three   about 314 x 272  395.874 x 329.94 (1.200:1)
                 channels wide, two slices and the spine   (1.15:1)
                 high
channels         at most 12 um                             12               12.0 and 11.982
================ ========================================= ================ ===============================

The built outlines differ from the planned ones for the reasons below.

- Slice: after the scan swap its cells take 6,076 um2, twice the 2,960 um2
  estimated, so the outline was scaled until the rows held them at 52% (run record *Slice placement*, Outline). The die is
  156.276 x 129.87 um, with the core 1.08 um inside it on every side.
- Hash partition: the strip is bound by the wires that run along it, on M3
  and M5 only. With CRC partial sums by key word and one key map register,
  21.6 um overflowed the global route by 41,288 to 57,928 tracks and the
  strip was built 36.18 um wide. The partial sums are now taken by byte lane
  of the key (bits 8k to 8k+7 of every key word), since bit j of a key word
  comes from bit j of the beat words alone, and each byte lane has its own
  copy of the key map, so the select settings of a lane stay within it. At
  21.6 um the placed design then overflows the router's derated capacity
  by 6,222 tracks with no gcell edge short of real tracks, and detailed
  routing closes (run record *Hash partition utilization*).
- Spine and top die: the cut between the slice columns was planned for about
  1,030 signals but carried 2,155 to 2,333, because the tracker takes inputs
  from all four slices and spread over both halves of a single spine. At
  56.16 um the global route overflowed by 4,206 tracks, and at 78.3 um with a
  placement density of 0.25 by 6 (run record *Top placement*, Spine height),
  which left the die at 1.105:1. Release 1.1 gives the spine a second, vertical
  arm between the slice columns, where the tracker's dispatch and decision
  logic sits, and the die's width follows 1.2:1. About 2,000 nets still cross
  each column edge, and a horizontal arm of 70.2 um carries them with 6 tracks
  of overflow at placement (run record *Top outline of release 1.1*).
- The hash strip keeps the height of two slices and the planned spine,
  315.9 um, and stands centred on the west edge 14.04 um short of the die. The
  open points of *Top floorplan* track it.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the port registers. At SS a
partition needs about 100 ps behind an input (port buffer, a few um of wire,
setup) and about 120 ps in front of an output (clock to output and a buffer).
With 30 ps of uncertainty, 550 ps at a partition port leaves 357 ps inside it,
three times that need, and gives the top 550 ps for its long wires through the
spine. The longest is the dispatch bus to the far slice column, about 250 um.

=============================== ================== ======== ======== ========
boundary                        ports              port     inside   outside
                                                   delay
=============================== ================== ======== ======== ========
engine, west edge               ``in_*``           610 ps   297 ps   chip
engine, east edge               ``out_*``          375 ps   532 ps   chip
engine, north edge              ``ring_*``         2.5 ns   2.47 ns  chip
hash partition, ingress         ``in_*``           670 ps   237 ps   60 ps
hash partition, record and      ``hash_*``,        550 ps   357 ps   550 ps
configuration                   ``cfg_*``
slice, every functional port    ``dispatch_*``,    550 ps   357 ps   550 ps
                                ``result_*`` and
                                the rest
slice, ready flag               ``dispatch_ready`` 700 ps   207 ps   700 ps
slice, result handshake         ``result_ready``   450 ps   457 ps   450 ps
partition scan ports            ``scan_*``         550 ps   357 ps   350 ps
=============================== ================== ======== ======== ========

The hash partition's ingress ports come from the engine's pins through one
buffer of the top each, with no register in the top, so the chip's 610 ps
passes through. The partition's budget of 670 ps and -12 ps counts the top's
buffer, the derate on the top's part of the clock tree and the partition's
offset from the engine's mean clock arrival (*Constraints*, Partition
budgets). The tracker decides a whole cycle
of dispatch on each slice's ``dispatch_ready``, so that flag leaves the slice
within 207 ps and gives the top 700 ps.

Every data port is registered on the partition's side. A few control inputs
(``dispatch_valid``, ``result_ready``, ``hash_ready``, ``cfg_load``) drive
clock-gate enables directly, and ``result_ready`` into the result buffer's
gates gives the slice's worst paths at sign-off (run record *Slice clock tree
and routing*), so the top delivers it 100 ps inside the bus's budget. The constraint files hold every budget, each exception with its
reason beside it.

The port registers of each interface must sit within 30 ps of their mean clock
arrival. The last routed layouts have 10 ps of skew on the slice's port
registers and 11 ps on the hash partition's (run records *Slice clock tree and
routing* and *Hash partition clock tree and routing*). The top has no clock
tree in a run record yet.

Accumulator loop
~~~~~~~~~~~~~~~~

Back-to-back rows of one group need the one-cycle loop, in which the sum
register feeds the adder through the forwarding mux. Saturating SUM, the first
late change, adds a third input to that mux, driven by a registered overflow
flag. The design review estimated its cost at 65 to 125 ps at SS, with the
select buffered for 64 bits. The base therefore keeps 150 ps of setup slack on
the loop at SS, 25 ps above the worst estimate. The flow bounds the loop
registers (``acc_sum``, ``acc_count``) to 150 ps of slack for its own
repairs, without a constraint that sign-off reads. At placement the loop had 174.3 ps (run record *Slice
placement*, netlist of 27,711 cells), and routed on 26,930 cells it has
198.1 ps (run record *Slice clock tree and routing*, Accumulator loop). A
lower placement density around the adder was also planned, and the flow
does not set one.

Input queue credit
~~~~~~~~~~~~~~~~~~

A slice takes every row that the top offers, so ``dispatch_ready`` must fall
before the 8-row input queue can overflow. A cycle with ``dispatch_ready``
high grants one row, which the top may put on the port in either of the next
two cycles (*Chives-GBE interface*, Dispatch). The row reaches the input
register one cycle after the port and a queue entry one cycle after that.
The flag is registered, so the decision taken in cycle c holds in cycle c+1.
In cycle c the slice raises the flag only if this sum is at most 8:

- the rows in the queue and the row in the input register;
- the grant of cycle c-2, if its row has not yet come, since that row can
  still be on the port in cycle c;
- the grants of cycles c-1 and c, whose rows can still come;
- one for the grant being decided.

Where two grants are open, the slice cannot tell which of them a row on the
port used. It takes the row to use the older one, which leaves the most rows
still to come. Whether the grant of cycle c-2 is still open is found in
cycle c from the input register, which shows the row of cycle c-1, so no
port drives the flag's logic and the flag stays a path from flip-flops.
Release 1.2 left out the open grant of cycle c-2. With every row in the
second cycle it committed nine rows to eight entries, and the ninth
overwrote the oldest (run record *Dispatch credit*).

When every row comes in the first cycle, as the tracker offers them, each
grant is used before it is two cycles old and the sum is that of release
1.2, so rows of one group still enter at one a cycle. A grant that the top
leaves unused is counted for one cycle more than in release 1.2, because
the slice cannot tell it from a grant whose row comes in the second cycle.

Partitions and their ports
--------------------------

Every data port of a partition is registered on the partition's side, so
each data path across a boundary runs from a flip-flop on one side to a
flip-flop on the other with wire and buffers between. The exceptions are the
control inputs named under Port budgets. The record field widths below follow
from *Chives-GBE interface*, Rows and keys.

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

The rules at the slice's ports, with their bounds, are given under Slice
partition ports in *Chives-GBE interface*.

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
   four have done so and the merge is empty, the top hands the held last
   group beat, with ``out_tlast``, to the egress, then takes the
   configuration from the ring node and pulses ``cfg_load``. The next stream
   can therefore open while up to two beats of the previous stream, its beat
   with ``out_tlast`` among them, still wait in the egress register and its
   skid. They leave before any beat of the next stream.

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
come back. In the testbench's collision run that raised the cost from 14.9
(run record *Testbench runs*) to 16.5 cycles a row, past the bound of 16
given under Timing at the ports in the interface document.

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
  edge 8, last-group compare at edge 9, decision at edge 13 with the reports
  registered there, the whole-word directory write from the row's own read
  at edge 14 with priority over the read, ``insert_done`` at edge 15, and an
  accumulator write pending at edges 14 and 15. The top's tables take a
  report at the edge after the slice registers it. The accumulator port may
  hold the front end for a cycle in any cycle with an accumulator write.
  When both pairs have a row ready, either may be replayed first. Size: one
  slice, 2 buckets, 2 ways, 3 keys, 3 replay entries, key storage of 3 units
  and up to 5 rows a stream.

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
four. Neither model has the part of rule 3 under which a row takes the
outcome of the undecided row of its key just ahead of it. In the pipeline
model such a row is bounced instead, as rule 3 would do without that part,
so it is covered only by the testbench (``test=r1_stale_directory``).

Model and RTL timing
~~~~~~~~~~~~~~~~~~~~

The pipeline model keeps the edge numbers of the first plan, and they are
not the RTL's. In the model the decision and its registered reports share
edge 13, a fixed five edges after the directory read at edge 8. In the RTL
the decision-stage register is loaded first and the reports are registered
one edge later. For the row of the table under Pipeline and latency, a
48-byte key at ``COMPARE_BYTES`` = 16, the reports leave at edge 14, the
directory takes the insertion's write at edge 15 and ``insert_done`` leaves
at edge 16 (``gbe_slice_decide``, ``gbe_slice_insert``). The distance from
the directory read to the reports varies with the row:

============================================== ========= ======== ========
row, at ``COMPARE_BYTES`` = 16                 reports   write    done
============================================== ========= ======== ========
no arena read, or one (a new key without a     12        13       14
fingerprint candidate, a last-group hit, a key
of up to 16 bytes)
two arena reads (a candidate of 17 to 32       13        14       15
bytes)
three arena reads (a candidate of 33 to 48     14        15       16
bytes)
pipeline model, every row                      13        14       15
============================================== ========= ======== ========

A row waiting at the decision for a later candidate or for the accumulator
port adds to these. The RTL also takes the last-group match at edge 10, not
at edge 9. The top registers every report at its boundary before its tables
take it (``gbe_top_tracker``), one edge later than in the model. A replay is
chosen a cycle before it is approved and reaches the dispatch register two
edges after the approval, because the row is first read from the replay
buffer. In the model a replay is loaded into the dispatch register at the
edge that chooses it.

We hold the model's results to apply to the RTL for three reasons:

- The steps after the decision are the same in both. The directory write
  comes one edge after the reports and ``insert_done`` two edges after them,
  and a read in the cycle of the write waits.
- The bounce window of rule 3 is built the same way in both, from the cycle
  of the directory read to the cycle of the decision, so its length does not
  enter the rule. Rows of one slice stay in order at every stage in both.
- The message model makes no timing assumption. Every dispatch, read,
  decision and report is a step of its own, in any order that the three
  ordering cases above allow, so the top's extra report register and the
  replay buffer's read latency fall within what it checks.

What remains unchecked by either model is the RTL's own interleaving, cycle
by cycle, of rows whose read-to-decision distances differ, with the top's
latencies as built. The pipeline model checks one fixed distance, and the
message model checks the rules without the slice's pipeline. The tracker's
run successor, which sends a run out one row a cycle through a choice, an
approval and a buffer read, is checked by its own assertions and the
testbench only. These are weaknesses of the model check, and a pipeline
model with the RTL's latencies would close them.
