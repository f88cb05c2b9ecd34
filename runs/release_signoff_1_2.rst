Release sign-off of 1.2
=======================

Release 1.2 was judged by ``make signoff`` as one command, each time from a
fresh ``git clone`` of the repository with ``build/`` a link to a new,
empty folder, so that every level of both revisions was built again from
the committed files and then judged. The specification's locked limits
stood beside the checkout, so that ``lock`` was judged at every level. The
slice, the hash partition and the ECO slice were judged at the release
bars (``--release``), where only each level's design bench counts and
nothing may be open; the two tops by a plain run, since their mutant row
stands open in ``signoff/pending`` and an open item fails a release by
rule. Every run compared its main figures with ``runs/signoff.csv`` and
wrote none.

Two such runs were made. The first, at ``7d95294``, was stopped with its
session while both tops were in their DRC, so the tops' verdicts and the
status of ``make signoff`` were not seen. The second, at ``f39a8fe``, on a
new machine, ran to its end: SIGNOFF PASS at the release bars for the
slice, the hash partition and the ECO slice, SIGNOFF OPEN for both tops on
their mutant row alone, every own check passed, and ``make signoff`` ended
with status 0. Between the two commits only documents, records and the
slice bench's ``+second_cycle`` option changed; the option is off unless
asked for and only ``make bench-slice-second-cycle`` asks for it, and it
has its row in ``signoff/pending``. Release 1.2 is ``f39a8fe``, the
checkout of the complete run.

Complete run at ``f39a8fe``
---------------------------

=========== ============================================================
time (UTC)  step
=========== ============================================================
11:44       clone at ``f39a8fe``; ``make signoff`` started: synthesis
            and layout of every level and the base's hand-off views
12:04       base layout done; slice and hash partition sign-off started
            at the release bars, ECO layout beside them
12:10       ECO slice sign-off started at the release bars
12:29       hash partition: SIGNOFF PASS
12:30       ``signoff lock`` in the clone: LOCK PASS (0 of 3 locked
            files missing or changed)
12:57       slice: SIGNOFF PASS; base top sign-off started
13:00       ECO slice: SIGNOFF PASS; ECO top sign-off and the own
            checks started
13:09       own checks ended, all passed
14:47       base top: SIGNOFF OPEN, on the mutant row alone
14:54       ECO top: SIGNOFF OPEN, on the mutant row alone; ``make
            signoff`` ended with status 0
=========== ============================================================

Each top's DRC, on 264 windows, ended 6,599 s (base) and 6,784 s (ECO)
after the start of that top's run, with the other top's run beside it and
seven jobs each.

Verdicts
~~~~~~~~

=============== =========== ================= ============================================
level           revision    verdict           figures
=============== =========== ================= ============================================
gbe_slice       base        SIGNOFF PASS at   setup +43.7 ps SS, hold +8.7 ps FF; drop
                            the release bars  0.17%; mutants 26 of 30, 20 of 20 by its
                                              own bench; coverage 99.6% / 98.4%; 30
                                              checks
gbe_hash        base        SIGNOFF PASS at   setup +4.3, hold +11.2; drop 0.16%;
                            the release bars  mutants 28 of 30, 19 of 20; coverage 100%
                                              / 100%; 29 checks
gbe_slice_eco   ECO         SIGNOFF PASS at   194 added, 4 moved; setup +43.2, hold +8.7;
                            the release bars  mutants 27 of 30, 20 of 20 by its own
                                              bench; 31 checks
chives_gbe      base        SIGNOFF OPEN      setup +20.2, hold +5.9; drop 1.67% VDD,
                            (plain run)       1.56% VSS (2.0% share); DRC 0 on 264
                                              windows; LVS pass; power 183.1 mW;
                                              mutants 25 of 30 (open), 17 of 20; 30
                                              checks pass
chives_gbe-eco  ECO         SIGNOFF OPEN      197 added, 0 moved; setup +20.2, hold
                            (plain run)       +6.7; drop 1.67% / 1.57%; DRC 0; LVS
                                              pass; frozen pass; power 183.3 mW;
                                              mutants 25 of 30 (open), 17 of 20; 31
                                              checks pass
=============== =========== ================= ============================================

Drop is the worst static drop over the supply, by each level's ``ir``
check and, for the tops' VSS, by the drop analysis's own log. Every
level's ``lock``, ``record`` and ``rebuilt`` checks passed, and the tops'
``levels`` and ``goals`` passed. Each top read OPEN on its mutant row
alone, under its own row in ``signoff/pending``, with the same five
survivors as in release 1.1 (2, 6, 9, 17 and 22).

Excerpts of the output:

::

   gbe_slice
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 8 s
   PASS  mutants      2 of 2 items passed, 3137 s
           all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
           control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gbe_slice: 30 passed; not applicable: frozen, antenna, levels, faults

   gbe_hash
   PASS  mutants      2 of 2 items passed, 1452 s
           all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
           control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gbe_hash: 29 passed; not applicable: frozen, macros, antenna, levels, faults

   gbe_slice_eco
   PASS  frozen       6 of 6 items passed, 268 s
   PASS  mutants      2 of 2 items passed, 2986 s
           all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
           control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gbe_slice_eco: 31 passed; not applicable: antenna, levels, faults

::

   chives_gbe
   PASS  power        4 of 4 items passed, 1256 s
           note: each gbe_hash counts with the 13.03 mW of its own run
           note: each gbe_slice counts with the 36.89 mW of its own run
   PASS  ir           2 of 2 items passed, 1694 s
   OPEN  mutants      1 of 2 items passed, 1942 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  lvs          7 of 7 items passed, 2460 s
   PASS  drc          3 of 3 items passed, 6599 s
           note: the deck ran on 264 of the die's 1320 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN chives_gbe (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, faults

   chives_gbe_eco
   PASS  frozen       6 of 6 items passed, 302 s
   OPEN  mutants      1 of 2 items passed, 1977 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 6784 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN chives_gbe-eco (not signed off): 31 passed; open: mutants; not applicable: antenna, faults

   sign-off of chives_gbe_eco ended 14:54:15, status 0
   MAKE EXIT 0

The last line is printed by the shell line that ran the target (``make
signoff; echo MAKE EXIT $?``). At the release bars the bars of 26 of 30 and 14 of 20 read as
85% and 70%. The slice's survivors are 8, 21, 26 and 29 and the ECO
slice's 8, 22 and 29, with the causes given in the run record *Mutant
scores of the testbench*. The hash partition's design bench is the
engine's bench with the partition as ``dut.u_hash``, as before; it meets
every release bar on that bench alone (28 of 30, 19 of 20, 100% of lines
and branches, gate simulation of both netlists from four starts in each of
the twelve runs).

Power
~~~~~

The slice's power comes from its own bench's workload run, which offers
one slice what it receives in the engine's spread run (run record
*Testbench runs*, Slice workload). Each top counts each slice with that
run's power and the hash partition with 13.03 mW:

=============== ========================= =========================
level           release 1.1               release 1.2 (``f39a8fe``)
=============== ========================= =========================
gbe_slice       36.49 mW (engine, spread) 36.89 mW (workload)
gbe_slice_eco   36.53 mW (engine, spread) 36.94 mW (workload)
chives_gbe      181.5 mW                  183.1 mW
chives_gbe-eco  181.7 mW                  183.3 mW
=============== ========================= =========================

The slice's figure rose by 1.1% and each top's by 0.9%, under the 5% that
would call for a cause of its own; the tops' rise is the four slices'
0.40 mW each (1.6 mW). Each top's recorded power of 1.1 lies within the
``record`` check's 2%, and its ``ir`` check passed within its 2.0% share.

Layouts
~~~~~~~

The layouts are those of release 1.1. The first run compared the final
DEF files of the slice, the hash partition, the base top, the ECO slice
and the ECO top with those of release 1.1's working build and found them
the same, byte for byte. That build did not survive the change of machine,
so the second run's DEF files were not compared with it; every level's
``rebuilt`` check found the LEF and the three Liberty views that the run
built from its layout the same as those committed in ``views/`` from
release 1.1's working build. The second run's final DEF files, by
``sha256sum``:

::

   27ff84dbb59a483354758e80188d778febd875482c64f834f91bc7aca2a8e3e5  gbe_slice/flow/results/asap7/gbe_slice/base/6_final.def
   3fa87eacbab448f974f1d18addfb0ce9ff4f30d759d430e8aa4dcdda65fc49f6  gbe_hash/flow/results/asap7/gbe_hash/base/6_final.def
   6a4f3de2c9a85cedacdaedb1047f3ba948228108d83bab472a8af39cb2d28050  chives_gbe/flow/results/asap7/chives_gbe/base/6_final.def
   f645e720739aeae46573a166b9220b6290edfe4e7c192aac993c5c02b3b25b0c  gbe_slice/flow/results/asap7/gbe_slice/eco_saturating_sum/6_final.def
   50c36400e998b3f97918224da0b31406b3063b51c4e65021ea633f3372f960f6  chives_gbe/flow/results/asap7/chives_gbe/spill_counter/6_final.def

The picture of the routed base top drawn from this run's database (``make
image-chives_gbe TOP_STAGE=6_final``) is the same, pixel for pixel, as the
committed ``top_routed.png`` of release 1.1 (ImageMagick's ``compare
-metric AE``: 0 pixels differ; the files differ only in the dates that
the PNG holds), so the committed picture stands:

.. image:: top_routed.png
   :width: 420

Own checks
~~~~~~~~~~

In the same ``make signoff``, on the clean checkout's layouts, every own
check passed, with the same figures as in release 1.1 and in the first
run:

===================================== ==================================================
check                                 result
===================================== ==================================================
targets of the three levels           pass: the top 395.874 x 329.94 um, 1.200:1
flat timing, base (``flat-timing``)   pass: func setup +20.6 ps SS, hold +4.4 ps FF;
                                      shift setup +6,234.5 ps, hold +4.4 ps
floorplan checks of the three levels  pass
scan shift, every chain, every level  pass (``check-scan``)
four-state runs, RTL and routed top   pass (``check-xprop``, ``check-xprop-netlist``)
reset timing, latency, latency with   pass
aliases
clock insertion report                pass
ECO slice: equivalence, scan,         pass
floorplan
ECO top: equivalence, scan            pass
ECO revision: flat timing             pass: func setup +20.5 ps SS, hold +2.5 ps FF
ECO revision: bench with both changes pass
===================================== ==================================================

First run, at ``7d95294``
-------------------------

=========== ============================================================
time (UTC)  step
=========== ============================================================
06:32       clone at ``7d95294``; ``signoff lock``: LOCK PASS (0 of 3
            locked files missing or changed); ``make signoff`` started:
            synthesis and layout of every level and the base's hand-off
            views
06:57       base layout done; slice and hash partition sign-off started
            at the release bars, ECO layout beside them
07:03       ECO slice sign-off started at the release bars
07:22       hash partition: SIGNOFF PASS
07:49       slice: SIGNOFF PASS; base top sign-off started
07:58       ECO slice: SIGNOFF PASS; ECO top sign-off and the own
            checks started
08:09       own checks ended, all passed
08:26       base top: every check but DRC done (LVS pass, mutants
            open as listed); DRC started on its 264 windows
08:38       26 of the base top's 264 DRC windows done, none of the ECO
            top's; the ECO top's checks done but DRC and LVS
08:45       these records were written from the run as it stood, 29
            of the base top's DRC windows and 1 of the ECO top's
            done; the run ends with this session, before either top's
            DRC, so ``make signoff`` did not end
=========== ============================================================

In that run the slice, the hash partition and the ECO slice passed at the
release bars with the figures above, every own check passed with the same
figures, and the five final DEF files equalled those of release 1.1's
working build. The tops had passed every check that they had reached but
their open mutant row (26 checks each, the base top's LVS among them,
drop 1.67% and 1.56%) when the run was stopped.

The figures of the slice and the ECO slice that the new bench moves were
recorded before the first run, by plain runs of their sign-off with
``--record --only bench,power`` on the working build's layouts of release
1.1 at ``f2664c1`` and ``0e26555``. The bench figures of the engine's
bench, which the slices' design benches no longer print, were taken out of
the file by hand in the same commits. The tops' recorded power was not
written again: by the slices' figures the tops' power moves by under 1%,
inside the record's 2%, and the second run's ``record`` checks passed on
it.

Not run
-------

- The tops were not run with ``--release``: their mutant row is open, and
  an open item fails a release.
- DRC reads a sample of each level's windows, as sign-off draws them (264
  of the top's 1,320).
- The second run's DEF files were not compared with release 1.1's working
  build, which was no longer there (above).
- ``make handoff-eco`` was not run as a target of its own in the clean
  checkout: ``make signoff`` built the views of both revisions on the way,
  and each level's ``rebuilt`` check compared the committed views with them.
- ``make bench-slice-second-cycle`` is not part of ``make signoff``; it
  stands as a listed miss (run record *Testbench runs*, Slice bench).
