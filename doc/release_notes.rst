Release notes
=============

Release 1.0
-----------

Release 1.0, tagged ``v1.0``, is the first delivery of Chives-GBE to chip
integration: the hard block ``chives_gbe`` with its partitions
``gbe_hash`` and ``gbe_slice``, in two revisions.

- Base: the frozen design of the run record *Netlist freeze*.
- ECO: the base layout with the two late changes, the saturating SUM in
  the slice and the arena spill counter on the register ring of the top,
  each a script on the routed base (run records *ECO of the saturating SUM*
  and *Spill counter ECO on the routed top*).

*Hand-off* in this folder says what each view holds, and ``make handoff``
and ``make handoff-eco`` build the two sets from the committed files.

Sign-off status
~~~~~~~~~~~~~~~

The block is not signed off. ``make signoff`` from a clean checkout (run
record *Release sign-off*) gives:

================ ================ ================
level            base             ECO revision
================ ================ ================
``gbe_slice``    SIGNOFF PASS     SIGNOFF PASS
``gbe_hash``     SIGNOFF PASS     as frozen
``chives_gbe``   SIGNOFF OPEN     SIGNOFF OPEN
================ ================ ================

Worst slack at the top is +28.8 ps of setup at SS and +4.4 ps of hold at
FF in the base, +30.5 ps and +3.0 ps in the ECO revision; the flat engine
reads +8.2 ps and +9.1 ps in the base and +7.8 ps and +9.1 ps in the ECO
revision. Both tops pass DRC, LVS, power and drop (1.65% and 1.66% of the
supply against their 2.0% share).

An OPEN level passes every check but those that stand in
``signoff/pending`` with their figures and causes. ``signoff run
--release`` was not run, since it fails while any item is open.

Open items
~~~~~~~~~~

- The top's mutant score is 25 of 30 against 26 in both revisions; the
  survivors are a long counter and four mutants that no stimulus within
  the interface reaches (run record *Mutant scores of the testbench*).
- The top's outline is 1.105:1 against about 1.2:1 (run record *Top
  congestion and outline*).
- The ingress window misses our aim of 20 ps on both sides on two ports,
  while meeting timing (run record *Ingress window*).
- The top's ECO adds 199 cells against the limit of 200.
- SRAM timing and power rest on typical views only.

The README lists these with their figures, and the hand-off note the
limits that a user of the block meets.

Rebuilding
~~~~~~~~~~

The README lists the tools. ``make signoff`` rebuilds every level of both
revisions and runs sign-off and the own checks on each, in about four
hours on 15 cores; ``make handoff-eco`` then gathers the views of both
revisions.
