Spread rows over many key sets
==============================

The specification asks for one row a cycle when the hash spreads rows over
the slices, at any key length (bar 995 rows a kilocycle). The figures given
for this before came from one key set of mixed lengths (the ``spread`` run,
997) and eight key sets of 48-byte keys (976 to 984). Both held only for
those key sets. This record covers the runs that measure the rate over
1,024 key sets for seven key-length mixes, and the sign-off of the commit
that adds them. The RTL, the layouts and the late-change scripts did not
change.

Runs
----

The seven generated spread runs, the check that runs them
(``make check-spread-keys``, read by ``scripts/spread_rates.py``), their
figures and the cause of the miss are in run record *Testbench runs*,
section Rows spread over the slices. In short, over seeds 1 to 1,024 and in
both revisions alike at every seed:

=============== ======= ======= ====== ===== =========
run             key     least   median most  under 995
                sets
=============== ======= ======= ====== ===== =========
``spread_48``   1,024   908     980    991   1,024
``spread_32``   1,024   935     984    994   1,024
``spread_8_48`` 1,024   965     994    999   635
``spread_8_32`` 1,024   958     998    1,000 40
``spread_mix8`` 1,024   988     997    1,000 59
``spread_16``   1,024   999     1,000  1,000 0
``spread_8_16`` 1,024   999     1,000  1,000 0
=============== ======= ======= ====== ===== =========

``make eco-spread-full-rate`` (the last two runs) passes and is an own
check of ``make signoff``. ``make eco-spread-long-keys`` (the first five)
fails and stands open as a listed miss in ``signoff/pending``; it replaces
``eco-spread-48``. The engine's thirteen runs (``make bench``) passed on
this checkout and on the ECO revision's copy (with ``wrap_arena_spills``)
with the new testbench, and sign-off's ``lock``, ``design``, ``bench`` and
``coverage`` passed on the base top in the working checkout
(``bench_spread_rows_per_kcycle`` = 997, as before).

Sign-off from a clean checkout
------------------------------

``make signoff`` ran as one command in a fresh clone at ``1a4a412`` with
its build folder empty, from 16:12 to 17:42 UTC on 15 cores, and ended
with status 0 (its output kept in the machine's cache, not committed). The
clone stood beside the locked limits, so ``lock`` compared and passed at
every level. Later commits change documents only.

================ ================================= ======= ====== ===========
level            verdict                           setup   hold   mutants
================ ================================= ======= ====== ===========
``gbe_slice``    SIGNOFF PASS, release bars, 31    +43.7   +7.5   27/30 20/20
``gbe_hash``     SIGNOFF PASS, release bars, 29    +4.3    +11.2  28/30 19/20
``gbe_slice``    SIGNOFF PASS, release bars, 31    +44.4   +7.5   28/30 20/20
(ECO)
``chives_gbe``   SIGNOFF OPEN, 30 passed           +15.4   +7.3   25/30 17/20
``chives_gbe``   SIGNOFF OPEN, 31 passed           +15.4   +7.2   25/30 17/20
(ECO)
================ ================================= ======= ====== ===========

The mutant survivors are those of the run at ``8075bcb``: slice 8, 22 and
28; hash partition 7, 25 and 92 (control); ECO slice 8 and 23; both tops
2, 6, 9, 17 and 22, with control survivors 92, 97 and 101. Power read
183.87 and 184.09 mW and drop 1.672% and 1.674% at the two tops; DRC ran
on 264 of the tops' 1,320 windows. ``record``, ``rebuilt`` and ``levels``
passed where they apply.

Excerpt of the base top's report (``build/signoff/chives_gbe.log``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 5 s
   PASS  slack        36 of 36 items passed, 441 s
   PASS  power        4 of 4 items passed, 595 s
   PASS  gatesim      24 of 24 items passed, 625 s
   PASS  ir           2 of 2 items passed, 818 s
   OPEN  mutants      1 of 2 items passed, 1999 s
   PASS  drc          3 of 3 items passed, 2988 s
           note: the deck ran on 264 of the die's 1320 windows; --seed draws others
   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN chives_gbe (not signed off): 30 passed; open: mutants; not applicable: frozen, antenna, faults

Own checks in the same run: 30 lines "own check passed", among them
``eco-spread-full-rate``, and one "own check open: eco-spread-long-keys
(listed in signoff/pending)", whose output gave the figures of the table
above in both revisions. Flat timing read setup +14.1 ps and hold +3.7 ps
(ECO revision +14.1 and +3.1 ps); the scan check read the base top's chains
20 to 22 at 2,059 flops and 23 at 272.

The six final DEF files equal those of the run at ``8075bcb`` byte for
byte (base top ``98a0a54a...``, ECO top ``4606a391...``, SHA-256), so the
pictures of those routed tops, ``runs/top_routed_handshake.png`` and
``runs/eco_top_routed_handshake.png``, show these layouts too.

CI's landing checks (``.ci/run`` with an empty home folder, on a fresh
clone at ``dcd3750``, the code of ``1a4a412``) passed 12 of 12 in about
six minutes, after the sign-off run.

Not run
-------

The spread runs are RTL runs in a two-state simulator; no gate-level run
of them was made. The rates of 1,024 key sets are the least seen, not a
bound: the least still fell between 512 and 1,024 key sets for lengths
from 8 to 32 bytes. ``COMPARE_BYTES`` = 32, where a 48-byte hit would take
two reads, was not simulated.
