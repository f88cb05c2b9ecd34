Own checks of the routed levels
===============================

Sign-off times each level on its own, the top against the partitions' timing
views. Three checks of our own cover what it does not measure: flat timing
of the whole engine, the utilization, Vt and channel targets, and the clock
insertion delay of each level. ``make layout-checks`` runs all three on the
final results of each level (``6_final.*``), in about three minutes.

The figures below come from the routed results of 20 December: the hash
partition of 02:16, the slice of 02:24 and the top of 02:34, all built with
the partition budgets of ``e2b9b25``. The failures on bad input were seen on the results before
them (partitions of 01:37, top of 01:45). Every figure is from the flow's
own SPEF, not from the sign-off extraction.

Flat timing
-----------

``make flat-timing`` runs ``scripts/flat_timing.tcl`` in 16 sessions: the
flat top and each level alone, in both modes, at SS and at FF, one corner a
session. The flat top links the top's final netlist with the final netlists
of the hash partition and the slice and reads each level's SPEF under its
instance. It reads the top's constraints of the mode and gives the slices'
256x128 SRAMs the 10% derate of their own constraints, which the top's do
not name. Only the flat top is judged. It fails on negative slack, on a
missing or empty file, on a driver with loads and no parasitics and on an
unconstrained endpoint.

Every loaded driver was annotated in every session (233,291 drivers in the
flat top, of which 1,145 are unused adder outputs without a wire).
``check_setup`` lists two unconstrained endpoints, the first stages of the
two reset synchronizers. Both are bounded by ``set_max_delay`` with hold
waived, and the script counts them as constrained once it finds their timed
path.

Worst slack in ps, setup at SS and hold at FF:

====================== ============ ============ ============ ============
scope                  func setup   func hold    shift setup  shift hold
====================== ============ ============ ============ ============
flat top               **-2.0**     +9.5         +6208.6      +9.5
top, partition views   -3.5         +9.5         +6208.6      +9.5
slice alone            +19.7        +11.3        +4632.7      +11.3
hash partition alone   -13.8        -2.5         +4657.7      +10.5
====================== ============ ============ ============ ============

Flat slack of each level's endpoints in functional mode, against the level
timed alone:

============= ============= ============= ============= =============
endpoints in  flat setup    alone setup   flat hold     alone hold
============= ============= ============= ============= =============
top's own     -0.4          -3.5          +9.5          +9.5
``u_hash``    -2.0          -13.8         +10.5         -2.5
each slice    +21.2         +19.7         +11.3         +11.3
============= ============= ============= ============= =============

The worst flat paths that cross a partition boundary:

::

   u_hash setup  -2.0  in_tdata[46] -> u_hash/u_skid.ingress_data[46]$_DFF_P_/D
   u_hash setup  -1.9  in_tdata[228] -> u_hash/u_skid.ingress_data[228]$_DFF_P_/D
   u_slice2 setup 1.9  u_slice2/u_queue.dispatch_ready$_DFF_P_/QN -> u_tracker.choice[27]$_DFF_P_/D
   u_hash hold   16.6  in_tdata[444] -> u_hash/u_skid.ingress_data[444]$_DFF_P_/D
   u_slice1 hold 44.8  u_slice1/u_result.result_key[3]$_DFF_P_/QN -> u_merge_right.entry0[3]$_DFF_P_/D

The flat top misses setup by 2.0 ps at SS, on the ingress pins into the hash
partition's skid register. The partition's own constraints budget these
inputs at 640 ps, with -40 ps for hold, and the partition alone misses both
sides there (-13.8 and -2.5 ps), so its ingress has no room left between the
two budgets. In the flat top the same paths miss setup by 2.0 ps and meet
hold by 16.6 ps. Slice 2's ready flag into the tracker, which missed by
33.4 ps in the top of 01:45, now meets by 1.9 ps.

================ ==================== ====================
flat top, func   top of 01:45         top of 02:34
================ ==================== ====================
setup, SS        -33.4 (slice 2's     -2.0 (ingress into
                 ready flag)          the hash partition)
setup TNS, SS    -2397.5              -23.6
hold, FF         -8.6 (ingress into   +9.5 (tracker)
                 the hash partition)
================ ==================== ====================

Failure seen on bad input: with the hash partition's SPEF cut to its first
10,146 of 20,293 nets, the flat top at FF reported

::

   TIMING annotation flat func fast: 227206 drivers, 9078 with loads unannotated,
     1145 without loads, 0 in part (96.005% annotated)
   TIMING FAIL flat func fast: 9078 loaded drivers without parasitics and 0 in part,
     such as u_hash/_14940_/Y ...

and a SPEF with its header alone stopped the session with a syntax error
(exit 1, no verdict).

Utilization, Vt mix and channels
--------------------------------

``make check-targets`` runs ``scripts/check_targets.py`` on each final DEF
with the kit's LEF and the partitions' abstracts. Utilization is the area of
the standard cells and taps, without fillers and decaps, over the core less
the macros and their row halos from the level's settings. The area of the
rows is given beside it, as the floorplan notes use it. We read the
requirement's utilization at RTL freeze as the least that a level may fill,
since the tree and the repairs only add cells after it. The SLVT share counts
the cells whose master ends in ``_SL``, fill and taps left out.

=========== ============= ============ =========== =================
level       utilization   target       SLVT share  result
=========== ============= ============ =========== =================
gbe_slice   58.3%         at least 52% 0 of 41,573 pass
gbe_hash    29.8%         at least 50% 0 of 19,706 **fail**
chives_gbe  21.8%         none         0 of 42,523 pass
=========== ============= ============ =========== =================

The hash partition misses by design. Its strip is sized by its wires, as the
partition floorplan note explains, and 36.18 um is the narrowest width at
which its global route closed.

The top's channels are 11.964 um between the hash strip and the west column
and between the columns, and 11.982 um from the east column to the east die
edge. The hash strip stands 11.088 um from the south and 11.052 um from the
north die edge. The 78.3 um between the slice rows is the spine and is not a
channel.

Failures seen on bad input: a copy of the top's DEF with ``u_slice1`` moved
2 um east (``13.964 um from u_slice0 to the partition east of it``), the
slice at ``--utilization 0.60``, a slice DEF with every RVT logic cell renamed
to its SLVT twin (``34519 of 39996 cells = 86.31%``) and a LEF folder that
does not exist (``could not be read``).

Spine arms and channels
-----------------------

The channel check first took every gap between partitions stacked north and
south as spine and every other gap as a channel. A spine arm between the
slice columns, which the next floorplan adds, would then fail as a 44 um
channel, and an empty gap between the slice rows would pass as spine
however wide. The floorplan targets of the top now declare the arms in a
``[spine]`` table, and ``scripts/channels.py`` holds the rule for both the
targets check and the floorplan check:

- Every gap between facing partitions, and between a partition and the die
  edge, is measured in both directions.
- A gap inside a declared arm is spine when the arm holds the top's logic at
  least at ``least_logic_density`` (5%). Fill, decap, taps, endcaps, port
  buffers (``inputN``, ``outputN``, ``port_buffer_N``) and the clock tree's
  cells (``clkbuf_*``) are not logic. Repair buffers are.
- The crossing of two arms counts for neither arm.
- Any other gap, and an arm below the density, is a channel of at most 12 um.
  An arm whose partitions are not found fails.

The crossing rule is needed on the routed top of release 1.0 (``6_final.def``,
sha256 ``63ac621b2b79``). With the crossing counted, the 11.964 um gap between
the columns holds 258.4 um2 of logic in 4,044 um2 (6.4%), almost all of it
spine cells at the crossing, and it would pass as an arm. Without the crossing
it holds 13.6 um2 in 3,108 um2 (0.4%).

``make check-targets-chives_gbe`` on that top, before and after:

=================================== ==================== ===========================
gap                                 before               after
=================================== ==================== ===========================
78.300 um, slice rows               spine, not judged    horizontal arm, 18.0%
                                                         logic, pass
11.964 um, slice columns            channel, pass        vertical arm, 0.4% logic,
                                                         so a channel, pass
12.000 um, hash strip to columns    channel, pass        channel, pass
11.988 um, east column to edge      channel, pass        channel, pass
11.088 and 11.052 um, hash strip    channel, pass        channel, pass
to the south and north edges
3.360 um, hash strip to west edge   channel, pass        channel, pass
=================================== ==================== ===========================

::

   PASS  chives_gbe spine arm horizontal: 78.300 um high holds 18.0% logic
     (4408.7 um2 of logic in 24472.8 um2, crossing left out), at least 5%
   PASS  chives_gbe spine arm vertical: 11.964 um wide holds 0.4% logic
     (13.6 um2 of logic in 3107.5 um2, crossing left out), below 5%: a channel, at most 12 um

The floorplan check of the placed top of the same release gives the same
verdicts (horizontal arm 17.1%, vertical arm 0.3%, every channel at most
12 um). It used to look only at each partition's gap to the east.

Failures seen on bad input: ``make check-targets-bad-inputs``, with
``CHECK_SOURCE`` pointing at the release build, runs
``scripts/targets_bad_inputs.py`` on the routed top and the targets check on
the two tops that it derives. The target fails unless the check fails on each
with the line expected and passes the arms and channels of the routed top
itself.

==================== ============================================= ================================
input                made from the routed top by                   the check printed
==================== ============================================= ================================
``empty_arm.def``    moving the east column and everything east    ``FAIL  chives_gbe spine arm
                     of x = 205.2 um 32.4 um east (gap 44.364 um,  vertical: 44.364 um wide holds
                     die 405.864 um wide) and taking the 2,145     0.0% logic (0.0 um2 of logic in
                     logic cells (271.7 um2) out of the gap        11523.1 um2, crossing left
                                                                   out), below 5%: a channel, at
                                                                   most 12 um``
``wide_channel.def`` moving ``u_slice1`` and ``u_slice3`` 0.512    ``FAIL  chives_gbe channel:
                     um west, 12.5 um from the east die edge       12.500 um from u_slice1 to the
                                                                   east die edge, at most 12 um``,
                                                                   and the same for ``u_slice3``
==================== ============================================= ================================

The empty arm's die is 1.201:1, so the arm is its only failure there. The
floorplan check gives the same two failures on both inputs. We also saw the
targets check fail on a ``[spine]`` arm naming ``u_slice9`` (``spine arm
vertical: cannot be read: u_slice9 not found``) and on a density of 5
(``could not be read``), and the bad-input target fail when the channel
limit was raised to 50 um.

The bad inputs need the routed top, which CI does not build, so
``check-targets-bad-inputs`` is run by hand. The derived DEFs end after
their components, so the floorplan check's other items (pins, scan) fail on
them and only its channel lines count.

Clock insertion and skew
------------------------

``make clock-report`` runs ``scripts/clock_report.tcl`` on each routed
database with its SPEF and functional constraints, at SS without derates.
Insertion delay is the late clock arrival at a sink less that at the clock
port. A partition's constraints are read without their driving cell, since
the top's tree drives its clock pin. That cell alone added about 37 ps to
the slice's mean. No document states a limit on insertion delay or skew, so the
check fails only on input that it cannot read, and these figures are
reported, not judged.

============ ========= ======= ===== ===== ===== =====
level        sinks     count   min   mean  max   skew
============ ========= ======= ===== ===== ===== =====
gbe_slice    flops     11,213  217.5 227.8 239.4 21.8
gbe_slice    SRAMs     5       227.3 240.3 249.0 21.7
gbe_hash     flops     4,189   169.3 186.3 199.1 29.8
chives_gbe   flops     6,175   403.5 419.0 428.4 24.9
chives_gbe   SRAMs     2       424.7 425.8 426.9 2.2
chives_gbe   ring_clk  272     258.0 267.3 275.8 17.8
============ ========= ======= ===== ===== ===== =====

The top balances each partition's clock pin against its own flops. The
partitions' registers are clocked at their pin's arrival plus their own mean
insertion, which puts them up to 11.5 ps ahead of the top's flops (mean
419.0 ps). Flat timing, whose clock arrivals carry the real load and edge at
each pin, agrees within 4 to 6 ps:

=========== ======= ======== ============ ============ ============
partition   pin     inside   sum - top    flat mean    flat - top
=========== ======= ======== ============ ============ ============
u_hash      231.4   186.3    -1.3         421.4        +2.4
u_slice0    179.6   227.8    -11.5        412.2        -6.8
u_slice1    182.3   227.8    -8.8         416.4        -2.6
u_slice2    182.1   227.8    -9.1         414.9        -4.1
u_slice3    182.6   227.8    -8.6         416.4        -2.6
=========== ======= ======== ============ ============ ============

The timer's own skew report (``LEVEL_skew.rpt``) is led by the clock gates,
whose clock leads their flops by their branch, and is kept for reference
only.

Failure seen on bad input: the top's report without the hash partition's
report ended with ``CLOCK FAIL chives_gbe: no insertion delay of gbe_hash on
clk in the partitions' reports``.

Not checked
-----------

- The figures rest on the flow's SPEFs. Sign-off extracts again, and its
  slack can differ by a few ps.
- The SRAMs have a typical view only, so their timing at SS and FF is an
  estimate under a 10% derate.
- Port budgets in the flat top count from the mean clock arrival of all
  registers, the partitions' included, while sign-off of the top counts them
  from the top's own registers.
- Clock insertion is reported at SS only.
