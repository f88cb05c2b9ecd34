Slice placement
===============

The slice was floorplanned and placed from its synthesized netlist, with scan
flops swapped in and the chains stitched, through detailed placement with a
setup repair at the slow corner. Clocks are ideal and wires are estimated
from the placement. The functional constraints of the slice were used
throughout. The flow took 52 s of tool time at 8 threads from the netlist to
the detailed placement.

.. image:: slice_placed.png
   :width: 400

Outline
-------

The first netlist had 29,625 cells and 11,681 flops, against the plan's
20,000 and 4,500. After the scan swap and the taps its cells took 6,076 um2.
A trial outline of 153.36 x 127.44 um gave 55.4% of the rows. We scaled the
core by the missing row area at the same aspect ratio and took 156.276 x
129.87 um, which gave 51.9%. In the plan's 129.6 x 108 um the same cells
would have needed 109% of the rows.

Loop margin
-----------

The first placement met timing (+6.6 ps) but left the accumulator loop with
118 ps, short of the 150 ps kept for the saturating sum. Part of it was the
repair at placement, which ran without the kit's list of barred cells and put
an INVxp33 into the loop:

::

   74.0  179.6 ^ rebuffer2038/Y (INVxp33_ASAP7_75t_R)
   97.5  277.1 ^ _38625_/Y (AO332x1_ASAP7_75t_R)

With the list restored the loop had 123 ps. The repair now bounds the loop
registers (``u_accumulate.acc_sum*``, ``acc_count*``) to 150 ps of slack for
its own run only, without a constraint that sign-off would read.

Power grid
----------

With M5 straps 5.4 um apart the placed static drop reached 1.13% (VDD) and
1.11% (VSS), over the 1.0% share. The worst points were rows just east of
the directory, fed from one strap 3.8 um away over 0.018 um rails. Straps
2.7 um apart took it to 0.43% and 0.42%.

Results
-------

================================ ======== ====== ======= ======== ========
run                              WNS (ps) loop   IR (%)  overflow util.
================================ ======== ====== ======= ======== ========
first placement                  +6.6     118.3  -       -        54%
barred cells restored            +14.9    122.9  -       -        54%
loop bounded to 150 ps           +14.7    153.0  0.74    -        54%
M5 at 2.7 um, second netlist     +20.3    193.2  0.43    -        52.3%
netlist of 27,711 cells          +25.6    174.3  0.37    2        52.0%
================================ ======== ====== ======= ======== ========

TNS is 0 in every run. Hold at the fast corner reads -3.6 ps with ideal
clocks and is left to the clock tree stage. The overflow is from a global
route of the placed design: 2 tracks, 0.1% of the die above capacity, the
tightest spot at 104% beside the inner accumulator SRAM's pins.

The worst path now runs from the directory read to the compare's unit
pointer, 15 cells deep after the SRAM:

::

   Startpoint: u_directory.u_ram (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_compare.seq_unit[6]$_DFFE_PP_
     239.8  239.8 v u_directory.u_ram/rd_out[90] (fakeram7_64x256)
     ...
     31.5  839.7 ^ _40179_/Y (AO221x1_ASAP7_75t_L)
                              25.6   slack (MET)

The SRAM read here is the typical view's 218 ps with its 10% derate. Against
the plan's 300 ps budget for an SRAM read at SS this path would miss by about
35 ps, so it is the one to shorten if the SRAM view changes.

The floorplan check passed on the placed design (utilization, keep-outs,
macro sides and orientation, pin sides, four chains of 2,839 flops, scan
enable on every scan flop and clock gate, M6 as the top layer and supply pin
layer). It was seen to fail on a copy of the DEF with the outer arena SRAM
turned to R0. The macro and grid hooks were seen to fail on a directory moved
onto an arena SRAM and on an SRAM with its VDD pin taken off. The placed
netlist was proved equivalent to the RTL with ``scan_en`` held at 0.

Not checked here: hold, clock tree, routing and the drop with real activity.
The IR figures use default activity and ideal clocks and are estimates.
