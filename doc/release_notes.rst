Release notes
=============

After release 1.3
-----------------

These changes follow release 1.3 and are not released. They change the
top's RTL in both revisions; the partitions' RTL and layouts stay as they
are.

- The status snapshot's handshake is reset with the ring side, by the ring
  reset brought into the core domain through a two-flop synchronizer, and a
  core reset only pauses its core side. A core reset shorter than the
  handshake's round trip had let the ring side copy the holding register
  within a core period of its reload, so that one read could mix two
  snapshots (run record *Status snapshot after a short core reset*).
- The configuration handshake's acknowledge synchronizer has no reset, so
  that a core reset no longer makes the core forget an acknowledge that
  the ring side holds.
- Both tops were laid out again by their flow from the new netlist. The
  spill counter's script puts the buffer of a far net at its loads with
  repeaters on the way, and adds 199 cells on the new base top.
- The engine's bench gains the run ``status_reset`` with a monitor of both
  handshakes, and a unit bench of the status snapshot runs core resets of
  1 to 15 cycles (``make check-status-reset``).
- The engine's bench gains seven generated spread runs of 256 random keys,
  which differ in the keys' lengths, and ``make check-spread-keys`` runs
  each on 1,024 key sets. Keys of at most 16 bytes take 999 to 1,000 rows a
  kilocycle (``make eco-spread-full-rate``). The five mixes with longer
  keys fall under 995 at some or all key sets, to 908 for 48-byte keys
  over 1,024 key sets (the least seen, not a bound), a listed
  miss in both revisions (``make eco-spread-long-keys``; *Chives-GBE
  interface*, Timing at the ports).
- The bench's ``ring_registers`` run checks that each configuration write
  changes its own register alone: it sets the five configuration
  registers to all ones or all zeros, writes one to the other value and
  reads all six back.
- The waivers of the spare accumulator bits name bits 105 to 127 one by
  one, so that they no longer cover payload bits 11 and 12.
- *Chives-GBE interface*, the integration notes and the specification say
  what ``ROWS`` counts, each reset's least low time, the time to the next
  stream, the end of ``STATUS`` bit 1, the age of a snapshot, a node's
  latency, a held egress, a stopped core clock and a configuration written
  between streams.

``make signoff`` as one command from a clean checkout at ``0ac1424`` (run
record *Testbench runs*, Sign-off with the configuration writes)
gives SIGNOFF PASS at the release bars for ``gbe_slice``,
``gbe_hash`` and ``gbe_slice_eco``, and SIGNOFF OPEN for ``chives_gbe``
and ``chives_gbe-eco`` on their mutant row alone, and ends with status 0.

Release 1.3
-----------

Release 1.3 fixes the slice's ready flag for rows offered in the second
cycle after ``dispatch_ready``, which *Chives-GBE interface* (Dispatch)
allows and the top's tracker never does. The frozen RTL and scripts stay as
they are, and the fix is a late change in both revisions (run record
*Dispatch credit*):

- ``eco/dispatch_credit/rtl.patch`` counts every grant whose row can still
  come, the open grant of two cycles before among them, found from the
  input register (*Chives-GBE specification*, Input queue credit). Two flops
  are new.
- ``eco/dispatch_credit/eco.tcl`` takes it into the routed base slice: 11
  cells added and none moved, the floorplan, pins, macros, grid and clock
  tree kept (``[frozen]`` in ``signoff/gbe_slice.toml``). The base
  revision's slice is this layout.
- The ECO slice is that slice with the saturating SUM, its script run again
  (193 cells added and 5 moved against the fixed slice). Both tops keep the
  layout of release 1.1, their DEFs byte for byte, with the fixed slices in
  their GDS, hand-off views and sign-off.
- The slice bench, patched in ``eco/dispatch_credit``, offers each row in
  the first or the second cycle at random, its port monitor gives each row
  the oldest open grant, and ``drain_walk`` fills every way of the table
  with keys of 4 to 16 bytes and counts the groups before the drain. ``make
  bench-slice-second-cycle`` runs three runs with every row in the second
  cycle and passes.
- The engine's spread run gives 997 rows a kilocycle (999 in release 1.2)
  and its clustered run 754 (760), since an unused grant is now held one
  cycle longer. Collide stays at 14.9 cycles a row.
- The slice bench compiles in under a minute (``--unroll-count 4``).

Release 1.3 is commit ``a69349c``, the checkout of its release sign-off.
Release 1.2 is commit ``f39a8fe``, release 1.1 commit ``07a4e06`` and
release 1.0 commit ``391d0cd``.

Sign-off status
~~~~~~~~~~~~~~~

``make signoff`` as one command from a clean checkout at ``a69349c``, with
the specification's locked limits beside it (run record *Release sign-off
of 1.3*), gave SIGNOFF PASS at the release bars for ``gbe_slice``,
``gbe_hash`` and ``gbe_slice_eco``, and SIGNOFF OPEN for ``chives_gbe`` and
``chives_gbe-eco`` on their mutant row alone, by a plain run. ``lock``,
``record`` and ``rebuilt`` passed at every level, every own check passed,
``bench-slice-second-cycle`` among them, and ``make signoff`` ended with
status 0.

Open items
~~~~~~~~~~

- The top's mutant score is 25 of 30 against 26 in both revisions.
- The release sign-off's slice draw left mutant 23 on the new credit
  uncaught by the ten sign-off runs. A commit after ``a69349c`` adds two
  second-cycle runs to the slice's sign-off runs, which catch it in a
  partial run (27 of 30); gate simulation of them and a whole sign-off are
  not yet run (run record *Mutant scores of the testbench*, Release 1.3).
- The flat engine's ingress hold is +2.8 ps at FF (+4.4 ps in release 1.2),
  its reference having moved 1.6 ps.
- The open items of release 1.2 below stand, apart from the second-cycle
  fault and the ``drain_walk`` weakness, which this release closes.

Release 1.2
-----------

Release 1.2 signs the partitions off at the release bars. The RTL, the
constraints, the floorplans, the layouts and the ECO scripts are those of
release 1.1; the testbench of the slice and the sign-off configurations
changed.

- The slice's own bench at its partition ports (``tb/gbe_slice_tb.sv``
  with its port monitor) is the slice's design bench, in ten runs named for
  what they do, among them a sustained workload that offers one slice what
  it receives in the engine's spread run. The engine's bench, with the
  slices inside the engine, is the slice's second bench; it still counts in
  a plain run and no longer at a release.
- The ECO slice's prediction of the saturating SUM is a patch of that bench
  in ``eco/saturating_sum``.
- ``make signoff`` runs the sign-off of the slice, the hash partition and
  the ECO slice at the release bars (``--release``), and the tops by a
  plain run, since their open mutant row would fail a release by rule.
- The slice's power now comes from its own workload run: 36.89 mW against
  36.49 mW from the engine's spread run (ECO slice 36.94 mW against 36.53
  mW).

Release 1.2 is commit ``f39a8fe``, the checkout of its complete release
sign-off. A first release sign-off at ``7d95294`` was stopped during the
tops' DRC; the commits between the two change documents and records, and
add a listed miss of the slice bench (``make bench-slice-second-cycle``)
whose option the sign-off runs leave off. Release 1.1 is commit
``07a4e06`` and release 1.0 commit ``391d0cd``.

Sign-off status
~~~~~~~~~~~~~~~

``make signoff`` as one command from a clean checkout at ``f39a8fe``, with
the specification's locked limits beside it (run record *Release sign-off
of 1.2*), gave SIGNOFF PASS at the release bars for ``gbe_slice``,
``gbe_hash`` and ``gbe_slice_eco``, and SIGNOFF OPEN for ``chives_gbe``
and ``chives_gbe-eco`` on their mutant row alone, by a plain run. ``lock``,
``record`` and ``rebuilt`` passed at every level, every own check passed,
and ``make signoff`` ended with status 0. The tops' power is 183.1 mW and
183.3 mW (1.1: 181.5 and 181.7 mW), the rise being the slices' own
workload figure. The layouts are those of release 1.1.

Open items
~~~~~~~~~~

- The slice reports rows out of order when the top offers a row in the
  second cycle after ``dispatch_ready``, which the interface allows; the
  top never does so (``make bench-slice-second-cycle``, a listed miss).
- The slice bench's ``drain_walk`` does not show the drain's walk over a
  full table: its short keys can repeat, and it does not count the groups
  before the drain.
- The top's mutant score is 25 of 30 against 26 in both revisions.
- The open items of release 1.1 below stand, apart from the slice's score
  at a release.

Release 1.1
-----------

Release 1.1 is a derivative of the top on the frozen netlist and the frozen
partitions of release 1.0. The RTL, the partitions' layouts, the testbench
and the ECO scripts are those of 1.0.

- The top's spine has two arms, a horizontal arm between the slice rows and
  a vertical arm between the slice columns, and the die is 395.874 x
  329.94 um (1.200:1) in place of 373.464 x 338.04 um (1.105:1). The
  document *Top floorplan* describes it and the run record *Top outline of
  release 1.1* has the floorplans tried.
- The hash partition's clock pin is aimed 14 ps behind its balanced
  arrival and reached through one clock buffer (22 ps), which keeps the
  ingress window open on the new clock tree.
- The spill counter ECO was applied by its script to the new routed top.
- The LEF and the three Liberty models of every level of both revisions
  are committed in ``views/``, and each level's sign-off holds them to the
  views that the flow builds.
- ``make signoff`` starts a top's sign-off only once its partitions' runs
  have ended, and compares each level's figures with ``runs/signoff.csv``.
  ``make signoff-record`` writes them.

Release 1.1 is commit ``07a4e06``, the checkout of its release sign-off.
The commits after it change documents and records alone. Release 1.0 is
commit ``391d0cd``, which differs from ``7e16149``, where its release notes
were last changed, in run records alone. Its layouts are rebuilt by ``git
checkout 391d0cd`` and ``make signoff`` in a clean checkout with an empty
``build/``, with the ECO top's sign-off run again alone as the run record
*Release sign-off* describes. Tags may not travel with the branch, so the
commits are named here.

Sign-off status
~~~~~~~~~~~~~~~

The block is not signed off. ``make signoff`` as one command from a clean
checkout (run record *Release sign-off of 1.1*) gives:

================ ================ ================
level            base             ECO revision
================ ================ ================
``gbe_slice``    SIGNOFF PASS     SIGNOFF PASS
``gbe_hash``     SIGNOFF PASS     as frozen
``chives_gbe``   SIGNOFF OPEN     SIGNOFF OPEN
================ ================ ================

Worst slack at the top is +20.2 ps of setup at SS and +5.9 ps of hold at
FF in the base, +20.2 ps and +6.7 ps in the ECO revision. The flat engine
reads +20.6 ps and +4.4 ps in the base and +20.5 ps and +2.5 ps in the ECO
revision. Both tops pass DRC, LVS, power and drop (1.65% and 1.66% of the
supply against their 2.0% share), and every level's figures repeat those
of ``runs/signoff.csv`` within 2%. Both tops read OPEN on the mutant score
alone.

Open items
~~~~~~~~~~

- The top's mutant score is 25 of 30 against 26 in both revisions, as in
  release 1.0 (run record *Mutant scores of the testbench*).
- The flat engine's ingress hold fell from +16.0 ps to +4.4 ps, while
  setup there rose from +8.2 ps to +23.1 ps (run record *Top outline of
  release 1.1*). The ingress window still misses our aim of 20 ps on both
  sides (run record *Ingress window*).
- The top's ECO adds 197 cells against the limit of 200.
- SRAM timing and power rest on typical views only.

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
