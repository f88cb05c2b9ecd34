Release sign-off of 1.1
=======================

``make signoff`` as one command, from a fresh ``git clone`` of the
repository with ``build/`` a link to a new, empty folder, so that every
level of both revisions was built again from the committed files and then
judged. The target compared each level's main figures with
``runs/signoff.csv`` (``record``) and wrote none.

What was run
------------

=========== ============ ====================================================
time (UTC)  commit       step
=========== ============ ====================================================
22:40       ``feb3525``  ``make signoff`` started: synthesis and layout of
                         every level and the base's hand-off views
22:45       ``07a4e06``  checkout brought to this commit, which changes
                         ``runs/signoff.csv`` alone (the tops' figures
                         recorded on the same layouts, below), while the
                         hash partition was being laid out and before any
                         sign-off run had started
23:02                    base layout done; slice and hash partition
                         sign-off started, ECO layout beside them
23:08                    ECO slice sign-off started
23:24                    hash partition: SIGNOFF PASS
23:38                    slice: SIGNOFF PASS; base top sign-off started
23:42                    ECO slice: SIGNOFF PASS; ECO top sign-off and the
                         own checks started
23:53                    own checks ended, all passed
01:50                    base top: SIGNOFF OPEN
01:56                    ECO top: SIGNOFF OPEN; ``make signoff`` ended
                         with status 0
=========== ============ ====================================================

Each top started only once its partitions' runs had passed, as the target
now orders them. The layouts that the clean checkout built are the ones
from which the committed views and the tops' recorded figures were taken:
the base and ECO tops' final DEF files, the top's LEF and its slow Liberty
are the same, byte for byte, as those of the working build.

The tops' rows of ``runs/signoff.csv`` were written before this run by
partial runs of each top's sign-off with ``--record`` on the working
build's layouts (``--only size,routing,power,ir,slack,constrained,
exceptions,levels``, the ECO top with ``frozen`` as well, and ``--only
placement``). The partitions' own runs from the release 1.0 sign-off stood
beside them, so that each top took its slices' and hash partition's power
from those runs. The working build had written the slice's and the ECO
slice's GDS again, the same but for the dates inside, so the GDS files
that those runs had judged were copied back first, and every input of the
three partition runs then matched by its checksum. This run's ``record``
check compared every level's figures with the file.

Verdicts
--------

=============== =========== ============== ============================================
level           revision    verdict        figures
=============== =========== ============== ============================================
gbe_slice       base        SIGNOFF PASS   setup +43.7 ps SS, hold +8.7 ps FF; drop
                                           0.18%; mutants 26 of 30, 20 of 20; 29 checks
gbe_hash        base        SIGNOFF PASS   setup +4.3, hold +11.2; drop 0.16%; mutants
                                           28 of 30, 19 of 20; 28 checks
chives_gbe      base        SIGNOFF OPEN   setup +20.2, hold +5.9; drop 1.65% (2.0%
                                           share); DRC 0 on 264 windows; LVS pass;
                                           mutants 25 of 30 (open), 17 of 20; 29
                                           checks pass
gbe_slice_eco   ECO         SIGNOFF PASS   194 added, 4 moved, 64 resized, 26 removed;
                                           setup +43.2, hold +8.7; drop 0.18%;
                                           mutants 27 of 30, 20 of 20; 30 checks
chives_gbe-eco  ECO         SIGNOFF OPEN   197 added, 0 moved, 2 resized, 57 removed;
                                           setup +20.2, hold +6.7; drop 1.66%; DRC 0;
                                           LVS pass; frozen pass; mutants 25 of 30
                                           (open), 17 of 20; 30 checks pass
=============== =========== ============== ============================================

Every level's ``record`` and ``rebuilt`` checks passed: its figures lie
within 2% of ``runs/signoff.csv``, and the committed views in ``views/``
equal the views that the run built. Both tops read OPEN on the mutant score
alone, each under its own row in ``signoff/pending``, with the same five
survivors as in release 1.0. Shift-mode setup is +4,571 ps (slice),
+4,643 ps (hash partition), +6,242 ps (top) and +6,255 ps (ECO top). The
top's power is 181.5 mW (ECO 181.7 mW), each slice and the hash partition
counted with their own runs' power.

Excerpts of the two tops' output:

::

   PASS  drc          3 of 3 items passed, 7896 s
           note: the deck ran on 264 of the die's 1320 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1584 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN chives_gbe (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, antenna, faults

   PASS  frozen       6 of 6 items passed, 322 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF OPEN chives_gbe-eco (not signed off): 30 passed; open: mutants; not applicable: lock, antenna, faults

The picture is the base top as routed in this run's layout (the same DEF
as the working build's, drawn by ``make image-chives_gbe TOP_STAGE=6_final
TOP_IMAGE_NAME=top_routed``).

.. image:: top_routed.png
   :width: 420

Own checks
----------

In the same ``make signoff``, on the clean checkout's layouts, every own
check passed:

===================================== ==================================================
check                                 result
===================================== ==================================================
targets, top                          pass: 395.874 x 329.94 um, 1.200:1; horizontal
                                      arm 70.2 um with 14.7% logic, vertical arm
                                      34.38 um with 9.3%; channels 3.36 to 12.0 um
targets, slice and hash partition     pass (utilization, SLVT share)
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

The worst hold of the flat engine, in both revisions, is on the ingress
ports (``in_tdata[510]``), and its worst setup on the hash partition's
record outputs into the tracker (run record *Top outline of release 1.1*).

Not run
-------

- ``lock`` reads not applicable in every run of the clean checkout, which
  has no copy of the specification's locked limits beside it. ``signoff
  lock`` in the working checkout reads LOCK PASS (0 of 3 locked files missing or changed).
- ``signoff run --release`` was not run: it fails while any item is open.
- DRC reads 264 of the top's 1,320 windows, as sign-off draws them.
- ``make handoff-eco`` was not run as a target of its own in the clean
  checkout: ``make signoff`` built the views of both revisions on the way,
  and each level's ``rebuilt`` check compared the committed views with them.
