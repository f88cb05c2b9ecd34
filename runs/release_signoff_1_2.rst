Release sign-off of 1.2
=======================

``make signoff`` as one command, from a fresh ``git clone`` of the
repository at ``7d95294`` with ``build/`` a link to a new, empty folder, so
that every level of both revisions was built again from the committed
files and then judged. The specification's locked limits stood beside the
checkout, so that ``lock`` was judged at every level. The slice, the hash
partition and the ECO slice were judged at the release bars
(``--release``), where only each level's design bench counts and nothing
may be open; the two tops by a plain run, since their mutant row stands
open in ``signoff/pending`` and an open item fails a release by rule.
Every run compared its main figures with ``runs/signoff.csv`` and wrote
none.

What was run
------------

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

The figures of the slice and the ECO slice that the new bench moves were
recorded before the run, by plain runs of their sign-off with ``--record
--only bench,power`` on the working build's layouts of release 1.1 at
``f2664c1`` and ``0e26555``. The bench figures of the engine's bench,
which the slices' design benches no longer print, were taken out of the
file by hand in the same commits. The tops' recorded power was not
written again: by the slices' figures the tops' power moves by under 1%,
inside the record's 2%. The tops' runs did not reach their record check.

The layouts are those of release 1.1: the final DEF files of the slice,
the hash partition, the base top, the ECO slice and the ECO top that the
clean checkout built are the same, byte for byte, as those of the working
build from which release 1.1's views and records were taken.

Verdicts
--------

=============== =========== ================= ============================================
level           revision    verdict           figures
=============== =========== ================= ============================================
gbe_slice       base        SIGNOFF PASS at   setup +43.7 ps SS, hold +8.7 ps FF; drop
                            the release bars  0.16% / 0.17%; mutants 26 of 30, 20 of 20
                                              by its own bench; coverage 99.6% / 98.4%;
                                              30 checks
gbe_hash        base        SIGNOFF PASS at   setup +4.3, hold +11.2; drop 0.15% /
                            the release bars  0.16%; mutants 28 of 30, 19 of 20;
                                              coverage 100% / 100%; 29 checks
gbe_slice_eco   ECO         SIGNOFF PASS at   194 added, 4 moved; setup +43.2, hold +8.7;
                            the release bars  mutants 27 of 30, 20 of 20 by its own
                                              bench; 31 checks
chives_gbe      base        not reached       26 checks passed, LVS among them;
                                              mutants open as listed (25 of 30); DRC
                                              unfinished
chives_gbe-eco  ECO         not reached       26 checks passed, frozen among them;
                                              mutants open as listed (25 of 30); DRC
                                              and LVS unfinished
=============== =========== ================= ============================================

Every partition level's ``lock``, ``record`` and ``rebuilt`` checks
passed. The two tops' ``lock`` and ``rebuilt`` passed; their ``record``
and ``levels`` checks come at the end of a run and were not reached. The
tops' slack, power and drop are those of checks that had passed: setup
and hold slack read the same as in release 1.1 by the flat timing of the
same run (below), and the drop reads 1.67% on VDD and 1.56% on VSS in both
tops against their 2.0% share (1.1: 1.65% and 1.55%), by the drop
analysis's own logs. The tops' total power is written only at the end of
a run, so it was not read.

The partitions' runs at the release bars:

::

   gbe_slice
   PASS  lock         2 of 2 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 2203 s
   PASS  bench        13 of 13 items passed, 2214 s
   PASS  power        3 of 3 items passed, 2362 s
   PASS  gatesim      20 of 20 items passed, 2772 s
   PASS  mutants      2 of 2 items passed, 3091 s
           pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gbe_slice: 30 passed; not applicable: frozen, antenna, levels, faults

   gbe_hash
   PASS  mutants      2 of 2 items passed
           pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
           pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   SIGNOFF PASS gbe_hash: 29 passed; not applicable: frozen, macros, antenna, levels, faults

::

   gbe_slice_eco
   PASS  mutants      2 of 2 items passed, 3283 s
           pass all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS gbe_slice_eco: 31 passed; not applicable: antenna, levels, faults

At the release bars the bars of 26 of 30 and 14 of 20 read as 85% and
70%. The slice's survivors are 8, 21, 26 and 29 and the ECO slice's 8, 22
and 29, with the causes given in the run record *Mutant scores of the
testbench*. The hash partition's design bench is the engine's bench with
the partition as ``dut.u_hash``, as before; it meets every release bar on
that bench alone (28 of 30, 19 of 20, 100% of lines and branches, gate
simulation of both netlists from four starts in each of the twelve runs).
The same run at the release bars on the working build at ``d5badf5``
read the same.

Power
-----

The slice's power now comes from its own bench's workload run, which
offers one slice what it receives in the engine's spread run (run record
*Testbench runs*, Slice workload):

=============== ========================= =====================
level           release 1.1               release 1.2
=============== ========================= =====================
gbe_slice       36.49 mW (engine, spread) 36.89 mW (workload)
gbe_slice_eco   36.53 mW (engine, spread) 36.94 mW (workload)
chives_gbe      181.5 mW                  not read (run unfinished)
chives_gbe-eco  181.7 mW                  not read (run unfinished)
=============== ========================= =====================

The slice's figure rose by 1.1%, under the 5% that would call for a cause
of its own. Each top's ``power`` check passed, counting
each slice with its own run's power (36.89 mW, ECO 36.94 mW) and the hash
partition with 13.03 mW, and its ``ir`` check passed within the top's 2.0%
share (1.67% and 1.56%). By the slices' figures alone the top's power
should be about 1.6 mW (0.9%) above release 1.1's; that is our estimate,
not a figure of this run.

Excerpts of the tops' output as it stood when the run was stopped:

::

   chives_gbe
   PASS  ir           2 of 2 items passed, 2093 s
   OPEN  mutants      1 of 2 items passed, 2366 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  lvs          7 of 7 items passed, 2882 s

   chives_gbe_eco
   PASS  frozen       6 of 6 items passed, 394 s
   PASS  ir           2 of 2 items passed, 2186 s
   OPEN  mutants      1 of 2 items passed, 2287 s

The layout picture of the base top is that of release 1.1
(``top_routed.png``), since the final DEF is the same byte for byte.

.. image:: top_routed.png
   :width: 420

Own checks
----------

In the same ``make signoff``, on the clean checkout's layouts, every own
check passed, with the same figures as in release 1.1:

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

Not run
-------

- The tops' runs did not end: both tops' DRC, the ECO top's LVS, and
  both tops' ``levels``, ``goals`` and ``record`` checks were not reached
  before the run was stopped, so their verdicts and ``make signoff``'s
  status were not seen. Each top's DRC reads 264 windows, one a job on
  seven jobs, beside the other top's run; at the rate seen (26 windows in
  the first 12 minutes) it would have needed about two hours.
- The tops were not run with ``--release``: their mutant row is open, and
  an open item fails a release.
- DRC reads a sample of each level's windows, as sign-off draws them.
- ``make handoff-eco`` was not run as a target of its own in the clean
  checkout: ``make signoff`` built the views of both revisions on the way,
  and each level's ``rebuilt`` check compared the committed views with them.
