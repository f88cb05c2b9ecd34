Hash partition placement
========================

The hash partition was floorplanned and placed from its synthesized netlist
(15,995 cells, 4,862 flops) as the slice was, with scan swapped in and
stitched and a setup repair at placement. The flow took 31 s of tool time at
4 threads from the netlist to the detailed placement.

.. image:: hash_placed.png
   :height: 500

Timing
------

Without a setup repair at placement the first floorplan (24.678 x 272.16 um,
50%) read -61.3 ps, from ``u_skid.skid_valid``, whose loads sat behind a chain
of five buffers, through the length byte select to
``u_select.select_len``. The repair at placement, which the stock flow leaves
to the clock tree stage, took it to +61.2 ps. Every placement since has met
timing. The worst paths are the ingress ports into their first registers,
which have 267 ps inside the partition.

Width
-----

The strip was first sized by its cells to 50%: 21.6 um wide over the die
height of 315.9 um that the measured slice gives. A global route of the
placed design then overflowed by 58,000 tracks, with 53% of the die over
capacity and M3 and M5, the only layers that run along the strip, at 90%.

The key select is a crossbar, so each key word gathers bits from all 16 beat
words. Its registers sit in the middle of the strip and the CRC partial sums
land around them, not beside their beat words:

==== ========== ========== ============
word ingress y  key word y partial sum y
==== ========== ========== ============
0    22.0       140.4      140.1
5    106.7      160.1      207.9
11   223.4      152.0      192.1
15   291.8      -          -
==== ========== ========== ============

(centroids in um, from the final placement). All the record's wires therefore
run along the strip to its middle, and the strip was widened until the
global route closed:

========== ======== ========= ================ ============== =========
die width  util.    density   overflow tracks  die over 100%  wire (mm)
========== ======== ========= ================ ============== =========
21.6       54%      0.60      57,928           53%            328
21.6       54%      0.75      46,384           45%            289
31.32      36%      0.40      5,480            17.3%          343
31.32      36%      0.60      537              12.5%          264
31.32      36%      0.75      87               10.5%          235
36.18      31%      0.75      22 to 39         4.9 to 6.2%    213
41.04      27%      0.60      25               4.2%           225
========== ======== ========= ================ ============== =========

A lower density spread the crossbar and lengthened its wires, a higher one
kept it compact. We took 36.18 um at 0.75: at 31.32 um a tenth of the die
stays over capacity. The two runs at 36.18 um differ by the order of the
placer's threads.

Results
-------

================================ ======== ====== ======= ======== ========
run                              WNS (ps) hold   IR (%)  overflow util.
================================ ======== ====== ======= ======== ========
24.678 um, no placed repair      -61.3    -12.2  -       -        55%
24.678 um, placed repair         +61.2    -12.2  -       -        54%
21.6 um, M5 at 5.4 um            +65.8    -8.3   1.19    -        54%
21.6 um, M5 at 2.7 um            +74.4    -8.2   0.50    57,928   54%
36.18 um at 0.75                 +87.1    +1.1   0.41    39       30.7%
================================ ======== ====== ======= ======== ========

TNS is 0 from the second run on. A later netlist of 14,512 cells and 4,188
flops placed at 36.18 um with +67.9 ps, hold +2.9 ps, 0.43% of drop and an
overflow of 36 tracks (5.3% of the die over capacity). At 31.32 um the same
netlist still overflowed by 132 tracks with 12.1% of the die over capacity,
so the width stays. The worst drop with 5.4 um straps sat at
the clock gates, which carry the switching of their whole gated clock until
the tree spreads it.

The floorplan check passed on the final placement, with four chains of 1,215
and 1,216 flops and the ingress bits in order along the west edge. It was
seen to fail on a copy of the DEF with ``in_tdata[5]`` moved to the north
end. The placed netlist was proved equivalent to the RTL with ``scan_en``
held at 0.

The partial sums do not sit beside their words, as the plan intended, and no
region forces them there: the crossbar gives them no fixed home, and the
placed design meets timing. The width leaves the strip at 31% instead of
50%. Hold, clock tree and detailed routing were not run.
