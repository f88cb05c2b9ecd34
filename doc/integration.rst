Integration notes
=================

Chives-GBE is delivered as one hard block, ``chives_gbe``, with its two
partition masters inside. The chip places four engines, one for each
LPDDR5X-8533 channel group, and chains their ring nodes. These notes cover
what the chip team needs to place and connect it.

Views
-----

Both the base and the ECO revision are delivered with the same views:

================ ======================================================
view             contents
================ ======================================================
GDS              merged layout, partitions and SRAMs included
LEF              abstract with pins on M4 to M7 and obstructions to M7
Liberty          one file per corner (SS, TT, FF), written each in its
                 own session from constraints without a driving cell
netlist          the routed Verilog netlist, partitions as instances
SPEF             parasitics per corner, for each level
SDC              the two modes, ``func`` and ``shift``
================ ======================================================

Clocks and resets
-----------------

``clk`` and ``ring_clk`` enter on the north edge. The port budgets count from
the mean clock arrival at the port registers, and the Liberty model presents
the block's insertion delay at its clock pin, so the chip balances its tree to
that pin and the budgets hold as written. The two clocks are asynchronous to
each other, and every crossing inside the block goes through a two-flop
synchronizer.

``rst_n`` and ``ring_rst_n`` are asynchronous and low active. Each enters a
two-flop synchronizer on its data input, without an asynchronous clear, so
the clock of its domain must run while the pin is low and for a few cycles
after release before the block responds. ``rst_n`` must stay low for at
least five ``clk`` cycles and ``ring_rst_n`` for at least four ``ring_clk``
cycles, or the pulse may be missed whole or act after its release.

Both may be asserted and released at any time, independently. A core reset
leaves the ring and its configuration alone, and a ring reset leaves a stream
in progress alone. Ring reads go on returning the last status snapshot
through a core reset of any length, and every read returns values of one
core cycle.

Ports and edges
---------------

========================= ===============================================
edge                      ports
========================= ===============================================
west                      ingress ``in_*``, next to the channel's column
                          unpacker
east                      egress ``out_*``
north, near the west end  ring ``ring_*``, chained to the neighbouring
                          engines
north, centre             ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
south                     ``scan_en``, ``scan_in``, ``scan_out``
========================= ===============================================

The ingress budget is 610 ps of input and output delay at 1.067 GHz because
the unpacker launches late from its output mux and the channel to the block
has no room for a retiming stage. The egress budget is 375 ps, and the ring's
2.5 ns on ``ring_clk``.

Register ring
-------------

The engines' nodes are chained ``ring_out_*`` to ``ring_in_*``. A ring master
addresses an engine by its hop count, so the four engines need no strap pins
and are identical. Each node adds exactly two ``ring_clk`` cycles to a frame
while ``ring_out_ready`` is high.

Power
-----

The block's grid ends on M8 and M9. The chip feeds it at its bump pitch over
the M9 straps. The static drop limit of 3% per rail is shared as 2% for the
top's grid and 1% for each partition's, since the drops add.

Scan
----

There are 24 chains, one a scan port pair. Chains 0 to 22 run on ``clk`` and
chain 23 on ``ring_clk``. Each chain inverts its data, because the kit's scan
flop has only an inverted output.
