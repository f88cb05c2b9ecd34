Top outline of release 1.1
==========================

Release 1.0 left the top at 373.464 x 338.04 um (1.105:1) against about
1.2:1. Its width was the hash strip, two slice columns and three channels of
at most 12 um, and its height two slices and a spine of 78.3 um, which the
tracks across the spine's cut between the slice columns set. Every earlier
attempt kept one horizontal spine (run record *Top congestion and outline*).
For release 1.1 the spine has two arms: the horizontal arm between the
slice rows and a vertical arm between the slice columns, both holding the
top's logic. The netlist, the partitions' layouts and the flow's other
settings are those of release 1.0.

Floorplans tried
----------------

The die's width is now what 1.2:1 asks at the height that the horizontal
arm sets, and the vertical arm takes what the hash strip, the two columns
and the two channels leave (``flow/chives_gbe/die_area.py``). Each
floorplan was placed and globally routed with ideal clocks
(``make place-chives_gbe groute-chives_gbe``), at 3 to 8 threads, which gave
the same figures for the same floorplan.

=================== =========== ======== ====== ====== ======= ======= ====== =====================
floorplan           die (um)    arms     rows   WNS    over-   setup   hold   nets across the
                                (um)     used   placed flow    routed  routed west edge / centre
                                                (ps)   (tr.)   (ps)    (ps)   / east edge
=================== =========== ======== ====== ====== ======= ======= ====== =====================
1.0, one spine      373.464 x   78.3,    19.2%  +27.2  6       -2.4    -      2,155 at the centre
(for comparison)    338.04      (11.964
                                channel)
cross, 78.3 um arm  405.594 x   78.3,    14.6%  +50.7  8       +6.0    +11.2  2,097 / 2,067 / 2,146
                    338.04      44.124
cross, east column  405.594 x   78.3,    14.7%  +28.4  7       -12.9   +10.9  2,348 / 2,011 / 1,375
MY and R180         338.04      44.124
cross, 74.25 um arm 400.788 x   74.25,   15.8%  +36.0  8       -6.3    +11.2  2,061 / 1,872 / 2,168
                    333.99      39.276
cross, 70.2 um arm  395.874 x   70.2,    17.4%  +31.4  6       +8.3    +11.4  2,006 / 1,778 / 2,006
(kept)              329.94      34.38
=================== =========== ======== ====== ====== ======= ======= ====== =====================

"Rows used" is cell and tap area over the rows, which the floorplan targets
hold between 15% and 30%. Overflow is in tracks over the router's adjusted
capacity after the global route of the placed design. Setup and hold are
on that route's wires at SS and FF. The 1.0 row is from the run record
*Top placement* (same netlist, its own floorplan) and names the one cut it
had.

.. image:: top_outline_wide_arm.png
   :width: 300
.. image:: top_outline_mirrored.png
   :width: 300
.. image:: top_outline_arm74.png
   :width: 300
.. image:: top_outline_arm70.png
   :width: 300

The pictures are the placed tops in the order of the table, from the 78.3 um
arm to the 70.2 um arm.

- With the 78.3 um arm the placer put the tracker's dispatch and decision
  logic into the crossing and spilled it about 30 um into the vertical arm,
  north and south. The nets across the column edges stayed near 2,100, and
  the rows were filled to 14.6%, under the floorplan targets' 15%. The extra
  width only buys rows that the logic does not need.
- Mirroring the east column (slice 1 MY, slice 3 R180) turns its result
  and insert pins to the crossing, as the west column's face it, but sends
  the dispatch bus to the column's far edge. The east edge's cut fell to
  1,375 nets, the west edge's rose to 2,348, the wire demand rose from
  17.8% to 18.8%, and the routed setup fell to -12.9 ps. Dropped.
- The tracker's own wires no longer cross a cut, so the horizontal arm
  needs fewer tracks than 78.3 um gave (M4 57% used). At 70.2 um the cuts
  carry 2,006 nets, 57.6% of the M4 tracks, the overflow is 6 tracks on 6
  gcell edges, as 1.0 had at 78.3 um, and the routed setup is +8.3 ps. The
  74.25 um arm gave no better figures than either. The arm stops above the
  replay SRAMs and their halos (56.16 um), and its north edge keeps 1.35 um
  from the nearest M6 strap (the document *Top floorplan*, Power grid).

The kept die is 395.874 x 329.94 um, 1.200:1 and 130,615 um2, under the
137,500 um2 that 1.2:1 takes at 338.04 um. The vertical arm is 34.38 um
wide. Its rows outside the crossing hold 9.5% logic and the horizontal
arm's 13.5%, so both are spine by the targets check (at least 5%), and
every other gap is a channel of at most 12 um.

Routed top
----------

The kept floorplan was taken through the 1.0 flow (``make final-chives_gbe``,
8 threads, 6 minutes). The clock enters on the north edge within 5 um of
the vertical arm's centre line (x = 205.43 to 215.43 um) and the scan ports
on the south edge at the same place.

The clock tree grew from 11 levels to 12, so the top's flops are clocked
at 444.8 ps at SS against 410.1 ps in 1.0 (``make clock-report``). The
partitions' clock pins follow them up the tree as in 1.0, but the hash
partition then sat balanced with the top's flops, where 1.0 left it 25 ps
behind. The port budgets count from the mean arrival at the top's flops,
so the ingress window moved: the top alone read -0.8 fs of setup on
``in_tdata[474]`` at sign-off (``--only timing``) and +19.4 ps of hold. The
balance step now aims the hash pin 14 ps behind its balanced arrival and,
where no tree net is that late, puts one of the tree's own buffers
(BUFx12) in front of the pin. The pin moved from 235.3 to 257.5 ps (aim
254.1). An x2 buffer moved it by 28 ps and cost the hash partition's
record outputs into the tracker that much setup, so it was not kept.

=============================== ================= =================
figure                          release 1.0       release 1.1
=============================== ================= =================
die (um)                        373.464 x 338.04  395.874 x 329.94
outline                         1.105:1           1.200:1
tracks over before detailed     3                 4
routing
detailed routing violations     0                 0
flat, setup SS / hold FF        +8.2 / +9.1       +20.6 / +4.4
top alone, setup SS / hold FF   +28.8 / +4.4      +19.9 / +5.4
ingress, flat setup             +8.2 (in_tvalid)  +23.1 (in_tdata)
ingress, flat hold              +16.0 (in_tdata)  +4.4 (in_tdata)
ingress, top alone hold         +4.4              +5.4
=============================== ================= =================

Slack is in ps, from ``make flat-timing`` (flat engine, and the top alone
on the partitions' views), except the 1.0 top alone, which is its sign-off
figure. The worst setup of release 1.1 lies on the hash partition's record
outputs into the tracker (+20.6 ps flat), which the hash pin's lead cost
22 ps. Its ingress window moved towards setup: flat setup on the ingress
ports rose by 14.9 ps and flat hold fell by 11.6 ps, to +4.4 ps on
``in_tdata[510]``. That loss comes from the lead of the hash partition's
clock pin. The steps that the tree offers there are 22 ps apart (no buffer,
or one), and without the lead the top alone failed setup.

The four edges one track over before detailed routing all lie on the south
slices' pin edge (y = 129.39 to 129.96 um): at slice 3's west corner, at
slice 2's pin field (x = 114.6 um) and just east of slice 2's corner in the
vertical arm. Detailed routing ends with none.

ECO revision
------------

The spill counter ECO ran by its script on the new routed top
(``make eco-layout``, 4.5 minutes with the ECO slice). The script added
197 cells, removed 57 and resized 2 base cells, against 198, 58 and 3 on
the release 1.0 base. On that base the script sized up an egress flop and
the inverters ``_32251_`` and ``_45885_``, and ``_45885_`` still needed a
buffer beside it for its load. On the new base it sizes up ``_31601_`` and
``_45885_``, and ``_45885_`` then carries its load alone. Both are the
script's slew and load repairs, so the count moves with the base's wiring.

::

   ECO: 2 base cells resized and 1 nets buffered for slew and load: _31601_ _45885_ eco_spill_net_187
   ECO: 197 cells added, 57 removed, 191 nets to reroute

The ECO top is proved equal to its patched RTL (``make
eco-equiv-spill_counter``), every scan chain shifts (``make
eco-scan-spill_counter``), and the revision's flat timing reads +20.5 ps of
setup at SS and +2.5 ps of hold at FF (``make eco-flat-timing``), against
+7.8 and +9.1 ps in release 1.0. Its worst hold is at the ingress, as in
the base.

Not run
-------

The floorplans other than the kept one were judged at placement and global
route only, as above. Figures of the routed top come from the flow's own
extraction and the project's flat timing, and the sign-off figures from
the release run (run record *Release sign-off of 1.1*).
