Status snapshot after a short core reset
========================================

*Chives-GBE interface* (Register ring) says that the read-only registers
come from one core cycle, and *Constraints* bounds the status snapshot's
crossing on the rule that its data are taken at least two ``ring_clk``
cycles after they settle. A core reset shorter than the handshake's round
trip broke both in releases 1.0 to 1.3. The fix is a change of the top's
RTL in both revisions, laid out by a new run of the top's flow.

Fault
-----

The snapshot crosses by a toggle handshake (``gbe_top_status``): the core
reloads ``hold`` and flips ``request_toggle`` in one cycle, the ring side
copies ``hold`` once its synchronizer shows the flip and answers with
``acknowledge_toggle``, and the core reloads again once its own
synchronizer shows the answer. The core reset cleared ``request_toggle``
and the core's acknowledge synchronizer, while the ring side was not
reset. After a core reset shorter than the ring side's round trip (about
16 ``clk`` cycles), both were 0 and equal at release, so the core reloaded
``hold`` at once and flipped the toggle with no answer from the ring side,
while the ring side, still answering the request from before the reset,
loaded ``copy`` at its next edge, within a core period of the change. The
82 copy flops (98 in the ECO top) then sample data in transition, and a
read can return ``ROWS_LO`` of one cycle with ``ROWS_HI`` of another. The
sign-off's crossing check judges structure, not reset-domain crossings,
and our runs held ``rst_n`` low for 20 cycles, past the window.

The configuration handshake (``gbe_top_config``, four-phase) had the same
cause in its acknowledge synchronizer: cleared by a core reset, it forgot an
acknowledge that the ring side still held, and a fetch right after the
reset could take that acknowledge as the answer to a new request. The
stream barrier's 64-cycle directory clear before the first fetch kept this
from happening in the engine.

Fix
---

- ``gbe_top_reset`` brings ``ring_reset`` into the core domain through a
  two-flop synchronizer (``ring_reset_core``). It asserts two to three core
  cycles after the ring side enters its reset and releases as long after
  the ring side leaves it.
- ``gbe_top_status``: ``request_toggle`` and the acknowledge synchronizer
  are reset by ``ring_reset_core`` and not by the core reset, and
  ``hold_load`` is held low during either reset. A core reset only pauses
  the core side, so both sides keep the same open request across a core
  reset of any length. ``ring_reset_core`` also gives the toggle a defined
  state at power-up for the four-state runs.
- ``gbe_top_config``: the acknowledge synchronizer has no reset and follows
  the ring side's acknowledge through a core reset. The request and the
  taken pulse are cleared by the core reset as before, which a four-phase
  handshake allows: the ring side drops its acknowledge on any fall of the
  request, and the core raises a new request only once it reads the
  acknowledge low.
- The top's crossing entry names the new synchronizer's source
  (``u_reset.ring_reset``), in both revisions' configurations.

A first form (746f3a6) also reset the configuration's request and
synchronizer by ``ring_reset_core``. The four-state run then left
``in_tready`` unknown after power-up whenever ``rst_n`` rose before the
ring reset reached the core, since an unknown request and acknowledge made
``capture`` unknown and the capture clock loaded unknown values into the
hash partition's configuration. With ``rst_n`` released one ``clk`` edge
after the core ports fell quiet, ``make check-xprop`` failed on 746f3a6
(``in_tready`` unknown) and passed on 06decce (``in_tready`` rises 34
cycles after both resets); that run was made in a scratch worktree with the
bench's hold shortened and is not kept. 06decce is the form laid out.

Tests
-----

``make check-status-reset`` runs the engine's run ``status_reset`` and the
unit bench ``tb/gbe_top_status_tb.sv`` with a monitor of the handshakes;
both fail on 900bdea and pass after the change (run record *Testbench
runs*, Status snapshot after short core resets). It is one of the own
checks of ``make signoff`` and of CI's landing checks.

Layout
------

The tops' flows ran again from their netlists; the partitions were not
touched. On a new machine, ``make layout`` from an empty build folder,
started at 900bdea, rebuilt every level; the top was synthesized from
06decce's RTL, and the partitions' sources are the same at both. The
partitions' hand-off views came out
byte for byte as committed (``make views`` left them unchanged), while the
top's changed. The top's flow keeps its floorplan, partition places, pins
and grid scripts; its cells were placed, the tree built and the design
routed anew: 182,964 instances, of which 129,488 fill and 53,476 others
(release 1.3: 52,569 others), global route 4 tracks over on 4 edges with
one edge short of tracks, detailed route clean. A partial sign-off of the
new top (``--only slack,electrical,crossings``) passed at once: setup
+15.4 ps at SS and hold +7.3 ps at FF in both modes, electrical 13 of 13,
crossings 6 of 6 with the new synchronizer's entry. Flat timing of the
engine (``make flat-timing``) reads setup +14.1 ps at SS (hash output to
the tracker) and hold +3.7 ps at FF (``in_tdata[510]``, release 1.3: +2.8
ps on the same port).

The final DEF files of the working build, by ``sha256sum``; the
partitions' equal those of release 1.3 (run record *Release sign-off of
1.3*), the tops' are new:

::

   27ff84dbb59a483354758e80188d778febd875482c64f834f91bc7aca2a8e3e5  gbe_slice/.../base/6_final.def
   dbbc96fdb090527fa33c90bdda0907dced1543bad16f6db6a010bd5cd4fac4e7  gbe_slice/.../eco_dispatch_credit/6_final.def
   3fa87eacbab448f974f1d18addfb0ce9ff4f30d759d430e8aa4dcdda65fc49f6  gbe_hash/.../base/6_final.def
   bce932733f88247b2317a0103ce19043bfb42b2c1e864d2aafcdd2480213a433  gbe_slice/.../eco_saturating_sum/6_final.def
   98a0a54ad32ea9fbad32e1cb39b6792d69f36ab0548eea33b7a1347752cdb47f  chives_gbe/.../base/6_final.def
   4606a391c86dc50dfaf0adc4c54120abdb628f052b9faa1ead8d563f37eff4d7  chives_gbe/.../spill_counter/6_final.def

.. image:: top_routed_handshake.png
   :width: 420

The picture is the routed base top of this run (``make image-chives_gbe
TOP_STAGE=6_final``, the small copy).

ECO top
-------

The spill counter's script (``eco/spill_counter/eco.tcl``) ran on the new
base top. Its first run added 196 cells and one buffer and passed
``frozen``, ``slack`` and ``crossings``, but failed ``electrical``: 29 pins
over the slew limit in both modes at SS, worst 0.3351 ns against 0.32 at
``eco_spill_cell_250/A1`` and ``eco_spill_cell_226/A3``. They are the 29
loads of ``eco_spill_net_185``, the increment enable of the 16-bit
counter, whose AO32 driver the script had placed beside its inputs, 222 um
from the counter's gates, as its median placement intends. The script's
slew repair had upsized the driver, then put a BUFx4 beside it and sized
that up to BUFx6f without gain: the wire, not the drive, set the slew.

The script now puts the buffer of a net whose loads stand more than 100 um
from its driver at the loads' centre, with one repeater for each further
100 um on the straight line from the driver, and does not buffer the nets
so made again. The run gave 199 cells added, 64 removed, 2 base cells
resized and none moved (limit 200), and the partial sign-off of the ECO
top (``--only slack,electrical,crossings,frozen``) passed: setup +15.4 ps
at SS, hold +7.2 ps at FF, electrical 13 of 13, frozen 6 of 6.

.. image:: eco_top_routed_handshake.png
   :width: 420

The picture is the routed ECO top (``make image-chives_gbe
TOP_PNR_RESULTS=$PWD/build/chives_gbe/flow/results/asap7/chives_gbe/spill_counter
TOP_STAGE=6_final TOP_IMAGE_NAME=eco_top_routed``, the small copy).

Sign-off
--------

Each level's sign-off ran on its own on the working build (``make
signoff-level-LEVEL``), the partitions at the release bars and the tops by
a plain run that wrote their main figures to ``runs/signoff.csv``
(``SIGNOFF_RECORD=1``). The partitions' configurations changed only in the
waivers of the spare accumulator bits, which now name bits 105 to 127 one
by one; their layouts are those of release 1.3.

================ ================================= ======= ====== ===========
level            verdict                           setup   hold   mutants
================ ================================= ======= ====== ===========
``gbe_slice``    SIGNOFF PASS, release bars, 31    +43.7   +7.5   27/30 20/20
``gbe_hash``     SIGNOFF PASS, release bars, 29    +4.3    +11.2  28/30 19/20
``gbe_slice``    SIGNOFF PASS, release bars, 31    +44.4   +7.5   28/30 20/20
(ECO)
``chives_gbe``   SIGNOFF FAIL (levels), see below  +15.4   +7.3   25/30 17/20
``chives_gbe``   SIGNOFF OPEN, 30 passed           +15.4   +7.2   25/30 17/20
(ECO)
================ ================================= ======= ====== ===========

Excerpt of the ECO top's report (``build/signoff/chives_gbe_eco.log`` and
its ``report.json``):

::

   PASS  crossings    6 of 6 items passed, 251 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  electrical   13 of 13 items passed, 342 s
   PASS  slack        36 of 36 items passed, 350 s
   PASS  frozen       6 of 6 items passed, 359 s
   PASS  ir           2 of 2 items passed, 1517 s
   OPEN  mutants      1 of 2 items passed, 1935 s
   PASS  lvs          7 of 7 items passed, 2384 s
   PASS  drc          3 of 3 items passed, 5461 s
   PASS  levels       2 of 2 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN chives_gbe-eco (not signed off): 30 passed; open: mutants; not applicable: antenna, faults, record
   drop/VDD 1.674 % (at most 2), 11.7 mV at u_slice2 (115.098, 65.793)
   drop/VSS 1.5651 % (at most 2), 11 mV at u_slice3 (305.754, 66.177)
   figures (report.json): cells_added=199 cells_moved=0 cells_removed=64 cells_resized=2

The base top's first run (04:44 to 06:28) read ``levels`` FAIL: "gbe_slice:
build/signoff/gbe_slice/report.json says PASS, but changed since" the three
top RTL files of the copy with the dispatch credit. The slice's run had
started (03:36) on that copy as ``make layout`` made it from 900bdea, and
the copy was made again (04:44) with the new top RTL and testbench before
the top's run, since the top's sign-off reads the bench from it. Every
other check of that run passed but the open mutant row: drop 1.67% on VDD
and 1.56% on VSS, power 183.9 mW, DRC 0, LVS, equivalence of the routed
netlist to the synthesized one (6,449 registers). The slice's run was
repeated on the new copy (06:28 to 06:59, SIGNOFF PASS, the same figures
and survivors 8, 22 and 28). The top's run started again at 06:59 and was
cut off when its machine was shut down; it left no result. The run of
``make signoff`` below stands in its place.

The routed base top's netlist was also proved equal to the RTL by the
equivalence checker (``make equiv-chives_gbe
PLACED_NETLIST_chives_gbe=.../base/6_final.v``, exit 0, "EQUIVALENT"), and
the ECO top's by ``make eco-equiv-spill_counter``.

Sign-off from a clean checkout
------------------------------

``make signoff`` ran as one command on a new machine, in a fresh clone at
``8075bcb`` with its build folder empty, from 07:38 to 09:24 UTC, and
ended with status 0 (its output kept in the machine's cache, not
committed). The six final DEF files it made equal those listed above,
byte for byte, and the committed views were left unchanged (``git status``
clean). Verdicts:

================ ================================= ======= ====== ===========
level            verdict                           setup   hold   mutants
================ ================================= ======= ====== ===========
``gbe_slice``    SIGNOFF PASS, release bars, 30    +43.7   +7.5   27/30 20/20
``gbe_hash``     SIGNOFF PASS, release bars, 28    +4.3    +11.2  28/30 19/20
``gbe_slice``    SIGNOFF PASS, release bars, 30    +44.4   +7.5   28/30 20/20
(ECO)
``chives_gbe``   SIGNOFF OPEN, 29 passed           +15.4   +7.3   25/30 17/20
``chives_gbe``   SIGNOFF OPEN, 30 passed           +15.4   +7.2   25/30 17/20
(ECO)
================ ================================= ======= ====== ===========

Each level's count is one less than in the runs above because the clone
had no copy of the locked limits beside it, and ``lock`` read N/A at
every level, its message saying that nothing was compared. The
same check was then run alone in the working checkout, where the locked
limits stand beside it (``signoff run signoff/LEVEL.toml --only lock``, one
run a level with its own output folder): ``PASS lock`` at all five levels.
``record`` compared and passed at every level (the tops' 23 and 24
figures against the rows written above), ``rebuilt`` and ``levels``
passed where they apply. The mutant survivors are those of the runs above:
slice 8, 22 and 28; hash partition 7, 25 and 92 (control); ECO slice 8
and 23; both tops 2, 6, 9, 17 and 22, with control survivors 92, 97 and
101.

Excerpt of the base top's report (``build/signoff/chives_gbe.log``):

::

   PASS  crossings    6 of 6 items passed, 185 s
   PASS  electrical   13 of 13 items passed, 234 s
   PASS  slack        36 of 36 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  power        4 of 4 items passed, 629 s
   PASS  ir           2 of 2 items passed, 862 s
   PASS  lvs          7 of 7 items passed, 1206 s
   OPEN  mutants      1 of 2 items passed, 1898 s
   PASS  drc          3 of 3 items passed, 2968 s
           note: the deck ran on 264 of the die's 1320 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN chives_gbe (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, antenna, faults
   figures (report.json): power_mw=183.87 ir_drop_pct=1.672 setup_slack_ns=0.015399 hold_slack_ns=0.007303 setup_slack_shift_SS_ns=6.313452

Own checks in the same run: every one passed (29 lines "own check
passed") but ``eco-spread-48``, reported "own check open ... (listed in
signoff/pending)". Flat timing read setup +14.1 ps and hold +3.7 ps
(``make flat-timing``) and, for the ECO revision, setup +14.1 ps and hold
+3.1 ps; the scan check read the base top's chains 20 to 22 at 2,059
flops and 23 at 272.

CI's landing checks (``.ci/run`` with an empty home folder, on a fresh
clone at ``8075bcb``, on the same machine) passed 12 of 12 beside that
run.

Own checks
----------

``make own-checks`` with the ECO revision's checks, on the same build:
every check passed but ``eco-spread-48``, which is open (listed in
``signoff/pending``; 976 to 984 rows a kilocycle in both revisions). Among
them: ``check-scan`` (the base top's chains 20 to 22 of 2,059 flops and 23
of 272; the ECO top's chain 20 of 2,091 and 23 of 288), ``check-xprop``
and ``check-xprop-netlist``, ``check-reset-timing``,
``check-status-reset``, ``flat-timing`` (setup +14.1 ps, hold +3.7 ps) and
``eco-flat-timing`` (setup +14.1 ps, hold +3.1 ps, on ``in_tdata[510]``),
the equivalence and scan checks of every late change, and the engine's
bench on both revisions.

CI's landing checks (``.ci/run`` with an empty home folder, on a fresh
clone at f0245e0) passed 12 of 12 in 14 minutes; its bench check read the
top's mutant row open with the same five survivors.
