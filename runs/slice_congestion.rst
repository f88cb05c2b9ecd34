Slice congestion
================

The routed slice of record (``result_ready 450`` in *Runs*) started detailed
routing with 85 tracks over the global router's adjusted capacity on 79
gcell edges at its first global route, and 64 tracks on 62 edges after the
repairs of that stage. Every such edge still had free tracks, and detailed
routing finished clean, but the overflow hid where the slice is short of
routing room. The runs below repeat the partition's flow from the floorplan
on the frozen netlist, on 4 threads, and are judged at global routing.

Cause
-----

The overflowing edges were not in the compare area between the SRAMs, as
the placement record had it. Almost all of them stood on the two sides of
the directory, within 13 um of the south edge (picture below, overflow in
red, SRAMs grey):

.. image:: slice_overflow_before.png
   :width: 320

About 190 of the slice's pins lie under the directory, which stands on the
middle of the south edge over the pins of ``dispatch_key[294:383]``, the
clock, reset and scan pins, and the first results. ``buffer_ports`` puts
each port buffer at its pin, and with no rows under the directory the
legalizer piled these buffers into the bottom rows on either side of it:

::

   dispatch_key[300]  pin at x 61.97   buffer at (57.67, 1.62)   loads at (66.9, 57.5)
   result_payload[14] pin at x 88.2    buffer at (96.5, 1.3)     driver at (125.5, 6.5)

So each such net ran along the foot of the directory to its buffer and most
of them came back over it to their loads, which for the key bits lie north
of the directory. The directory blocks M2 to M4, so the edges at its sides
carry only M6 over it and the narrow strip of M2, M4 and M6 between it and
the die edge.

Fix
---

- After global placement, each port buffer of a pin under a macro is moved
  to the side of the macro that faces its loads (or its driver). North of
  the directory a buffer stands above its pin; on a flank the buffers are
  stacked upwards in pin order two rows apart, so that their wires over the
  directory do not cross (``flow/gbe_slice/port_buffers_macro.tcl``). Of
  194 buffers, 98 go north, 21 west and 75 east.
- Global placement holds cells to 40% of the rows in a 4 um strip in front
  of the pin edges of the inner arena and accumulator SRAMs, in a 6 um strip
  in front of the directory's pin edge (about 520 pins in 47 um), and along
  the directory's other two sides (``flow/gbe_slice/macros.tcl``). The
  partial blockages are taken off after global placement, since the
  detailed placer reads them as full ones and fails on the taps under them.

Runs
----

Overflow is in tracks and gcell edges, at the first global route and after
the repairs of that stage. Slack is the flow's figure at the end of global
routing.

===================================================== ============ ============ ==========
run                                                   first route  after repair slack (ps)
===================================================== ============ ============ ==========
frozen flow (record ``result_ready 450``)             85 on 79     64 on 62     +14.2
port buffers to the side of their loads               18 on 18     10 on 10     +8.8
north buffers spread over the whole width             26 on 26     15 on 15     +15.0
buffers above their pins, 50% strips                  9 on 9       6 on 6       +17.0
same, placement density 0.56 for 0.62                 17 on 16     11 on 11     +12.7
strips only where pins face rows, directory flanks    16 on 14     5 on 5       +2.6
strips at 40%, flank stacks from 3 um                 14 on 14     7 on 7       +16.0
directory strip 6 um, flank buffers two rows apart    6 on 6       5 on 5       +14.2
same, flank stacks from 6 um                          14 on 14     6 on 6       +16.4
===================================================== ============ ============ ==========

Spreading the north buffers over the whole width made it worse, because
their wires then ran up over the directory on M5 at their pins' x anyway.
A lower overall density spread the cells but not the pin escapes. We kept
the run ``directory strip 6 um, flank buffers two rows apart``. Its routed
figures from the flow's own extraction are in the table below, next to the
record's sign-off figures of the frozen flow.

=============================== ================ ================
figure                          frozen flow      kept run
=============================== ================ ================
overflow, first global route    85 on 79 edges   6 on 6 edges
overflow after repair           64 on 62 edges   5 on 5 edges
setup at SS (ps)                +32.4 (sign-off) +32.2 (flow)
hold at FF (ps)                 +6.6 (sign-off)  +8.5 (flow)
accumulator loop (ps)           -                +182.4 (flow)
router violations               0                0
utilization, detailed placement 51.3%            51.4%
=============================== ================ ================

::

   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

The floorplan check passed on the kept run's placement (outline, 51.4% of
the rows, macro places and orientations, keep-outs, pin sides and layers,
four chains of 2,803 and 2,804 flops). Pins, macro places and the outline
are those of the freeze.

Not met
-------

Detailed routing still starts with 5 tracks over capacity on 5 edges, one
track each, so the aim of none is missed. They are two edges in the strip
at the directory's south-east corner, where 64 ``dispatch_value`` bits cross
from their pins in the west to the input queue's registers east of the
directory, and edges in front of the directory's pin edge and in the
compare area north of it. The figures move by several tracks from one
setting to the next with no trend, so the last runs are within the noise
of the router. Sign-off was not run on the kept layout for this record.
The slice as it stands after the room beside the accumulator and the repairs
at a 300 ps SRAM read (records *Saturating SUM trial* and *SRAM read
budget*) starts detailed routing with 6 tracks on 6 edges (19 on 19 at the
first route): three in the strip at the directory's lower corners, one at
its north-west corner and two in the compare area north of it. A routing blockage on M2 and M4 in the strip under the directory,
tried to send the crossing bits over it on M6, raised the overflow to 12 on
12 and was dropped.
The picture was drawn from the frozen flow's last congestion report by
``flow/chives_gbe/congestion_map.py``.
