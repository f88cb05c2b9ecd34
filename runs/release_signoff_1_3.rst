Release sign-off of 1.3
=======================

Release 1.3 was judged by ``make signoff`` as one command from a fresh
``git clone`` of the repository with ``build/`` a link to a new, empty
folder, so that every level of both revisions, the dispatch credit and the
other late changes included, was built again from the committed files and
then judged. The specification's locked limits stood beside the checkout,
so that ``lock`` was judged at every level. The slice, the hash partition
and the ECO slice were judged at the release bars (``--release``), where
only each level's design bench counts and nothing may be open, and the two
tops by a plain run, since their mutant row stands open in
``signoff/pending``. Every run compared its main figures with
``runs/signoff.csv``, which plain runs of the slice and the ECO slice with
``--record`` had written beforehand (run record *Dispatch credit*), and
wrote none.

A first run, at ``376ad07``, stopped after 16 minutes in the layout step:
``make views-chives_gbe`` found no LEF of the routed base slice, because
the base slice's hand-off views now come from the change's layout and
nothing else wrote the base's own abstract, which the top's frozen layout
takes. ``make layout`` writes it again since ``a69349c``, and the second
run, at ``a69349c``, is the one recorded here. Between the two commits
only that line of ``mk/signoff.mk`` and documents changed.

Run at ``a69349c``
------------------

=========== ============================================================
time (UTC)  step
=========== ============================================================
18:17       clone at ``a69349c``; ``signoff lock``: LOCK PASS (0 of 3
            locked files missing or changed); ``make signoff`` started:
            synthesis and layout of every level, the dispatch credit on
            the routed slice, and the base's hand-off views
18:40       base layout done; slice and hash partition sign-off started
            at the release bars, ECO layout beside them
18:46       ECO slice sign-off started at the release bars
19:00       hash partition: SIGNOFF PASS
19:25       slice: SIGNOFF PASS; base top sign-off started
19:32       ECO slice: SIGNOFF PASS; ECO top sign-off and the own
            checks started
19:45       own checks ended, all passed
21:01       base top: SIGNOFF OPEN, on the mutant row alone
21:07       ECO top: SIGNOFF OPEN, on the mutant row alone; ``make
            signoff`` ended with status 0
=========== ============================================================

Each top's DRC, on 264 windows, ended 5,789 s (base) and 5,686 s (ECO)
after the start of that top's run.

Verdicts
~~~~~~~~

=============== =========== ================= ============================================
level           revision    verdict           figures
=============== =========== ================= ============================================
gbe_slice       base        SIGNOFF PASS at   dispatch credit: 11 added, 0 moved,
                            the release bars  frozen pass; setup +43.7 ps SS, hold
                                              +7.5 ps FF; drop 0.17%; mutants 26 of 30,
                                              20 of 20 by its own bench; coverage
                                              99.6% / 98.4%; power 36.9 mW; 31 checks
gbe_hash        base        SIGNOFF PASS at   setup +4.3, hold +11.2; drop 0.16%;
                            the release bars  mutants 28 of 30, 19 of 20; coverage 100%
                                              / 100%; 29 checks
gbe_slice_eco   ECO         SIGNOFF PASS at   193 added, 5 moved on the fixed slice,
                            the release bars  frozen pass; setup +44.4, hold +7.5;
                                              mutants 27 of 30, 20 of 20 by its own
                                              bench; power 36.9 mW; 31 checks
chives_gbe      base        SIGNOFF OPEN      setup +20.2, hold +5.9; drop 1.67% (2.0%
                            (plain run)       share); DRC 0 on 264 windows; LVS pass;
                                              power 183.1 mW; spread 997, collide
                                              14.9; mutants 25 of 30 (open), 17 of
                                              20; 30 checks pass
chives_gbe-eco  ECO         SIGNOFF OPEN      197 added, 0 moved; setup +20.2, hold
                            (plain run)       +6.7; drop 1.67%; DRC 0; LVS pass;
                                              frozen pass; power 183.3 mW; mutants 25
                                              of 30 (open), 17 of 20; 31 checks pass
=============== =========== ================= ============================================

Each level's ``lock``, ``record`` and ``rebuilt`` checks passed. The
slices' mutant survivors are 8, 21, 26 and 29, those of release 1.2 (run
record *Mutant scores of the testbench*); the draw of the patched RTL put
no mutant on the ready credit.

::

   SIGNOFF PASS gbe_hash: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS gbe_slice: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS gbe_slice_eco: 31 passed; not applicable: antenna, levels, faults
   PASS  frozen       6 of 6 items passed, 237 s
           note: clock_tree: frozen.except allows 2 changes
   SIGNOFF OPEN chives_gbe (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, faults
   SIGNOFF OPEN chives_gbe-eco (not signed off): 31 passed; open: mutants; not applicable: antenna, faults
   MAKE EXIT 0 Mon Dec 21 21:07:49 UTC 2026

The tops' mutant survivors are 2, 6, 9, 17 and 22, as in release 1.2, so
their rows in ``signoff/pending`` stand as written. The tops' figures equal
release 1.2's but for the engine bench's spread (997 rows a kilocycle
against 999) and clustered (754 against 760), both within the record's 2%
(run record *Dispatch credit*, Engine and flat timing).

Layouts
~~~~~~~

The final DEF files of the run, by ``sha256sum``:

::

   27ff84dbb59a483354758e80188d778febd875482c64f834f91bc7aca2a8e3e5  gbe_slice/.../base/6_final.def
   dbbc96fdb090527fa33c90bdda0907dced1543bad16f6db6a010bd5cd4fac4e7  gbe_slice/.../eco_dispatch_credit/6_final.def
   3fa87eacbab448f974f1d18addfb0ce9ff4f30d759d430e8aa4dcdda65fc49f6  gbe_hash/.../base/6_final.def
   6a4f3de2c9a85cedacdaedb1047f3ba948228108d83bab472a8af39cb2d28050  chives_gbe/.../base/6_final.def
   bce932733f88247b2317a0103ce19043bfb42b2c1e864d2aafcdd2480213a433  gbe_slice/.../eco_saturating_sum/6_final.def
   50c36400e998b3f97918224da0b31406b3063b51c4e65021ea633f3372f960f6  chives_gbe/.../spill_counter/6_final.def

The routed base slice, the hash partition and both tops are those of
release 1.2, byte for byte (run record *Release sign-off of 1.2*, Layouts).
The slice with the dispatch credit and the ECO slice equal those of the
working build in which the change was made and recorded (run record
*Dispatch credit*). Every level's ``rebuilt`` check found the committed
LEF and Liberty views equal to those the run built.

The picture of the routed base top drawn from this run's database (``make
image-chives_gbe TOP_STAGE=6_final``) is the same, pixel for pixel, as the
committed ``top_routed.png`` (ImageMagick's ``compare -metric AE``: 0), so
the committed picture stands. It is drawn from the top's DEF, in which the
slices are abstracts; the picture of the change inside the slice is in the
run record *Dispatch credit*.

.. image:: top_routed.png
   :width: 420

Own checks
~~~~~~~~~~

In the same ``make signoff`` every own check passed:

===================================== ==================================================
check                                 result
===================================== ==================================================
targets of the three levels           pass
flat timing, base (``flat-timing``)   pass: func setup +20.6 ps SS, hold +2.8 ps FF;
                                      shift setup +6,234.5 ps, hold +2.8 ps
floorplan checks of the three levels  pass
scan shift, every chain, every level  pass (``check-scan``), the slices' netlists with
                                      the dispatch credit
four-state runs, RTL and routed top   pass (``check-xprop``, ``check-xprop-netlist``)
reset timing, latency, latency with   pass
aliases
clock insertion report                pass
dispatch credit: equivalence, scan,   pass (``eco-equiv-dispatch_credit``,
floorplan                             ``eco-scan-dispatch_credit``,
                                      ``eco-floorplan-dispatch_credit``)
engine's bench, slice bench and RTL   pass (``eco-engine-bench-dispatch_credit``:
checks on the RTL with the dispatch   spread 997, collide 14.9, clustered 754 rows;
credit                                ``eco-bench-slice-dispatch_credit``,
                                      ``eco-rtl-checks-dispatch_credit``)
second-cycle runs                     pass (``bench-slice-second-cycle``: mixed_keys,
                                      held_results, aliases)
ECO slice: equivalence, scan,         pass
floorplan
ECO top: equivalence, scan            pass
ECO revision: flat timing             pass: func setup +20.5 ps SS, hold +2.8 ps FF
ECO revision: bench with every change pass
===================================== ==================================================

``bench-slice-second-cycle`` stood in ``signoff/pending`` as a listed miss
during the run and passed, so its row was taken out after the run.

Not run
-------

- No run at ``--release`` for the tops, whose open mutant row fails a
  release by rule.
- The tops were not laid out again on the fixed slice's Liberty for this
  run; their layouts are release 1.2's (run record *Dispatch credit*,
  Tops).
- The slice bench's second-cycle runs are not among the sign-off command's
  bench runs; they ran as an own check.
