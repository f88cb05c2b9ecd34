Ingress window
==============

The ingress ports enter the hash partition at the west edge with the chip's
610 ps of input delay and a minimum of 0 ps, so the path from each pin to its
skid register must be slower than the clock skew at FF and faster than what
is left of the period at SS. The flat engine (all three routed netlists with
their own parasitics, one corner a session) missed setup there by 1.4 ps on
the layout of record at ``71bffd5``. We read the worst ingress paths at both
corners before changing anything.

Cause
-----

The worst paths at SS and FF on that layout (``in_tdata[24]`` and
``in_tdata[466]``), in ps:

==================================== ======= =======
item                                 SS      FF
==================================== ======= =======
port clock, reference register       421.5   219.4
capture clock at the skid register   371.0   265.2
input buffer (HB1xp67, RVT)          62.8    12.1
hold cells (HB3 and HB2, RVT)        147.9   63.0
setup or hold time                   35.4    4.9
slack                                -1.4    +15.5
==================================== ======= =======

- The clock was not the problem that the records had named. Measured from
  the mean arrival of all 55,238 registers, the skid registers sat 4 ps late
  at SS and 6 ps late at FF, and every partition was within 7 ps of the mean
  at both corners. The top's branch to the strip does scale less from SS to
  FF than the slices' trees, but by a few ps.
- The window is narrowed by the 5% derates, which count against the whole
  insertion delay of about 430 ps at SS and 255 ps at FF, with no credit for
  the common part, since the port's clock is a reference register's and not
  a branch of the capture path: about 45 ps at SS and 26 ps at FF.
- The hold cells paid for the rest. The kit's RVT delay cells are 2.1 times
  slower at SS than at FF and, resized into the input buffer, slewed the
  wire to the next cell (96 ps at SS).

The ingress registers sit beside their pins (9.3 um from the pin's height
on average, 112 um at most), so their wires were not a cause.

Fix
---

- The ports have their own buffer in the top (an LVT x2 cell, which the
  sign-off's electrical check asks for at every port), in a strip of rows
  between the die edge and the hash strip. The strip stands 3.36 um inside
  the west edge, so that the rows' 2 um halo leaves 1.36 um of rows. Each
  buffer stands on its pin's row, and no later repair may resize or move it.
  This closes the ``port_buffers`` item that stood open as a limit of the
  command.
- In the hash partition each ingress data port gets a chain of SLVT x2
  buffers behind its LVT port buffer, aimed at 22 ps of hold at FF after the
  clock tree (``flow/gbe_hash/ingress_hold.tcl``). SLVT buffers are 1.6 times
  slower at SS than at FF, against 1.7 to 1.9 for LVT and 1.8 to 2.1 for RVT
  cells. No other repair may use SLVT, and the partition's other hold repair
  uses LVT cells only.
- The partition's ingress budgets count the top's buffer, the derate on the
  top's part of the tree and the partition's offset from the engine's mean
  arrival: 670 ps and -12 ps (from 615 ps and -20 ps).

Runs
----

Each run rebuilt the hash partition and the top from their committed
settings and was timed flat at SS and FF. Setup is the worst ingress end at
SS and hold the worst at FF.

=============================================== ============== ============
run                                             setup SS (ps)  hold FF (ps)
=============================================== ============== ============
layout of record, RVT hold cells, no top buffer -1.4           +15.5
top buffers, LVT delay cells, 655 and -5 ps     -3.9           +28.2
RVT buffers barred in all hold repair           +20.7          +8.8
SLVT chains on the data ports, aimed at 22 ps   +37.1          +14.3
SLVT chains on all three ports, aimed at 28 ps  +23.3          +6.9
data ports only, 22 ps, budgets 670 and -12 ps  +23.1          +21.7
=============================================== ============== ============

That last run split by port (setup SS / hold FF, ps): ``in_tdata`` +27.0 /
+21.7, ``in_tvalid`` +25.8 / +24.2, ``in_tlast`` +23.1 / +24.5. Chains on
``in_tvalid`` and ``in_tlast``, which fan out to the skid's control, cost
their setup more than they gained hold, and were dropped.

The window (setup plus hold) is about 45 to 55 ps, and the top's clock tree
placed the hash partition's clock pin up to 30 ps off its aim from one run
to the next, as the views or the placement changed, since the tree's nets
lie 30 to 50 ps apart. Each ps of that offset moves one ps between setup and
hold. The flat engine also counts from the mean of all registers, the
slices' included, while sign-off of the top counts from the top's own
registers, and the two stood 11 to 18 ps apart at the ingress.

On the 21.6 um hash partition
-----------------------------

With the narrower hash partition the top alone read +0.2 ps of hold at the
ingress pins at FF while the flat engine read +30.9 ps of setup and +11.3 ps
of hold there. We tried three ways to give the top its own hold margin:

===================================================== ========= ======== ========
top's step after routing                              top hold  flat     flat
                                                      FF (ps)   setup SS hold FF
===================================================== ========= ======== ========
none                                                  +0.2      +30.9    +11.3
ingress wires open to the repair on extracted wires   +5.0      -2.6     +21.3
a partition clock pin driven through one buffer,      -         -34.1    -
sized by timing before the route
port buffer swapped for the LVT delay cell of its     +4.8      +8.2     +9.1
width where hold is under 5 ps (191 ports, kept)
===================================================== ========= ======== ========

- The repair took an RVT delay cell of 32 ps at SS on ``in_tvalid``.
- Timed on estimated wires, the buffer that was to move the hash partition's
  clock pin by a few ps moved it by 17 ps more than predicted once routed.
- The kept step swaps the x2 port buffer for ``HB2xp67`` (LVT, same width,
  10 ps more at FF and 19 ps more at SS) in place and routes its two wires
  again (``flow/chives_gbe/ingress_hold_routed.tcl``).

On the layout of record (commit ``849136c``), by port (setup SS / hold FF,
ps, flat): ``in_tdata`` +29.4 / +16.0, ``in_tvalid`` +8.2 / +22.8,
``in_tlast`` +31.5 / +18.9. Every ingress end meets timing, the top alone
keeps +4.8 ps of hold, but the aim of 20 ps on each side is missed on
``in_tvalid`` (setup) and ``in_tdata`` (hold). A window that holds 20 ps on
both sides against a clock pin that lands 30 ps either way needs a finer
balance of the partition's clock pin than the tree's nets give, timed on
routed wires.

Not run
-------

The figures come from the flow's own parasitics. Sign-off extracts again
and its slack can differ by a few ps. The window was measured on the
ingress ports alone; the whole flat timing of the same layout is in the
run record *Own checks of the routed levels*.
