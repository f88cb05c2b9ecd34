Constraints
===========

Chives-GBE is timed at three levels: the top ``chives_gbe``, the hash
partition ``gbe_hash`` and the group slice ``gbe_slice``. Each level has one
constraint file per mode in ``constraints/``, ``LEVEL_func.sdc`` and
``LEVEL_shift.sdc``. Times are in ps and capacitances in fF, the units of the
ASAP7 libraries.

Clocks and margins
------------------

======== =========== =========== ==========================================
clock    func        shift       source
======== =========== =========== ==========================================
clk      937 ps      10000 ps    ``clk`` at every level
ring_clk 5000 ps     10000 ps    ``ring_clk``, top only
======== =========== =========== ==========================================

Every level uses the same margins in both modes:

- clock uncertainty of 30 ps for setup and 10 ps for hold,
- 5% early and late derates on cell and net delays,
- 10% early and late derates on the SRAMs, since the kit gives them a
  typical view only (``fakeram7_64x256`` at the top and in the slice,
  ``fakeram_256x128`` in the slice),
- a ``BUFx2_ASAP7_75t_R`` driving every input, clocks included, and 5 fF on
  every output.

Port delays are set after the clocks, the case analysis and the loads, with
``at_mean_arrival``. Before the clock tree this is the ideal clock. After it
the delay counts from the register nearest the mean clock arrival, so the
budgets below count from the mean arrival at the port registers, as the
block's timing model presents them to the chip.

The driving cells stand on lines of their own. The abstract views are written
from a copy without them, because the timing model would otherwise count the
clock port's driver into every arc.

Top ports
---------

The chip's budgets are taken as given.

============================================== ======== ========== =========
ports                                          clock    input      output
============================================== ======== ========== =========
``in_tdata``, ``in_tvalid``, ``in_tlast``      clk      610 ps
``in_tready``                                  clk                 610 ps
``out_tready``                                 clk      375 ps
``out_tdata``, ``out_tuser``, ``out_tvalid``,  clk                 375 ps
``out_tlast``
``ring_in_data``, ``ring_in_first``,           ring_clk 2500 ps
``ring_in_valid``, ``ring_out_ready``
``ring_out_data``, ``ring_out_first``,         ring_clk            2500 ps
``ring_out_valid``, ``ring_in_ready``
``scan_in[22:0]``, ``scan_out[22:0]``          clk      200 ps     200 ps
``scan_in[23]``, ``scan_out[23]``              ring_clk 2500 ps    2500 ps
============================================== ======== ========== =========

The two ready signals of the ring run against their interface:
``ring_in_ready`` is an output and ``ring_out_ready`` an input, and both get
the ring's 2.5 ns on ``ring_clk``. The scan ports carry no data in functional
mode but are still timed there, because the last flop of each chain drives its
``scan_out`` in either mode. Chains 0 to 19 run straight from the top's pins
to the partitions' scan ports. A partition keeps 357 ps of its own behind its
550 ps scan budget, so the top's 200 ps leaves 350 ps for the wire from the
south edge to the partition's pins. Chain 23 belongs to the ring node and runs
on ``ring_clk``.

Partition budgets
-----------------

Every data port of a partition is registered on the partition's side, so
each boundary path runs from a flip-flop on one side to a flip-flop on the
other, with wire and buffers between. A few control inputs drive clock-gate
enables directly, as the specification states under Port budgets. We give
the partition side the short, fixed part of that path and the top the rest,
since the top carries the long wires through the spine and the channels.

At SS a ``DFFHQNx1`` has about 80 to 95 ps from clock to output at 2 to 6 fF
and needs about 20 to 35 ps of setup. The partition side of a port then needs:

- on an input, a port buffer, a few um of wire to the first rank and its
  setup, about 100 ps with the 5% derate,
- on an output, the flop's clock to output and a buffer to the pin, about
  120 ps.

With 30 ps of uncertainty, a delay of 550 ps at the partition's ports leaves
937 - 550 - 30 = 357 ps inside the partition, three times what it needs. The
top gets 550 ps from its launching flop to the partition pin, or from the
partition pin to its capturing flop. Its longest such path is the dispatch
bus from the tracker at the west end of the spine to the far slice column,
about 250 um of buffered M4 and M6 with a fanout of four, which fits within
550 ps after the 90 ps of its own flop.

The hash partition's ingress ports are the exception. ``in_tdata``,
``in_tvalid`` and ``in_tlast`` come from the top's pins through one port
buffer of the top each, and ``in_tready`` goes to its pin the same way, with
no register in the top, so the chip's 610 ps passes through. We set 670 ps
at the partition's ``in_*`` ports: the top's buffer (about 24 ps at SS), the
5% derate on the top's part of the clock tree, which the partition alone does
not see, and what the flat engine read worse than the partition alone at
655 ps (15 ps). That leaves 937 - 670 - 30 = 237 ps inside the partition.

The same inputs take a hold budget of -12 ps instead of 0. The top's buffer
gives 10 ps at FF, and the derate and the partition's clock, which the top's
tree placed up to 8 ps after the engine's mean arrival at FF, take 22 ps back.
The window between the two is filled by a chain of SLVT buffers behind each
ingress data port, whose delay changes least between the corners (run record
*Ingress window*).

The slice's ``dispatch_ready`` is the other exception. The top's tracker
decides a whole cycle of dispatch on the ready flags, so the flag must leave
the slice 150 ps inside the bus's budget. Its output delay is 700 ps, which
leaves 937 - 700 - 30 = 207 ps inside the slice and gives the top 700 ps.
With 550 ps the routed top missed setup by 35 ps from the ready of slice 2.

The slice's ``result_ready`` goes the other way. It enables the clock gates
of the result buffer, which lead their flops by about 170 ps, so the routed
slice missed setup at a gate by 20 ps with 550 ps outside. The top's merge
register drives it from beside the slice column, so we give the top 450 ps
and the slice 457 ps.

================================================ ========= ========= ======== ========
ports                                            level     delay     inside   top side
================================================ ========= ========= ======== ========
``in_tdata``, ``in_tvalid``, ``in_tlast``,       gbe_hash  670 ps    237 ps   60 ps
``in_tready``
``cfg_*``, ``rst_sync``, ``hash_ready``          gbe_hash  550 ps    357 ps   550 ps
``hash_*`` outputs                               gbe_hash  550 ps    357 ps   550 ps
``dispatch_*`` inputs, ``drain_start``,          gbe_slice 550 ps    357 ps   550 ps
``rst_sync``
``dispatch_ready``                               gbe_slice 700 ps    207 ps   700 ps
``result_ready``                                 gbe_slice 450 ps    457 ps   450 ps
``resolve_*``, ``insert_*``, ``result_*``        gbe_slice 550 ps    357 ps   550 ps
outputs, ``drain_done``
``scan_in``, ``scan_out``                        both      550 ps    357 ps   350 ps
================================================ ========= ========= ======== ========

The minimum delays are 0 on every port but the hash partition's
``in_tdata``, ``in_tvalid`` and ``in_tlast``, which take -12 ps as described
above. Hold at any other partition port is therefore checked with the whole
of the outside path taken as zero.

Each partition's sign-off configuration holds the 550 ps and 615 ps budgets
as ``[[timing.port]]`` entries, against which a constraint file's maximum
delay must be at least the budget and its minimum delay at most 0. The two
exceptions meet them from the safe side: 700 ps on ``dispatch_ready`` is
above its entry of 550 ps, 670 ps on the ingress inputs above 615 ps, and
-12 ps on them is below 0.

Shift mode
----------

In shift every port of the top is timed at 3000 ps of input and output
delay, 30% of the 10 ns shift cycle, against the clock of its domain, and
every port of a partition at 5000 ps. A chain that passes from a top pin into
a partition then has 2000 ps for the top's wire and 4970 ps inside the
partition. The scan ports carry the chains. The functional ports keep a delay too, because paths through them
stay live wherever a flop is not yet a scan flop (the synthesized netlist) or
drives a port directly.

Exceptions
----------

Each exception below is written with its reason beside it in the constraint
file.

=================================== ============ ========= =====================================
exception                           modes        levels    reason
=================================== ============ ========= =====================================
``scan_en`` held at 0               func         all       scan paths and test pins untimed
``scan_en`` held at 1               shift        all       every flop shifts, every gate open
``rst_n``: max delay 937 ps,        func         top       asynchronous pin into its synchronizer
no hold
``ring_rst_n``: max delay 5000 ps,  func         top       asynchronous pin into its synchronizer
no hold
both resets: max delay 10000 ps,    shift        top       as in func, at the shift period
no hold
clk to ring_clk and back: max delay func         top       synchronized toggles and held data
937 ps, no hold
the same at 10000 ps                shift        top       as in func, at the shift period
=================================== ============ ========= =====================================

The resets are bounded, not cut. Each pin reaches only the first stage of its
``gbe_sync`` synchronizer, so one period of its own clock bounds the wire from
the north edge to that stage, and hold is not checked because the release has
no phase relation to the clock.

The clock crossings are bounded the same way, not by clock groups. Every path
between ``clk`` and ``ring_clk`` is one of these:

- a toggle or level into a synchronizer's first stage (configuration request
  and acknowledge, status request and acknowledge toggles, and the ring reset
  into the core domain, which resets the core side of the status handshake),
- data held still while its toggle passes a synchronizer (the configuration
  copy taken into the core's ``cfg_*`` registers, the status snapshot copied
  into the ring node).

The data are taken at least two cycles of the capturing clock after they
settle. A bound of one core period, 937 ps, keeps the spread between the bits
of a word and their toggle well inside that, in both directions. In shift the
bound is the shift period.

The partitions have no crossings and no asynchronous inputs. Their
``rst_sync`` is a registered, synchronous reset from the top and is timed as
an ordinary input.
