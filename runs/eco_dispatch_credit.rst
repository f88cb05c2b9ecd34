Dispatch credit
===============

*Chives-GBE interface* (Dispatch) lets the top offer a row in either of the
two cycles after a cycle with ``dispatch_ready`` high. The tracker offers in
the first, so the engine never met the case, but the slice is a master that
other tops may drive through a register stage on the dispatch bus. With every
row in the second cycle, the release 1.2 slice reported rows out of order in
three runs of its own bench (``make slice-second-cycle-runs``, run record
*Testbench runs*). The fix is a late change in both revisions: the RTL patch
``eco/dispatch_credit/rtl.patch`` and the script
``eco/dispatch_credit/eco.tcl`` on the routed base that ``make`` rebuilds.

Cause
-----

We bound a print of the queue's signals into the frozen slice for one run,
``mixed_keys`` with ``+second_cycle``, and read the cycles before the
failure. The module was written for this run and is not kept. Cycles are
those of the bench's own count, and ``committed`` is the sum that decides the
next cycle's ``dispatch_ready`` (at most 8 sets it).

::

   cycle valid row ready ready_before in_valid row count committed
    567    1    53    1        1          1     52    5      9
    568    1    54    0        1          1     53    6      9
    569    1    55    0        0          1     54    6      8
    570    0     -    1        0          1     55    7     10
    571    0     -    0        1          0      -    8     10
    572    1    56    0        0          0      -    8      9
    573    0     -    0        0          1     56    8     10
    574    0     -    0        0          0      -    9     10

In cycle 569 the queue holds 6 rows, row 54 is in the input register and row
55 is on the port, sent for the grant of cycle 567. The sum counts the queue,
the input register, ``ready_before``, ``dispatch_ready`` and the grant being
decided (6 + 1 + 0 + 0 + 1 = 8), but not row 55, so ``dispatch_ready`` rises
in cycle 570. Its row, 56, comes in cycle 572, the second cycle, and reaches
the input register in cycle 573 with the queue full. The write pointer then
points at the head entry, which holds row 48, the oldest row, and row 56
overwrites it. The count reads 9 in cycle 574, and the monitor stops the run
in cycle 582 on the report of entry 56 while entry 48 is the oldest row. The
reading of the RTL that the fault was found with holds: the credit missed a
row on the port for the grant of two cycles before.

Fix
---

The credit now counts every grant whose row can still come (*Chives-GBE
specification*, Input queue credit). A first version took ``dispatch_valid``
into the sum. After the script's repair, on placement estimates, the path
from ``dispatch_valid`` to the ``dispatch_ready`` flop missed setup by
75.3 ps, and on the routed result the new load on ``dispatch_valid`` left
the input clock gate's enable 18.8 ps short. The committed patch finds the
open grant of two cycles before from the input register and two new flops
instead (``ready_older``, the ready of two cycles before, and
``left_before``, whether that grant was still open a cycle earlier), so no
port drives the ready logic. Without the new term the sum is that of release
1.2, so the release 1.2 RTL is also the patch with its one new term taken
out, and it fails the three second-cycle runs and three of the others (run
record *Testbench runs*, Dispatch credit).

ECO on the routed base
----------------------

``make eco-layout-dispatch_credit`` takes the change into the slice's routed
base as the layout variant ``eco_dispatch_credit``, in the same steps as the
saturating SUM (run record *ECO of the saturating SUM*): the copy's
synthesized netlist gets the base's scan flops and chains
(``scripts/eco_netlist.py``, anchor ``ready_before``), the script takes it
into the routed database, the new flops join the clock leaf of the nearest
ready register, unchanged cells stay locked while new ones are legalized,
and only new cells and the base cells that drive them are repaired. The
script ``eco/dispatch_credit/eco.tcl`` differs from the SUM's only in the
registers whose leaf the new flops join and in its timing reports. The
netlist step reads::

   [INFO ECO-0020] Of 46305 inputs of registers, blocks and output ports 9 get another signal.
     4 gates of the new netlist come, 0 signals are mended by a few gates, 1 inputs of gates move.
   [INFO ECO-0022] Registers, blocks and cells that pair by name: 2 come, 0 go, ...
   [INFO ECO-0023] Of 44784 cells 1 go and 8 come; 1 pins of cells that stay change nets; 17 nets have other pins.
   eco: new flops on the clock leaves of the ready registers: 2
   eco: scan chains before the new flops are spread: 2803 2803 2805 2804
   eco: 1 new flops join scan chain 2 ahead of u_queue.g_entry\[5\].key\[132\]$_DFF_P_, 0.864 um from their centre
   eco: 1 new flops join scan chain 1 ahead of u_decide.last_key\[256\]$_DFF_P_, 4.05 um from their centre
   eco: scan chains: 2803 2804 2804 2804
   eco: cells added 11 resized 0 moved 0 removed 1

==================================== ======= ======= ===== ======= ==========
step                                 added   resized moved removed worst (ps)
==================================== ======= ======= ===== ======= ==========
new netlist taken in, legalized      8       0       0     1       +18.6
repaired, routed (kept)              11      0       0     1       +18.6
==================================== ======= ======= ===== ======= ==========

The worst path is the base's own, the input clock gate's enable, on
placement estimates. The router ended with 0 violations. The whole ECO runs
in about 90 seconds on four threads.

Eight of the new cells lie within 3 um of the ready registers: the two
flops, four gates of the sum and two inverters of the repair. The other
three are buffers that design repair put about 40 um away, at (33 to 37,
31 to 42) um, in front of the input register's flops ``in_key[102]``,
``[105]`` and ``[108]``, whose nets the change does not touch. The script's
design repair runs over the whole slice with every base cell held, so it
can buffer any net that misses a limit on placement estimates. We did not
look further into why these three did. The picture shows the routed slice's cells in a
12 um square at (71, 68) to (83, 80) um, with the eight in red (``make
eco-picture-dispatch_credit``, which draws it with OpenROAD from the DEF
files and lays the new cells over the slice with ImageMagick; committed as
``runs/dispatch_credit_cells.png``):

.. image:: dispatch_credit_cells.png
   :width: 300

Timing at the ready path and the dispatch inputs
------------------------------------------------

``make eco-ready-timing`` times the routed base and the routed change on the
flow's extracted parasitics (SS for setup, FF for hold), paths to the ready
registers and from the ``dispatch_*`` inputs:

==================================================== ========= =========
endpoint                                             base (ps) ECO (ps)
==================================================== ========= =========
``dispatch_ready`` flop D, setup                     +262.8    +211.4
``dispatch_ready`` flop D, hold                      +124.4    above
                                                               +36.9
``ready_older`` flop D, setup (new)                  -         +474.4
``ready_older`` flop SI, hold (new scan link)        -         +8.3
``dispatch_ready`` output port, setup / hold         +51.9 /   +51.9 /
                                                     +28.7     +28.7
from ``dispatch_*``: input clock gate enable, setup  +44.3     +44.3
from ``dispatch_*``: worst hold (``in_key[163]``)    +14.9     +14.9
whole slice, setup / hold                            +39.8 /   +39.8 /
                                                     +9.1      +8.1
==================================================== ========= =========

The ready flop loses 51 ps of its 263 ps to the wider sum. No path from a
dispatch port changed. The slice's worst hold is now the scan link into the
new ``ready_older`` flop, 8.3 ps here and 7.5 ps at sign-off.

The saturating SUM on the fixed base
------------------------------------

The ECO revision's slice is the fixed base with the saturating SUM, its
script run again unchanged (``make eco-layout-saturating_sum``, which now
starts from ``eco_dispatch_credit``). Its count is against the fixed base:

=============================== ================= =================
figure                          release 1.2 base  fixed base
=============================== ================= =================
cells added, resized            194, 64           193, 64
cells moved, removed            4, 26             5, 28
scan chains (flops)             2,806 to 2,807    2,807 each
router violations               0                 0
=============================== ================= =================

The counts are the script's own report (``eco_routed.rpt``).

Tops
----

The slice's pins did not move: its LEF is the same line for line. A first
build of the base top took the fixed slice's Liberty into the top's layout
views and ran the top's flow again. That layout differed from release 1.2's
from global placement on (53,540 placed cells other than fill against
52,569), because the top's placement and repair are timing driven and the
slice's Liberty differs in small figures (some output arcs, the slew
templates, the area). We therefore keep the top's frozen layout as it was
made, against the routed base slice's abstract and Liberty, and take the
fixed slice only where it is delivered: its GDS in the top's merge, its
views in the top's hand-off timing views and sign-off, and its netlist and
parasitics in the flat timing. With that, both tops' DEFs equal release
1.2's byte for byte:

::

   6a4f3de2c9a85cedacdaedb1047f3ba948228108d83bab472a8af39cb2d28050  chives_gbe/.../base/6_final.def
   50c36400e998b3f97918224da0b31406b3063b51c4e65021ea633f3372f960f6  chives_gbe/.../spill_counter/6_final.def

The spill counter script ran again on the ECO top unchanged, against the
ECO slice's views.

Engine and flat timing
----------------------

The engine's bench on the patched RTL (``make
eco-engine-bench-dispatch_credit``) passes its twelve runs. Two figures
moved against release 1.2 (``make bench`` on the frozen RTL, same draw):

================================= =========== ============
figure                            release 1.2 release 1.3
================================= =========== ============
spread, rows a kilocycle          999         997
collide, cycles a row             14.9        14.9
clustered 48-byte, rows a kcycle  760         754
same group, new group             1000, 980   1000, 980
================================= =========== ============

The new term of the sum is nonzero only while a grant of two cycles before
is still open, and with the tracker's first-cycle offers that is a grant the
tracker left unused, for instance because its row went to another slice.
Such a grant is now held for one cycle more, so a nearly full queue lowers
``dispatch_ready`` one cycle sooner. Spread stays above its 995 and collide
below its 16.

The flat timing of the base revision (``make flat-timing``) passes with
setup +20.6 ps at SS and hold +2.8 ps at FF, against +20.6 and +4.4 ps with
the release 1.2 slice (the same target with the base slice's results, run
beside it). The worst hold path is the same, ``in_tdata[510]`` into the
hash partition, with the same data path and capture clock (305.5 ps). Only
its reference moved: the input delay counts from the clock's mean arrival
that the top's SDC measures, 241.3 ps against 242.9 ps. We did not find
which arrivals moved that mean; the printed means of each level's flops are
equal to 0.1 ps. The ECO revision's flat timing reads +20.5 and +2.8 ps
(release 1.2: +20.5 and +2.5 ps).
