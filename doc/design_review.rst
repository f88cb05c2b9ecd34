Chives-GBE design review
========================

The implementation plan was reviewed before any design work by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
hazards of the group-by pipeline. Each finding was shown with a failing case,
and the plan was then fixed or the finding rejected with a reason. Cases that
the specification now handles, and the finding of the hazard model check, are
listed with them.

Findings
--------

Runs named ``test=NAME`` are runs of the top-level testbench (plusarg
``+test=NAME``, all run by ``make bench``). Runs named ``slice test=NAME``
are runs of the slice's own bench at its partition ports, the slice's
design bench under sign-off (``make bench-slice``). A run record is named by its title
in italics. Runs and checks marked planned do not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 34 26

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A row of the same bucket reads the directory between an insertion's
       decision and its directory write. It finds no match and inserts the
       key again, and its whole-word write from the old copy erases the
       first group.
     - high
     - The directory is written at decision+1, ahead of any read. A row that
       found no match is bounced when an insertion into its bucket was
       unlanded at any time from its read to its decision (specification,
       Hazards and replay, rule 3). Hits are final.
     - ``make model`` (pipeline model); ``test=r1_stale_directory``;
       ``slice test=replays``
   * - R2
     - A bounce that reaches the top after its pair's ``insert_done`` waits
       for another one that never comes. The row is never counted, the
       drain never starts and ingress stops. Likely under egress
       back-pressure.
     - high
     - A parked entry is ready whenever its pair is not busy and nothing of
       the pair is in flight, whatever the order of the bounce and the
       ``insert_done`` (rule 6).
     - ``make model`` (both models); ``test=r2_bounce_after_done``
   * - R3
     - Bounced rows carried back whole on the result buses need about 2,000
       wires across the spine cut against about 1,460 tracks, and the
       single-port replay SRAMs could face a park and four bounces in one
       cycle.
     - high
     - Each row is written into its replay entry at the hazard check, and
       slices report by entry number on ``resolve_*``. The buffer makes one
       access a cycle (rule 7). First-level merges sit beside each slice
       column, so about 1,030 signals cross the cut.
     - global route of the placed top, run record *Top placement* (the cut
       carries about 2,150 nets, and the spine grew to 78.3 um); the
       tracker and the west merge fenced into the spine's west half did not
       fit there, and with all nets routed again after the repairs the
       global route ends 3 tracks over on 3 edges, none short of tracks,
       run record *Top congestion and outline*; with the tracker in the
       crossing of a two-arm spine (release 1.1) about 2,000 nets cross
       each column edge and a 70.2 um arm carries them with 4 tracks over
       before detailed routing, run record *Top outline of release 1.1*;
       ``test=collide``, ``test=spill_storm_backpressure``
   * - R4
     - Without a barrier between streams, rows of the next stream are
       counted into groups of the previous one while a row of that stream
       is parked, and the late drain emits and clears them.
     - high
     - Stream barrier (rule 8): beats after ``in_tlast`` wait until nothing
       is parked, in flight or busy and every slice has drained and
       cleared. The configuration is taken there.
     - ``make model`` (barrier liveness); ``test=r4_stream_barrier``
   * - R5
     - A ring read of a status counter taken straight across the clock
       crossing can tear (0x00FF stepping to 0x0100 read as 0x01FF or
       0x0000), and the crossing check rejects the bus.
     - high
     - Core-side holding register, a toggle through a two-flop
       synchronizer, and a ring-side copy taken on the toggle. Reads are
       served from the copy, which keeps its values through a core reset.
     - sign-off crossing check of the synthesized ``chives_gbe``, run
       record *First synthesis*; ``test=r5_ring_during_core_reset`` (counter
       reads throughout spill storms, one cut by a core reset),
       ``test=core_reset``
   * - R6
     - The 60 ps kept on the one-cycle accumulator loop cannot take the
       saturation change (65 to 125 ps at SS).
     - medium
     - The overflow is registered as a flag that selects the saturated value
       as a third input of the forwarding mux. The base keeps 150 ps on the
       loop at SS, and the change's RTL is synthesized once before netlist
       freeze.
     - loop slack of the placed ``gbe_slice``, run record *Slice
       placement*; trial synthesis and placement of the saturating SUM, run
       record *Saturating SUM trial*: edited into the first frozen placement
       it took about 207 ps of the loop. The base now keeps the rows over the
       loop registers at 45% density, and the ECO netlist decodes the
       overflow from six copies of the sign registers, each driving 16 bits.
       On an earlier routed base the ECO added 191 cells and moved 3 with
       the loop at +72.9 ps; on the frozen base it adds 194 and moves 4,
       run record *ECO of the saturating SUM*.
   * - R7
     - Replay SRAMs turned by 90 degrees put their 515 M4 pins on a
       horizontal edge, where M4 cannot carry them away and the V4 cuts
       break spacing.
     - high
     - The replay SRAMs stand upright (R0 and MY) with their pins facing the
       tracker. Spine 56 um, die about 314 x 272 um.
     - run record *Top placement* (the spine was later raised to 78.3 um);
       floorplan check of ``chives_gbe`` with macro orientation (``make
       check-floorplan-chives_gbe``, not yet in CI)
   * - R8
     - The slice outline left too little area for halos and cells and gave
       56% utilization rather than 52%.
     - medium
     - Utilization is cell area over the core less macros and halos. The
       outline is cells / 0.52 plus macros and halos, about 129 x 108 um.
     - floorplan check of ``gbe_slice`` in CI (utilization), run record
       *Slice placement*
   * - R9
     - A fingerprint alias with the wrong key compared first moves a 48-byte
       key's accumulator write to edge 17 (19 at 16 bytes a cycle), past
       the 16-cycle bound.
     - medium
     - No change to the pipeline. The interface names the alias as
       contention, with its bound of two more cycles at 32 bytes a cycle
       and three at 16.
     - ``test=r9_alias``; ``make check-latency-alias``; ``slice
       test=aliases``
   * - R10
     - Back-to-back rows of one group with keys over 32 bytes run at half a
       row a cycle (a third at 16 bytes a cycle), and at 16 bytes a cycle a
       4-row input queue costs the spread throughput.
     - medium
     - The last-group register resolves a repeated key without the arena.
       The input queue holds 8 rows. ``COMPARE_BYTES`` is chosen by cell
       count and the sustained-throughput run.
     - ``test=r10_clustered_48``, ``test=spread``; ``slice
       test=back_to_back`` (one group a cycle, 999 rows per 1,000 cycles);
       ``make eco-spread-full-rate`` (keys up to 16 bytes, 999 to 1,000)
       and ``make eco-spread-long-keys`` (longer keys, under 995 at some or
       all key sets: a listed miss)
   * - R11
     - The ingress output budget was said to leave out the clock insertion
       delay of about 300 ps.
     - rejected
     - Port budgets count from the mean clock arrival at the port
       registers, which the block's timing model presents and the chip
       balances at the clock pin. The port registers of each interface are
       held within 30 ps of their mean arrival.
     - sign-off ``sdc`` and ``clocks`` checks of ``gbe_slice``,
       ``gbe_hash`` and ``chives_gbe``, run records *Slice timing
       sign-off*, *Slice clock tree and routing*, *Hash partition clock tree
       and routing* and *Whole sign-off* (in ``runs/signoff.csv``). The
       ingress window that these budgets leave, once the derates on the
       whole insertion delay are counted, is measured flat in run record
       *Ingress window*.
   * - R12
     - An SRAM read at SS may take nearer 300 ps than the typical 218 ps
       with a 10% derate.
     - low
     - Budgets use 300 ps for SRAM reads. Sign-off uses the derated view,
       and figures that rest on it are marked as estimates.
     - directory read path of the placed ``gbe_slice``, run record *Slice
       placement* (about 35 ps short with a 300 ps read); the slice's setup
       repairs now time every SRAM read at 300 ps and then restore the
       derated view, and a what-if timing of the routed slice with 300 ps
       reads meets with +9.9 ps, run record *SRAM read budget*
   * - a
     - The first rows of a stream are packed and hashed with the previous
       stream's configuration.
     - high
     - The hash partition holds the beats after ``in_tlast`` in front of key
       selection until ``cfg_load``.
     - ``test=r4_stream_barrier`` (each stream opens with the previous
       stream's beats under a new configuration)
   * - b
     - Directory entries left from the previous stream give a false final
       hit.
     - high
     - The drain writes zero to all 64 directory words, and the compare uses
       the valid bits read with the word. The drain also clears the
       last-group register, which the pipeline model showed can give the
       same false hit.
     - ``make model`` (both models); ``test=r4_stream_barrier`` (one-row
       streams back to back, then a stream that reuses the last key)
   * - c
     - Replay reorders the rows of one group, so saturating arithmetic
       would depend on timing.
     - medium
     - Rules 2, 4 and 6 resolve the rows of a pair in ingress order.
     - ``make model`` (both models); ``test=collide``,
       ``test=r1_stale_directory``
   * - d
     - A slice starts its drain on the last-row flag while rows are still
       parked in the top.
     - high
     - ``drain_start`` comes from the top once nothing is parked, in flight
       or busy. The last-row flag does not start a drain.
     - ``make model`` (message model); ``test=r4_stream_barrier``
   * - e
     - The register ring cannot refuse words during a reset and takes a data
       word as a header.
     - high
     - Ready on both ring ports and a first-word flag. Incomplete frames are
       dropped.
     - ``test=r5_ring_during_core_reset``, ``test=ring_reset``
   * - M1
     - A stream whose last row inserts a new group. The row's done frees the
       last entry, and ``drain_start`` reaches the slice before that
       insertion's writes have landed. The drain can miss the group, and a
       late directory write can survive the clear. Found by the message
       model. The pipeline's own latencies hide it by one cycle.
     - medium
     - Rule 8 also waits until no pair is busy.
     - ``make model`` (message model); ``test=r4_stream_barrier``, its
       one-row streams (monitor planned)
   * - D1
     - The top offers every row in the second cycle after a cycle with
       ``dispatch_ready`` high, which the interface allows. The slice's
       credit counted the queue, the input register and the grants of the
       last two cycles, but not the row on the port for the grant of two
       cycles before. Nine rows could then be committed to eight queue
       entries, and the ninth overwrote the oldest (slice
       ``test=mixed_keys``: the report of entry 56 while entry 48 was the
       oldest row). Found after release 1.2 by the slice bench. The tracker
       offers in the first cycle, so the engine as built never met it.
     - high
     - The dispatch credit counts every grant whose row can still come
       (*Chives-GBE specification*, Input queue credit), taken into both
       revisions as a late change (run record *Dispatch credit*).
     - ``make bench-slice-second-cycle`` (slice ``test=mixed_keys``,
       ``test=held_results`` and ``test=aliases`` with every row in the
       second cycle), the last two also among the slice's sign-off runs;
       the other slice runs but ``back_to_back`` and ``workload`` draw the
       cycle of each offer
   * - D2
     - A core reset shorter than the status snapshot's round trip cleared
       the core side of its handshake but not the ring side. The core then
       reloaded ``hold`` at once while the ring side, answering the request
       from before the reset, copied it within a core period of the
       change, so that one read could mix two snapshots. The configuration
       handshake's acknowledge synchronizer forgot an acknowledge in the
       same way. Found after release 1.3 by a simulation of
       ``gbe_top_status`` alone; the engine's runs held resets for 20
       cycles, past the window.
     - high
     - The status handshake is reset by the ring reset brought into the
       core domain, and a core reset only pauses its core side; the
       configuration's acknowledge synchronizer has no reset (*Chives-GBE
       specification*, Clocks, modes and resets; run record *Status
       snapshot after a short core reset*).
     - ``make check-status-reset`` (engine ``test=status_reset`` and the
       status snapshot's unit bench, with the handshakes' monitor)

Bench scenarios from the hazard models
--------------------------------------

Each counterexample of the hazard models is a scenario for the top-level
testbench. Gaps are idle ingress cycles between rows, as in the testbench
(gap 0 is back to back). Edges are the pipeline model's, in which row A
decides at its edge 13, writes the directory at 14 and lands at 15. In the
RTL these edges move by one either way with the number of arena reads
(specification, Model and RTL timing), and the gaps at which an outcome
changes move with them. A, B, C and D are rows of one slice and bucket. K, K1
and K2 are keys new to the stream. Every scenario checks the port outcome:
each row counted once in a group or a spill, one group per key, and the drain
complete. Where the ports hide the fault, the scenario also needs a bench
monitor on each slice's ``resolve_*`` and ``insert_*`` ports that checks the
order of resolution within a pair and at most one insertion in flight per
pair. That monitor is planned.

.. list-table::
   :header-rows: 1
   :widths: 18 44 14 24

   * - scenario
     - rows and expected outcome
     - fails without
     - run
   * - ``stale_read_gap``
     - A carries K, and B follows after a gap of 0 to 7. With K in B, K ends
       with one group of COUNT 2 at every gap. B is bounced for gaps 0 to 3
       and hits after its replay, and hits at once from gap 4 (on the
       last-group register at gap 4 when that compare sits at edge 9). With
       K2 in B, B is bounced for gaps 0 to 4 and then inserted. Without the
       full window of rule 3, B with K at gap 2 or 3 (gap 1 when the
       accumulator port holds the front end) inserts K a second time, and B
       with K2 at gaps 2 to 4 writes its bucket from a copy without K.
     - rule 3 (window)
     - ``test=r1_stale_directory``
   * - ``back_to_back_same_key``
     - A and B carry K at gap 0. One group with COUNT 2. Without any bounce
       both insert K.
     - rule 3
     - ``test=r1_stale_directory``
   * - ``bounce_after_insert_done``
     - A carries K and B carries K2 after a gap of 2 to 4 (1 when the
       accumulator port holds the front end). B's bounce leaves the slice
       after A's ``insert_done``. B must be replayed and counted, and the
       stream must drain. Repeat with the egress held.
     - rule 6 (last sentence)
     - ``test=r2_bounce_after_done``
   * - ``block_keeps_order``
     - A, B and C carry K with gaps 1 and 0. B and C are bounced. D carries
       K and passes the hazard check in the cycle that B's bounce reaches
       the top's tables (about 7 cycles after C), so it is dispatched. D
       reads the directory after K landed and would hit, but the block must
       bounce it. K is resolved in the order A, B, C, D. Sweep D's gap
       after C from 3 to 9.
     - rule 4
     - ``test=collide`` (monitor planned)
   * - ``park_behind_parked``
     - A carries K1, then B and C carry K, back to back. A inserts, B and C
       are bounced. D carries K1 and arrives just after B's replay is
       dispatched, while C is still parked. D must be parked, or its hit on
       K1 is resolved before C.
     - rule 2
     - ``test=collide`` (monitor planned)
   * - ``one_replay_per_pair``
     - A carries K, B K1 and C K, back to back, and D carries K1 after a
       gap of 6 and is parked while the pair is busy. A inserts K, and B
       and C are bounced, C by the block behind B. Once A's insertion has
       landed, B is replayed alone with ``dispatch_replay``, because C, the
       next entry, was bounced and ends the run. C must not go out while B
       is in flight. Once B's insertion of K1 has landed, C and D are
       replayed as one run in consecutive cycles, and only C carries
       ``dispatch_replay``. C and D hit, so K and K1 end with COUNT 2 each.
       At a gap of 4, D reaches the slice before the bounces take effect
       and is bounced by the block, so B, C and D each head a run of one.
     - rule 6 (in flight)
     - ``test=collide``, at gaps of 4, 6 and 8 (the testbench checks the
       ports, and the tracker asserts that the next row of a run ranks one
       above the row before it; order monitor planned)
   * - ``last_row_inserts``
     - The last row of a stream carries a new key. ``drain_start`` must
       follow that insertion's ``insert_done``, and the drain must report
       the group with COUNT 1.
     - rule 8 (busy bits)
     - ``test=r4_stream_barrier`` (monitor planned)
   * - ``parked_at_last``
     - A carries K and B, the last row of the stream, carries K at gap 0,
       so B is parked at ``in_tlast``. The drain waits for B's replay and
       reports K with COUNT 2.
     - rule 8 (parked rows)
     - ``test=r4_stream_barrier``
   * - ``next_stream_same_key``
     - A stream of one row of K, then a stream whose first rows carry K and
       K2 of the same bucket, back to back. The second stream reports K and
       K2 with its own rows only. This covers both the directory words and
       the last-group register.
     - rule 8 (clearing)
     - ``test=r4_stream_barrier``
