Slice clock tree and routing
============================

The slice was taken from its placed database through the clock tree, timing
repair, global and detailed routing, fillers and GDS. The first runs repeat
the stages after placement on the netlist of 27,711 cells that the placement
record ends on. The last two run the whole flow from the floorplan, on that
netlist and on 26,930 cells, once the slice compared 16 key bytes a cycle.
A run on a netlist of 27,866 cells between them was stopped when the RTL
changed again. The router finished every run without a violation.

.. image:: slice_routed.png
   :width: 300

First tree
----------

The first tree was built from BUFx12 in RVT, with the SRAM clock pins taken
off and hung on the nearest leaf net afterwards. Its latency was 329 to
361 ps. Two faults showed at once:

- The leaves that passed nearest to the arena SRAMs were gated or far away,
  and the outer arena SRAM was clocked at 483 ps against 345 ps for the
  flops. Each SRAM now gets a leaf buffer of its own at its clock pin, on the
  tree net that feeds leaf buffers nearest to the pin. The outer arena SRAM
  then sat at 396 ps, and hold into every SRAM met by 18 to 26 ps.
- Hold repair found 7,892 failing ends, almost all scan inputs, and stopped
  at its buffer cap after 6,402 buffers with -16.5 ps left on the dispatch
  inputs. With the kit's delay cells allowed and the cap at half the cell
  count it closed with 8,192 cells (+3.8% area) at +9.6 ps.

::

   [INFO RSZ-0046] Found 7892 endpoints with hold violations.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
   inserting 6402 buffers

Clock gate enables
------------------

Every remaining setup miss ran from ``result_ready`` into the enables of the
result buffer's five clock gates. Each gate drives about 500 flops three
buffer levels below it, so its own clock leads those flops by 200 ps, and
the enable arrives after the 550 ps input budget:

::

   Startpoint: result_ready (input port clocked by clk)
   Endpoint: u_result.u_icg_port.u_icg (rising clock gating-check end-point)
    913.9 ^ input external delay      (550 ps after the reference flop's clock)
   1025.9 ^ u_result.u_icg_port.u_icg/ENA
   1104.6 ^ u_result.u_icg_port.u_icg/CLK
    -64.7   library setup time
    -15.9   slack (VIOLATED)

The tree builder's option to copy clock gates into the leaf clusters copied
none. A tree of LVT buffers cut the latency to 262 to 289 ps and the gates'
lead with it, and the slice then met setup at sign-off by 39.7 ps, where the
RVT tree had met it by 0.04 ps. These paths stay the slice's worst, and
registering ``result_ready`` ahead of the gates, or a smaller budget on it,
would give them the most.

Ports
-----

The chains are stitched after the flow has buffered the ports, so
``scan_out[1]`` and ``scan_out[2]`` were driven straight by their last flops,
and sign-off's electrical check failed on them. The clock tree hook now
gives every output that switches a buffer of its own. The 23 constant bits
``result_payload[105:127]`` shared one tie cell, on one net with all 23
ports, which failed sign-off's structure check (drivers that can fight) and
its equivalence check (23 outputs differ). Each of them now gets its own tie
cell.

Accumulator loop
----------------

The flow keeps 150 ps of setup slack on the one-cycle loop
(``u_accumulate.acc_sum*``, ``acc_count*``) as the reserve for the
saturating sum. The runs above bounded the loop at placement and in the
tree's repair only. The global route repair and the repair after routing
were free to spend that margin, and the last routed loop before the change
had 143.7 ps, under the reserve. That figure is the one given with the
change, and its database was not kept.

The loop bound is now set around those two repairs as well, by the same
procedures as in the tree's repair (``flow/common/loop_margin.tcl``). We
then ran the whole flow again on the 26,930-cell netlist (run *loop bound
through routing*), and read the loop from its routed database and parasitics
at SS with the same report as ``flow/common/report_routed.tcl``:

::

   Startpoint: u_accumulate.acc_sum[4]$_DFF_P_
   Endpoint: u_accumulate.acc_sum[63]$_DFF_P_
    945.9 ^ _35663_/Y (XNOR2x2_ASAP7_75t_L)
   1144.1   data required time
    198.1   slack (MET)

======================================= ================================ ========== ============
run                                     repairs with the loop bound      loop (ps)  setup (ps)
======================================= ================================ ========== ============
last run before the change              placement, tree                  143.7      -
loop bound through routing              placement, tree, global route,   198.1      +21.6
                                        after routing
======================================= ================================ ========== ============

Setup is the flow's worst slack on extracted wires at SS, which was not
kept for the run before the change. The loop now has 198.1 ps, 48 ps above
the reserve, through 16 cells from the sum register to bit 63. Sign-off was
not run on this database for this record.

Sign-off
--------

The full sign-off of the whole-flow run on 27,711 cells failed structure
and equivalence on the shared tie cell, and the comparison with the RTL
because the slice RTL had changed after that netlist was made. The last run,
on the netlist of 26,930 cells:

::

   FAIL  mutants      1 of 2 items passed, 1760 s
         fail all: 80 % (at least 85), 24 of 30 caught
   FAIL  gatesim      0 of 24 items passed, 1535 s
         fail synth/test=spread: fails from seed1, seed2: %Error:
         gbe_top_tracker.sv:555: Assertion failed in
         chives_gbe_tb.dut.u_tracker.g_check[1]
   SIGNOFF FAIL gbe_slice (not signed off): 25 passed; failed: mutants, gatesim

Every layout, timing and deck check passed. The two failures are outside
the layout: the mutants score is the testbench's, and the gate simulation
runs the top's testbench on the synthesized slice netlist, where the
tracker's check on the slice's reports fires 3 ns into every test.

============================== ============= ============= ===== ======= ===================
run                            setup (ps)    hold (ps)     DRC   IR drop other
============================== ============= ============= ===== ======= ===================
RVT tree, delay cells          +0.04 (-9.5)  +3.7 (+7.3)   0     -       2 ports unbuffered
LVT tree, port buffers         +39.7 (+31.7) +6.7 (+6.5)   0     -       -
whole flow, 27,711 cells       +26.8         +5.9          0     0.16%   shared tie cell
whole flow, 26,930 cells       +26.3 (+24.8) +11.2 (+12.2) 0     0.16%   -
============================== ============= ============= ===== ======= ===================

Setup is at SS and hold at the worst corner, in both modes, at sign-off. The
flow's own figures on extracted wires are in brackets. The first two rows
come from runs of the slack and electrical checks alone.

The last run has 41,513 placed cells (6,790 um2 without the SRAMs), 71.3%
of the core under cells, taps and SRAMs, 326 mm of wire, 36.4 mW, a clock
latency of 250 ps at SS with 26 ps of skew, and 10 ps of skew on the port
registers. The flow took 2 min 50 s from the netlist to the GDS on 8 threads
and sign-off 31 min.

Every path through an SRAM rests on its typical view with a 10% derate, and
power and drop on 3 mW for each SRAM, so those figures are estimates.

Budgets set by the routed top
-----------------------------

Two of the slice's port budgets changed once the top was routed, and the
slice was laid out again with each (the runs ``dispatch_ready 700`` and
``result_ready 450`` in *Runs*):

- ``dispatch_ready`` leaves the slice within 207 ps (700 ps outside), since
  the top's tracker decides a whole cycle of dispatch on it and the first
  routed top missed setup by 34 ps from the ready of slice 2.
- Sign-off then found ``dispatch_valid`` driving a clock gate's enable
  straight from the port, because repair had taken its port buffer away:

  ::

     fail port_buffers: 1 ports meet logic with no buffer or pad between: dispatch_valid

  Every port is now buffered after global placement and its port net kept
  from then on. With the buffer kept, ``result_ready`` into the result
  buffer's clock gates missed setup by 20 ps after routing (the gates lead
  their flops by about 170 ps), so the top now delivers it 100 ps inside
  the bus's budget, 450 ps outside.
- The repair after routing also sees the scan enable's nets now, whose slew
  sign-off judges in every mode while the functional constraints hold
  ``scan_en`` at 0.

The whole sign-off run of the last layout, at ``d56cef2``, passed every check
but the mutant score, which stands open in ``signoff/pending``:

::

   PASS  slack        36 of 36 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught
   figures: ... cell_area_um2=6719.7 power_mw=36.444 setup_slack_ns=0.03243 hold_slack_ns=0.006575
   SIGNOFF OPEN gbe_slice (not signed off): 26 passed; open: mutants

Setup is +32.4 ps at SS and hold +6.6 ps at FF in both modes, the static
drop is 0.33% on VDD and 0.40% on VSS, and the deck and the router report no
violation. The repairs kept the accumulator loop's bound of 150 ps as
before; the loop's own slack was not read in this run.
