Hash partition clock tree and routing
=====================================

The hash partition was taken from its placed database to GDS in the same
stages as the slice, first with the netlist of 14,512 cells that its
placement record ends on, and last through the whole flow on the netlist of
the current RTL. It has no SRAM.

.. image:: hash_routed.png
   :height: 400

Tree and global route
---------------------

The tree of BUFx12 had 141 buffers and a latency of 271 to 298 ps in RVT,
211 to 236 ps in LVT. Setup met at every stage. Hold repair after the first
tree added 2,496 cells, most of them on the ingress inputs, which reach their
first flops through one port buffer against a 0 ps minimum input delay.

The global route overflowed 19 to 45 gcell edges by one track each, all of
them over the derated capacity only and in the middle of the strip, where
the key select gathers every beat word, as at placement:

::

   [INFO GRT-9010] 45 gcell edges exceed the adjusted capacity by 45 tracks;
   all have free tracks.
   [INFO GRT-9011] Tightest area (10.3, 166.4) (12.5, 168.7) um: 110% of what
   detailed routing can fill; 5.3% of the die is above 100%.

With setup met and no edge short of real tracks we routed, and the router
finished with no violation in every run.

Sign-off misses
---------------

The first routed layout met setup at sign-off by 53.5 ps but failed two
checks:

- Hold on ``scan_in[2]`` into the first flop of its chain, by 3.3 ps at SS to
  6.5 ps at FF. The repair at global route had left it 10 ps of margin on the
  router's estimate, which the extracted wires took away.
- Slew on 130 scan enable pins at the slow corner, 328 ps against the
  library's 320 ps, which the flow's own estimate had under the limit.

Timing is now repaired once more after detailed routing, on the extracted
design, which found 3.1 ps of hold to mend and added 319 cells, and slew is
repaired 10% inside the limits at every stage.

Sign-off
--------

The last run is on the netlist of 14,513 cells and 4,189 flops that the
RTL gave after its ingress reset change:

::

   FAIL  gatesim      0 of 24 items passed, 721 s
         fail synth/test=spread: fails from seed2, seed3: %Error:
         gbe_top_tracker.sv:552: Assertion failed in
         chives_gbe_tb.dut.u_tracker.g_check[1]
   FAIL  mutants      1 of 2 items passed, 803 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
   SIGNOFF FAIL gbe_hash (not signed off): 24 passed; failed: mutants, gatesim

Every layout, timing and deck check passed. As for the slice, the two
failures lie outside the layout: the gate simulation runs the top's
testbench with the synthesized hash netlist, and the tracker's check on
slice 1's reports fires there, and the mutants score is the testbench's.

Results
-------

Slack is in ps at sign-off, setup at SS and hold at the worst corner, both
modes. The flow's own figures on extracted wires are in brackets. The first
row comes from a run of the slack and electrical checks alone.

================================= ============= ============= ===== ======= ==========
run                               setup         hold          DRC   IR drop slew
================================= ============= ============= ===== ======= ==========
RVT tree                          +53.5 (+42.3) -6.5 (-2.6)   0     -       130 over
LVT tree, repair after routing    +40.7 (+41.8) +7.4 (+8.2)   0     0.15%   pass
================================= ============= ============= ===== ======= ==========

The last run has 18,957 placed cells (3,044 um2), 29.3% of the core under
cells and taps, 156 mm of wire, 10.9 mW, a clock latency of 207 ps at SS
with 22 ps of skew, and 11 ps of skew on the port registers. The flow took
2 min from the netlist to the GDS on 4 threads and sign-off 14 min. Its
layout was built before the loop bound of the global route stage was added
to the common hooks, which changes nothing in this partition, since it has
no loop registers.

Ingress budgets set by the routed top
-------------------------------------

The routed top missed hold at the ingress pins at FF, where the top's clock
branch to the strip lags the partition's own tree. The partition's ingress
inputs now take a hold budget of -20 ps and a setup budget of 615 ps, and
its repair after routing aims hold 9 ps past zero; the steps that led there
are in *Top clock tree and routing*. The whole sign-off run of the last
layout, at ``d56cef2``, passed:

::

   figures: ... synth_cells=14513 die_area_um2=11429 cell_area_um2=3072.9 power_mw=11.183 setup_slack_ns=0.014948 hold_slack_ns=0.010689
   SIGNOFF PASS gbe_hash: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup is +14.9 ps at SS and hold +10.7 ps at FF in both modes, on the
ingress registers, and the mutant score is 28 of 30. The partition's
utilization of 29.6% routed is under its target of 50%, which sign-off does
not measure and the targets check reports as a miss.
