Release sign-off
================

``make signoff`` from a clean checkout, for both revisions, with the
verdicts that the README states. The checkout was a fresh ``git clone`` of
the repository with an empty ``build/`` (a link to a new folder), so every
level was built again from the committed files.

What was run
------------

=========== ============ ====================================================
time (UTC)  commit       step
=========== ============ ====================================================
13:16       ``9efb84f``  ``make signoff`` started: synthesis and layout of
                         every level (``make layout``)
13:39                    base layout done; the slice's and the hash
                         partition's sign-off started beside the ECO
                         revision's layout (``make eco-layout``)
13:48       ``068abcb``  checkout brought to this commit (the ECO slice's
                         sign-off runs its own bench, with the bench's
                         prediction of the saturating SUM as a patch of the
                         change; the ECO top's mutant row in
                         ``signoff/pending``) and the ECO copies made again
                         (``make eco-saturating_sum eco-revision``), before
                         any run that reads them
14:21                    base top, ECO top and ECO slice sign-off started
15:08                    ECO top's run stopped by hand: ``parasitics``,
                         ``power`` and ``ir`` had failed (below); the own
                         checks then ran in the same ``make signoff``
15:09       ``9a1188d``  the spill counter's ECO script fixed; the ECO top
                         built again (``make eco-layout-spill_counter``)
15:13                    ECO top's whole run again, alone, with the command
                         that ``make signoff`` uses
                         (``make signoff-level-chives_gbe_eco
                         SIGNOFF_JOBS=5``)
15:26       ``81ed21e``  flat timing of the ECO revision
                         (``make eco-flat-timing``), a check added to the
                         revision's own checks
16:36                    base top's run ended; ``make signoff`` ended with
                         status 2, for the ECO top's stopped run alone
17:18                    ECO top's whole run ended
=========== ============ ====================================================

The layouts that the clean checkout built are the layout of record: the
final DEF of each base level is the same file, byte for byte, as the one
built at ``849136c`` (run record *Netlist freeze*). The commits after
``9efb84f`` change no input of the base levels' layouts.

Verdicts
--------

=============== =========== ============== ============================================
level           revision    verdict        figures
=============== =========== ============== ============================================
gbe_slice       base        SIGNOFF PASS   setup +43.7 ps SS, hold +8.7 ps FF; drop
                                           0.18%; mutants 26 of 30, 20 of 20; 27 checks
gbe_hash        base        SIGNOFF PASS   setup +4.3, hold +11.2; drop 0.16%; mutants
                                           28 of 30, 19 of 20; 26 checks
chives_gbe      base        SIGNOFF OPEN   setup +28.8, hold +4.4; drop 1.65% (2.0%
                                           share); DRC 0 on 259 windows; LVS pass;
                                           mutants 25 of 30 (open), 17 of 20; 27
                                           checks pass
gbe_slice_eco   ECO         SIGNOFF PASS   194 added, 4 moved, 64 resized, 26 removed;
                                           setup +43.2, hold +8.7; drop 0.18%;
                                           mutants 27 of 30, 20 of 20; 28 checks
chives_gbe-eco  ECO         SIGNOFF OPEN   199 added, 0 moved, 3 resized, 58 removed;
                                           setup +30.5, hold +3.0; drop 1.66%; DRC 0;
                                           LVS pass; frozen pass (48 new flops on
                                           existing clock leaves); mutants 25 of 30
                                           (open), 17 of 20; 28 checks pass
=============== =========== ============== ============================================

The hash partition's ECO revision is the frozen partition, so its verdict
is the base's. Both tops read OPEN on the mutant score alone, each under
its own row in ``signoff/pending``. Shift-mode setup is +4,571 ps (slice),
+4,643 ps (hash partition), +6,255 ps (top) and +6,256 ps (ECO top); hold
in shift is the functional figure at every level.

Excerpts of the two tops' output:

::

   OPEN  mutants      1 of 2 items passed, 4701 s
           fail all: 83.333 % (at least 85), 25 of 30 caught ... [open: 25 of 30 caught (bar 26), ...]
   PASS  drc          3 of 3 items passed, 8029 s
           note: the deck ran on 259 of the die's 1292 windows; --seed draws others
   SIGNOFF OPEN chives_gbe (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

   PASS  frozen       6 of 6 items passed, 306 s
           note: clock_tree: frozen.except allows 48 changes
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN chives_gbe-eco (not signed off): 28 passed; open: mutants; not applicable: lock, antenna, rebuilt, faults, record

``runs/signoff.csv`` holds the figures that each of the five runs recorded
(``--record``).

The picture below is the ECO top as routed, generated by ``make
image-chives_gbe TOP_PNR_RESULTS=$PWD/build/chives_gbe/flow/results/asap7/chives_gbe/spill_counter
TOP_STAGE=6_final TOP_IMAGE_NAME=eco_top_routed`` (the small copy, at
``81ed21e``); the base's picture is the README's.

.. image:: eco_top_routed.png
   :width: 420

Own checks
----------

In the same ``make signoff``, on the clean checkout's layouts:

===================================== ==================================================
check                                 result
===================================== ==================================================
flat timing, base (``flat-timing``)   pass: func setup +8.2 ps SS, hold +9.1 ps FF;
                                      shift setup +6,241 ps, hold +9.1 ps
scan shift, every chain, every level  pass (``check-scan``)
four-state runs, RTL and routed top   pass (``check-xprop``, ``check-xprop-netlist``)
reset timing, latency, latency with   pass (``check-reset-timing``, ``check-latency``,
aliases                               ``check-latency-alias``)
floorplan checks of the three levels  pass
targets, slice and hash partition     pass (utilization, SLVT share)
targets, top                          open: outline 1.105:1 against about 1.2:1, listed
                                      in ``signoff/pending``; channels and SLVT pass
clock insertion report                pass
ECO slice: equivalence, scan,         pass
floorplan
ECO top: equivalence, scan            pass
ECO revision: bench with both changes pass (13 runs)
ECO revision: flat timing             pass: func setup +7.8 ps SS, hold +9.1 ps FF;
(``eco-flat-timing``, at ``81ed21e``) shift setup +6,241 ps, hold +9.1 ps
===================================== ==================================================

The ECO top's equivalence and scan checks ran at 15:12, on the ECO top as
built again at 15:10 with the fixed script.

The ECO top's first run
-----------------------

The first whole run of the ECO top in ``make signoff`` found what the
checks run one by one before had not:

::

   ERROR power        0 of 1 items passed, 1600 s
           error run: the parasitics do not fit the layout (instance
           u_status.copy\[82\]$_DFF_P_:SI not found)
   FAIL  parasitics   0 of 3 items passed, 1620 s
           fail SS: 105 of 44901 loaded nets have no or partial parasitics
           (unrouted or open?): _00018_, _00323_, clknet_leaf_12_clk, ...

Cause: the spill counter's ECO script created its 48 new flops under the
names that the synthesized netlist prints (``u_status.copy[82]$_DFF_P_``),
while the layout database holds a flattened register's brackets escaped
(``u_status.copy\[82\]$_DFF_P_``), as for every flop of the base. The
extracted parasitics then named pins that the netlist did not have, and
every net on a new flop's pin (its clock leaf, data, scan and output nets)
lost part of its parasitics. Detailed routing itself had closed with no
violation. Fix (``9a1188d``): new cells take the database's escaped form,
and a lookup of an instance tries both forms. The ECO top built again with
the same 198 cells added and 58 removed by the script and the same slack at
its own extraction (+27.58 ps setup, +5.02 ps hold); a partial run of the
fixed ECO top (``--only frozen,parasitics``) then passed both checks before
the whole run ended.

One command from a clean checkout
---------------------------------

``make signoff`` was later run as one command from a clean checkout of
``391d0cd`` with an empty ``build/``. The slice, the hash partition, the
ECO slice and the base top ended with the verdicts above. The ECO top ended
SIGNOFF FAIL on ``levels`` alone, and make exited with status 2. The check
read:

::

   gbe_slice: no run of its own has judged this GDS

The same run's ``power`` read 35.84 mW, against the 181.97 mW recorded for
the ECO top in ``runs/signoff.csv``, because each slice then counted with
its Liberty power alone. Its ``ir`` passed, but on an estimate that leaves
out the slices. ``record`` did not flag the power, since the target passed
``--record`` to every level and the figures were written instead of
compared.

Cause: at ``391d0cd`` the target started the ECO top's run beside the ECO
slice's run. The ECO top's ``levels`` and ``power`` read the ECO slice's
report in ``build/signoff/gbe_slice_eco``, which that run writes only when
it ends, so the ECO top found no result to read. The release's OPEN for the
ECO top came from its second run, which started alone at 15:13, after the
ECO slice's run had ended at 15:08. With the ECO slice's run finished,
``signoff run signoff/chives_gbe_eco.toml --only levels`` passes.

============ ===================================== ===================================
ECO top      release, second run alone             one command at ``391d0cd``
============ ===================================== ===================================
levels       pass (``gbe_hash`` and                FAIL (``gbe_slice``: no run of its
             ``gbe_slice_eco`` say PASS)           own has judged this GDS)
power        182 mW, each slice with the 36.53 mW  35.84 mW, the slices from Liberty
             of its own run                        alone
ir           pass, 1.66% VDD and 1.62% VSS         pass, on the estimate without the
                                                   slices
record       not applicable (``--record``)         not applicable (``--record``)
verdict      SIGNOFF OPEN                          SIGNOFF FAIL, make status 2
============ ===================================== ===================================

Fix:

- ``561a245``: a top's run starts only once its partitions' runs have ended
  with PASS or OPEN, the base top after the slice and the hash partition,
  the ECO top after the ECO slice and the hash partition. The ECO slice's
  run now starts as soon as ``make eco-layout`` is done, beside the slice
  and the hash partition, so the ECO top waits for a run that overlaps
  theirs. The job counts are those of the release.
- ``b80ff3d``: ``make signoff`` compares each level's figures with
  ``runs/signoff.csv``, so a power figure like the 35.84 mW above falls
  outside the record's 2% and fails. ``make signoff-record`` writes the
  figures, after a change that moves them.

``make signoff`` has not been run whole since these two commits.

Not run
-------

- ``lock`` reads not applicable in every run of the clean checkout, which
  has no copy of the specification's locked limits beside it to compare
  with. ``signoff lock`` in the working checkout at ``068abcb`` reads
  ``LOCK PASS`` (0 of 3 locked files missing or changed).
- ``signoff run --release`` was not run: it fails while any item is open.
- DRC reads 259 of the top's 1,292 windows, as sign-off draws them.
- ``make handoff-eco`` ran whole in the working checkout at ``81ed21e``
  (not in the clean checkout), and wrote the 12 views of each level of
  both revisions; its ECO layouts are the same, byte for byte in their
  DEF, as those of the clean checkout.
- ``make test``, as CI runs it (``.ci/run`` in a fresh clone with an empty
  HOME), passed its 12 checks at ``81ed21e``.
