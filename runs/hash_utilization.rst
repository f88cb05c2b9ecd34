Hash partition utilization
==========================

The hash partition stood at 36.18 x 315.9 um, 27.7% placed and 29.6% routed,
against the specification's 50% at RTL freeze and a die-area goal of
6,900 um2. The height is set by the top, so 50% means a strip 21.6 um wide.
We made three attempts at the wiring that had kept it wider, judged each at
21.6 um on a global route of the placed design, and took the best through
routing. The partition is now 21.6 x 315.9 um (6,823 um2), 48.0% placed and
51.9% routed, and routes with no violation.

.. image:: hash_congestion.png
   :height: 500

The picture is drawn by ``make congestion-picture-gbe_hash`` from the placed
kept design. On the left are the cells (blue ingress and skid, green key
select, red CRC, orange output, grey logic between them), on the right the
gcells over the router's derated capacity, red from four tracks over.

Cause
-----

Only M3 and M5 run along the strip, about 680 tracks after derating at
21.6 um. The beat enters along the whole west edge and the record leaves
between 130 and 186 um on the east edge, so the placer gathers nearly all
logic between 60 and 250 um and leaves the ends empty. We counted, from the
placed DEF of the frozen RTL, the nets whose pins lie on both sides of a
horizontal cut through the middle, grouped by the register that feeds them:

::

   nets crossing y = 160 um: 920
     250 beat bits from the skid head to the key select
     222 CRC cones, fed by the key register
     140 key select settings, from the one key_map register
      74 output register to the record pins

Two of these do not follow from the pins. The CRC partial sums were taken
by key word, so each sum drew all 32 bits of its word from wherever the
placer had put them. The key select works bit by bit (bit j of a key word
comes from bit j of the beat words), so nothing keeps a word's bits
together.
The key map drove the select of every candidate, 768 flops spread over
150 um, through buffer trees that ran the length of the logic. The beat bits
(about 250 at the middle) must cross whatever the key map is.

Attempts
--------

1. CRC partial sums by byte lane. Lane k sums bits 8k to 8k+7 of every key
   word, so a sum takes its inputs from the same bits of the key select as
   its neighbours, and only the four 24-bit sums run to the combine. The CRC
   is linear, so the combined result is the same sum of the same terms. The
   partial register shrinks from 288 to 96 flops. The crossing at 160 um
   fell from 920 to 776 nets, 222 CRC nets to 76, and the overflow from
   41,288 to 23,785 tracks.

2. Key select network. Two changes were tried on top of the first:

   - One key map register for each byte lane (4 x 48 flops), loaded from
     ``cfg_key_map`` together. Each lane's candidate and second-level
     selects take their settings from their own copy, so a select tree
     need reach only its own lane's bits. The overflow fell to 6,222 tracks at a
     density of 0.65, 6,921 to 11,697 at 0.7 to 0.95.
   - A register of the whole beat and one 16-to-1 select per key bit in
     place of the two select levels, to shorten the key select by 384 flops.
     With one key map it overflowed by 40,098 tracks, since the 16-to-1
     selects pulled the key register away from the CRC (329 CRC nets across
     160 um). With lane copies it gave 9,087, no better than the two levels,
     so the two-level select stays.

3. Register placement. The placer folds the key select into one heap, so we
   set registers before global placement: the output stage in the rows of
   the record pins, the key select and CRC registers in 32 slices by bit
   (bit 0 lowest), the ingress and skid beside their pins, or only the lane
   key map copies at four heights, each by a script run before global
   placement. The placer keeps other cells out of a
   region even when it is marked as a guide, so a region for the output
   stage left a hole in the middle of the strip (90,082 tracks). The slices
   spread every select tree and the move from bit order to the record's
   word order over 190 um (43,268 to 49,306). Only the ingress at its pins
   came close to the free placement (7,758 against 6,222 to 9,190), and
   nothing of this attempt was kept, scripts included.

Results
-------

Global route of the placed design at 21.6 um (``make
congestion-placed-gbe_hash``), overflow against the router's derated
capacity. WNS is the closing figure of the placement repair, which takes
wires a little worse than the timing report (the kept run reads +17.6 ps
there and +47.6 ps in ``make timing-placed-gbe_hash``). Utilization is the
detailed placer's, over the core.

============================================ ======= ======== ======== ======= =====
run                                          density overflow die over wire    WNS
                                                     (tracks) 100%     (mm)    (ps)
============================================ ======= ======== ======== ======= =====
frozen RTL                                   0.75    41,288   39.5%    263.5   +44.9
1, CRC by lane                               0.75    23,785   46.0%    257.2   +48.1
1, CRC by lane                               0.90    22,410   38.4%    235.0   +41.7
1, CRC by lane                               0.55    40,503   66.5%    343.3   +0.2
1 and beat register, one select level        0.75    40,098   35.9%    241.9   +53.6
1 and 2, key map by lane (kept)              0.65    6,222    36.3%    243.2   +17.6
1 and 2, key map by lane                     0.70    9,190    43.0%    258.4   +7.7
1 and 2, key map by lane                     0.75    6,921    35.3%    239.2   +26.4
1 and 2, key map by lane                     0.85    7,669    34.2%    230.5   +28.3
1 and 2, key map by lane                     0.95    11,697   43.5%    254.5   +25.6
1, 2 and beat register, one select level     0.75    9,087    33.9%    236.1   +30.7
1 and 3, region for the output stage         0.75    90,082   60.0%    329.0   +47.2
1 and 3, registers in slices by bit          0.75    49,306   40.7%    283.9   +66.7
1, 2 and 3, registers in slices by bit       0.75    43,268   43.9%    291.5   +62.1
1, 2 and 3, ingress at its pins              0.70    7,758    39.6%    252.9   +25.7
1, 2 and 3, ingress and output at their pins 0.70    32,753   36.4%    261.9   +45.0
1, 2 and 3, key map copies 40 um apart       0.70    13,886   43.8%    272.0   +2.6
1, 2 and 3, key map copies 55 um apart       0.70    9,707    36.7%    251.1   +20.6
============================================ ======= ======== ======== ======= =====

The same runs at other widths, for the narrowest that routes:

============================ ======== ======== ======== ======================
design                       width    overflow util.    detailed route
============================ ======== ======== ======== ======================
1, CRC by lane               25.92    9,482    38.2%    not run
1, CRC by lane               30.24    154      32.4%    not run
1 and 2                      22.68    2,946    45.4%    0 violations
1 and 2                      23.76    1,248    43.0%    0 violations
1 and 2                      24.84    887      -        0 violations
1 and 2                      25.92    451      39.0%    0 violations
1 and 2                      21.6     6,222    48.0%    0 violations
============================ ======== ======== ======== ======================

Every run of the kept design left no gcell edge short of real tracks, only
of the derated capacity, and detailed routing closed at every width we
tried. At 21.6 um it took four passes:

::

   [INFO GRT-9038] Overflow: 6222 tracks on 5030 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (1.1, 190.4) (3.4, 192.7) um: 124% of what
   detailed routing can fill; 36.3% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 7544.
   [INFO DRT-0199]   Number of violations = 3332.
   [INFO DRT-0199]   Number of violations = 369.
   [INFO DRT-0199]   Number of violations = 0.

The picture shows where the rest lies: in two bands just outside the record
pins, at about 125 and 190 um, where the record bits of the logic above and
below them turn into the pins beside the beat bits that still run to the
key select.

Kept design
-----------

The byte-lane sums and the lane copies of the key map, at 21.6 x 315.9 um
and a placement density of 0.65. Pipeline depth, ports and pins are
unchanged, so the record still leaves at edge 5 and the top's tracker
window stays as it is. The synthesized netlist has 14,773 cells and 4,141
flops (14,513 and 4,189 before).

================================ =============== ===============
figure                           before          after
================================ =============== ===============
die                              36.18 x 315.9   21.6 x 315.9
die area (um2)                   11,429          6,823
utilization placed / routed      27.7% / 29.6%   48.0% / 51.9%
placed overflow at 21.6 um       41,288          6,222
placed overflow at own width     36              6,222
routed, violations               0               0
================================ =============== ===============

The placed database passes the floorplan check (outline, 48.0% within its
new range of 45% to 55%, pins, four chains of 1,035 and 1,036 flops), and
the routed one the targets check at 51.9% against at least 50%. The placed
netlist is proved equivalent to the RTL with ``scan_en`` held at 0.

Bit-exact outputs
-----------------

The testbench forms groups by key, so a changed hash function would pass
it. We also ran the new and the frozen partition side by side in the
simulator on the same inputs: 600 random configurations (key map, both
length modes, value lane) with random beats, ``in_tvalid`` and
``hash_ready``, 16,493 records compared cycle by cycle with no difference.
With one bit dropped from a lane sum the same run failed on the first
record. This comparison is not kept in the repository.

Routed
------

The kept design was taken to GDS with ``make final-gbe_hash`` in 2.5 min on
4 threads. The tree and its hold repair added 1,665 hold buffers, the global
route overflowed the derated capacity by 10,048 tracks with no edge short of
tracks, and detailed routing ended with 0 violations and 203 mm of wire
(156 mm at 36.18 um). The routed design has 19,691 cells, 3,096 um2 of them
and 68 um2 of taps, 51.9% of the rows.

Sign-off's timing and electrical checks alone (``signoff run
signoff/gbe_hash.toml --only slack,electrical``) passed, in ps:

================ ============ ============ ============ ============
mode, corner     setup        hold         before setup before hold
================ ============ ============ ============ ============
func, SS         +22.5        +31.2        +14.9        -
func, FF         +161.1       +4.6         -            +10.7
shift, SS        +4,635.8     +31.2        +4,660       -
shift, FF        +4,786.8     +7.1         -            +10.7
================ ============ ============ ============ ============

The worst setup and hold paths are still the ingress ports into their first
registers (``in_tdata[447]`` at SS, ``in_tdata[145]`` at FF). Slew,
capacitance and the port buffers passed with no pin over its limit. The
"before" columns are the whole sign-off of the 36.18 um layout at
``d56cef2``.

The RTL passes the testbench (15 of 15 items), coverage, and the mutants at
28 of 30 and 19 of 20 in control logic, the same score as before. The
survivors are those of *Mutant scores of the testbench*, renumbered: 7 and
92 hold the mask stage's ready, and 25 inverts one fingerprint bit for
every key alike. The latency check reads at most 14 cycles without
contention, and the four-state and reset timing checks pass. The early
sign-off of the placed database and the constraint check pass.

Not done
--------

- No whole sign-off run of the new layout, so DRC, LVS, IR drop, the gate
  simulations and the crossing check have not been run on it.
- Hold at the ingress pins fell from +10.7 to +4.6 ps at FF with the same
  hold aim of 9 ps. The top's ingress window was closed against the old
  strip and has not been timed with this one.
- The top has not been placed again with the narrower strip. Its die is
  derived from the partition's outline, so its floorplan, channels and
  flat timing must be redone.
- Regions could not be tried as soft guides, since the placer treats every
  region as a fence.
