First synthesis
===============

Each level was synthesized from its first complete RTL, against its
functional constraints, at SS with RVT and LVT cells. Registers keep their
names and polarity, and every flop is a ``DFFHQN`` that the scan swap can
replace.

Results
-------

========== ====== ======= ============ ========== ===== ======== =====================
level      cells  flops   area (um2)   slack (ps) LVT   SLVT     plan
========== ====== ======= ============ ========== ===== ======== =====================
gbe_hash   15995  4862    2626         -5         6.5%  0        about 18,000 cells
gbe_slice  29753  11681   12174        +3         11.3% 0        about 20,000 cells
chives_gbe 24923  6076    6709         -616       -     0        about 12,000 cells
========== ====== ======= ============ ========== ===== ======== =====================

The slack is the synthesis estimate of the layout (wires, clock tree and port
buffers). The slice's area holds its five SRAMs, 7173 um2, so its cells take
about 5000 um2. The top was synthesized with both partitions as black boxes,
so its figures are its own logic and its two replay SRAMs.

- The hash partition comes in 11% under its plan. Its worst estimated path
  is the ``in_tready`` register to its port, 5 ps short of the 267 ps that
  the 640 ps ingress budget leaves inside the partition:

  ::

    Path from u_skid.in_tready$_SDFF_PP0_/QN to in_tready: starts at 0.000,
    arrives at 104.214, is needed at 99.160, slack -5.055

  Synthesis counts the clock tree's insertion against this output, while
  sign-off counts the budget from the mean clock arrival at the port
  registers, so we expect it to close once the tree is built.

- The slice comes in 49% over its plan of 20,000 cells, with 11,681 flops
  against the plan's 4,500. The limit allows 40,000 cells at the slice and
  1.5 times that in the synthesized netlist, so the size check is not at
  risk, but the floorplan was sized from these figures rather than from the
  plan.

- Timed with ideal clocks and wires by fanout alone, before any buffering,
  the slice's worst paths start at ``rst_sync`` and ``result_ready`` (-126
  ps). Neither port is registered before it reaches logic: ``rst_sync`` is
  the synchronous reset of every sub-unit and ``result_ready`` steers the
  result buffer's count. The specification states that every partition port
  is registered on the partition's side, so both take part of the 357 ps
  that the 550 ps budget leaves inside the slice. The layout estimate still
  meets them.

- The top comes in at twice its plan, 24,923 cells against 12,000, which is
  above the 24,000 of its limits file but within the 1.5 times that a
  synthesized netlist may hold. Its worst estimated path misses the clock by
  616 ps. It runs from a slice's ``resolve_entry`` through the tracker's
  ranking of 64 entries into ``u_tracker.rank``:

  ::

    Path from u_slice0/resolve_entry[5] to u_tracker.rank[46][4]$_DFFE_PP_/D:
    starts at 373.215, arrives at 1496.354, is needed at 880.322, slack -616.032

  The partition's output counts from 40% of the period here, since the
  black box has no timing view yet. With the 550 ps that the slice's budget
  leaves the top, the path needs about 1,120 ps after the slice's pin, so
  ``resolve_*`` has to be registered in the top before the tracker uses it.
  Synthesis relaxes the whole clock around such a miss, so the top's other
  paths are not yet known.

  The tracker was reworked after this run: a resolved entry's bucket is
  looked up as the report arrives, and the replay search position and the
  pending rank are kept as masks. The top then came in at 26,325 cells and
  met the clock by 5 ps of estimate, with its worst path inside the tracker
  (``u_tracker.tag_bucket`` to ``u_tracker.state``). Read with the
  partitions' slow views in place of the black-box guesses, the estimate was
  +3 ps, on ``in_tready`` through the hash partition. The reworked netlist was
  proved equal to its RTL as well.

Sizing
------

The first runs put the placed engine near 150,000 cells against the plan's
110,000, mostly in the four slices. ``COMPARE_BYTES`` was then set to 16, the
low end of its range, and all three levels were synthesized again:

=========== ======= ====== ============ ==========
level       cells   flops  area (um2)   slack (ps)
=========== ======= ====== ============ ==========
gbe_hash    14513   4189   2363         -2
gbe_slice   26930   11213  11904        +4
chives_gbe  27485   6447   7011         +8
engine      149718                      
=========== ======= ====== ============ ==========

The engine counts the slice four times. It stays about 36% over the plan,
because the slice holds a third more than its planned 20,000 cells and the
top more than twice its 12,000. Both stay under 1.5 times the cells of
their limits files, the size bar on a synthesized netlist.

Checks
------

All three synthesized netlists were proved equal to their RTL (scan outputs
removed, ``scan_en`` held at 0), in 10 s for the hash partition, 16 s for the
slice and 13 s for the top, whose partitions are compared at their pins and
whose two clocks are compared without the control rule. A copy of the hash netlist with one ``NAND2`` changed into an
``AND2`` was rejected (exit 1, 32 differing points), so the proof is not
vacuous. The early sign-off of all three levels on these netlists passed its ``sdc``,
``constrained`` and ``exceptions`` checks in both modes. At the top the
partitions had no timing views, so paths into and out of them were not
judged there.

The sign-off crossing check was run on the top's synthesized netlist, with
the partitions' first layout views, before any layout of the top. It found
the listed crossings (both resets, the four handshake toggles and the 146
bits of held data) and 184 unlisted ones: bits 127:105 of each slice's
``result_payload`` into the merge entries. Those spare bits are tied to 0
inside the slice, so its timing view gives them no clock and the check takes
them as asynchronous. They are now listed as static, and the check passes in
both modes (9 of 9 items).

