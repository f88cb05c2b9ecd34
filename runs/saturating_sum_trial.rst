Saturating SUM trial
====================

The saturating SUM lands in the slice's one-cycle accumulator loop. The plan
keeps 150 ps of setup slack on that loop at SS so that the change can be made
as an ECO, and asks for one synthesis of the changed RTL before netlist freeze
to confirm that it fits. We synthesized the patched slice, placed it with the
partition's flow, and also edited the change into the placement of the frozen
netlist, the kind of database that the ECO script will edit.

What was run
------------

- The frozen RTL at ``cb92444``, and the same with the patches of
  ``eco/saturating_sum`` at ``d06ab11`` (``make eco-saturating_sum``, which
  applies them to a copy under ``build/eco``).
- ``make synth-gbe_slice`` in the checkout and ``make
  eco-synth-saturating_sum`` in the copy synthesized both with the same
  script and libraries on 4 threads. The loop report of synthesis
  (``loop.txt``) uses ideal clocks and wires by fan-out, before any repair.
- ``make place-gbe_slice`` in the checkout and ``make eco-place-saturating_sum``
  in the copy ran the partition's flow through detailed placement on 4
  threads, with the loop bounded to 150 ps in its repair. Placed timing is at
  the slow corner with ideal clocks and wires estimated from the placement.
- ``make eco-trial-saturating_sum`` runs ``eco/saturating_sum/placed_trial.tcl``
  on the checkout's own placed slice. It adds the change as gates, legalizes
  them, and times the loop after the edit, after design repair, and after
  setup repair without and with the loop bound.

The two earlier forms described below were synthesized and placed the same
way, the first from a copy edited by hand and the second from the patch at
``4575469``. Only the second was also edited into the frozen placement. The
loop registers are ``u_accumulate.acc_sum*`` and ``acc_count*``, and the new
registers are named ``acc_sum_*`` so that the same pattern covers them.

The change
----------

On a hit, SUM is clamped to 2^63 - 1 or -2^63 at each row and the sticky
flag in bit 104 is set. Rows of a group meet the adder in ingress order, as
the hazard rules already keep them, so the model and the testbench fold each
group's values in that order.

The adder is left as it is. The overflow of an add is not clamped in its own
cycle. The form that we kept registers the signs of the operand and of the
value beside the wrapped sum, and decodes the overflow from them and the sum's
sign bit in the next cycle. The decoded overflow selects the bound as a third
input of the forwarding select and of the write-back data, so nothing follows
the adder. Two earlier forms were tried:

- The bound taken from the sign bit of the wrapped sum, with one overflow
  flag. This put ``acc_sum[63]`` on 64 select inputs.
- Two overflow flags registered behind the adder. On the frozen placement
  their logic followed the 64-bit adder and was reached from the add stage's
  select registers (``x_insert``, ``x_forward``), whose paths the loop bound
  does not cover.

All 13 testbench runs pass on the patched copy (``make
eco-bench-saturating_sum``), among them ``sum_saturation``, which drives
forwarded sums past both bounds and back, and reads the clamped word and the
flag back from the SRAM after an eviction. The other runs draw values at
random over 64 bits, so 970 of their 5,972 groups saturate as well, by the
reference model. The patched testbench fails all 13 runs on the frozen RTL,
and ``sum_saturation`` fails on a copy that drops the flag read back from the
SRAM. The synthesized netlist of the patched slice was proved equal to the
patched RTL.

Synthesis
---------

============================== ======= ========= ============ ================ ================
netlist                        cells   registers area (um2)   layout estimate  loop, ideal (ps)
============================== ======= ========= ============ ================ ================
frozen                         26,930  11,213    11,903.8     met by 4 ps      +61.2
bound from the sum's sign bit  27,236  11,215    11,918.5     met by 3 ps      +7.1
flags behind the adder         27,221  11,216    11,918.7     missed by 2 ps   -50.6
signs registered (kept)        27,161  11,216    11,915.7     missed by 2 ps   -30.5
============================== ======= ========= ============ ================ ================

The change costs 231 cells and 11.9 um2 in the resynthesized slice, 0.1% of
its area. The layout estimate is the one that synthesis works to. Its latest
path in all four netlists is the ``dispatch_ready`` register to its port,
outside the accumulator, so the 2 ps are not the loop's. The ideal-clock
loop figure is taken before buffering, and the kept form's worst loop path
starts at the decode of the overflow, which drives 49 select inputs through
one inverter:

::

   Endpoint u_accumulate.acc_sum[55]$_DFF_P_/D, slack -30.5204
    54.3620    54.3620 ^   1  u_accumulate.acc_sum[63]$_DFF_P_/CLK -> QN (DFFHQNx1_ASAP7_75t_L)
    42.9025   118.0706 v   2  _31769_/A -> Y (AND3x1_ASAP7_75t_L)
    67.5779   185.6485 ^  49  _31770_/A -> Y (INVx8_ASAP7_75t_L)
   105.3615   291.0101 v   4  _31783_/B -> Y (OAI21x1_ASAP7_75t_R)

Placement of the resynthesized slice
------------------------------------

======================== ======== ======= ========== ============
netlist                  WNS (ps) loop    hold (ps)  area (um2)
======================== ======== ======= ========== ============
frozen                   +27.7    +169.7  -4.0       13,180
bound from sign bit      +26.3    +177.0  -3.3       13,201
flags behind the adder   +21.8    +163.9  -4.2       13,201
signs registered (kept)  +20.4    +173.8  -5.5       13,187
======================== ======== ======= ========== ============

Placed afresh, the patched slice keeps the loop above the 150 ps reserve and
meets timing. Its worst path stays the directory read into the compare's unit
pointer. Hold is read with ideal clocks and is left to the clock tree, as in
the slice's own placement.

The change on the frozen placement
----------------------------------

The ECO will be a script on the routed database of the frozen netlist, so
the trial adds the change to the placed frozen slice as gates: an ``OA21`` on
each ``acc_sum`` output that holds the bound after an overflow, three
registers, the overflow decode, the operand sign and flag selects, and bit
104 of the write data. The loop paths and all paths into its registers were
timed after each step. The worst path into the loop registers on the frozen
placement starts at ``u_accumulate.x_forward``, which the loop bound does not
name.

=============================== ========== =========== ============ ============================
step                            loop (ps)  into loop   WNS (ps)     cells added, resized, removed
=============================== ========== =========== ============ ============================
frozen placement                +169.7     +77.2       +27.7        0, 0, 0
edit alone                      -324.8     -324.8      -324.8       83, 0, 0
design repair                   -37.7      -37.7       -37.7        86, 0, 0
setup repair                    +59.5      +59.5       +33.0        159, 806, 98
setup repair, loop bound        +175.8     +97.4       +35.0        477, 1097, 266
=============================== ========== =========== ============ ============================

With the flags behind the adder the same steps gave -59.5 ps on the loop and
-87.6 ps into it after design repair (88 cells). After design repair the
kept form's worst path is the overflow decode into the select, through one
buffer that drives 62 hold gates:

::

      95.8   95.8 v u_accumulate.acc_sum[63]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
      37.1  170.8 v eco_low/Y (NOR3x1_ASAP7_75t_L)
      70.0  240.9 v load_slew4881/Y (BUFx6f_ASAP7_75t_R)
      78.0  318.8 v eco_hold_12/Y (OA21x2_ASAP7_75t_R)
      ...
      30.8  902.0 ^ _35663_/Y (XNOR2x1_ASAP7_75t_L)
                                  -37.7   slack (VIOLATED)

The edit costs about 207 ps on the loop, against the 150 ps kept for it.
The register outputs reach the adder one gate later, and the decoded overflow
reaches all 64 hold gates through a decode and a buffer. Setup repair closes
the gap, but it resizes or adds over 1,000 cells, five times the 200 cells
that an ECO may touch in a partition master.

Does it fit
-----------

- The patched RTL fits the slice when it is synthesized and placed afresh:
  the loop keeps +173.8 ps and the slice meets timing, at 0.1% more area.
- As an ECO on the frozen placement it does not fit. The 150 ps reserve is
  about 60 ps short of what the gates cost on this placement, and the paths
  into the accumulator from the add stage keep only +77.2 ps, because the
  loop bound does not cover them.
- The design review's finding R6 therefore stays open. The changes that would let
  the ECO fit are outside this trial: a larger reserve on the loop, the loop
  bound extended to the add stage's registers (``u_accumulate.x_*``), or
  spare select gates placed beside the accumulator before netlist freeze.
  Each changes the base's flow or netlist and needs the same review.

The base made ready for the ECO
-------------------------------

The trial above judged the form that we then kept against the hand edit
that it needed, and that edit was costly for two reasons that are not in the
change itself. The overflow decode drove all 64 hold gates through one
buffer, and each hold gate drove the adder's select, both SRAMs' write data
and the drain at once. We changed the patch and the slice's flow so that the
ECO can be taken from the synthesized netlist into the routed base, and ran
the ECO stage itself (``make eco-layout-saturating_sum``, run record *ECO of
the saturating SUM*) as the new trial.

The patch now keeps the signs of each add in six copies, each copy as a
pair of registers (``acc_sum_positive``, ``acc_sum_negative``) that say
whether both operands were at or above zero, or both below. Copies 0 to 3
decode the overflow for 16 bits of the forwarded sum each, and copies 4 and
5 the write-back and the flag. The bound enters the forwarded sum by a gate
of its own for each bit (``forward_sum``, kept by synthesis), which drives
the adder's select and nothing else. The write-back takes the bound by
separate gates, from the sum in its true polarity (``write_sum``), which
the base already has for its write data, so the base keeps its inverters
and the hold cells in front of the SRAMs. All 13 testbench runs pass on the
patched RTL (``make eco-bench-saturating_sum``).

In the slice's flow, global placement is taken on from its result with cells
held to 45% of the rows over the loop registers and 3 um round them (a
region of 33.6 x 45.3 um that the flow finds from ``LOOP_REGISTERS``),
against 62% elsewhere (``flow/gbe_slice/accumulator_room.tcl``).

============================== ========= ========= ========= ======== ========
base                           loop,     loop,     cells     cells    cells
                               taken in  repaired  added     resized  moved
============================== ========= ========= ========= ======== ========
pin escape strips (no room)    -130.4    +68.8     177       62       2
room beside the accumulator    -100.3    +78.2     181       54       2
============================== ========= ========= ========= ======== ========

The loop is in ps at SS with placement estimates for the new wires, before
and after the stage's repair. The repair sizes only the new cells and the
cells of the base that drive them, and adds buffers. Without the room the
legalizer moved three new cells up to 3.9 um because no site was free
nearer; with it none moved that far. The worst loop path after the
netlist is taken in starts at the sum's sign bit and its old inverter, now
loaded by the decodes:

::

     180.7  470.2 ^ u_accumulate.acc_sum[63]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     142.8  613.0 v _32470_/Y (INVx1_ASAP7_75t_R)
      72.8  685.7 v _41037__eco14818/Y (OR2x2_ASAP7_75t_L)
      43.8  729.5 v _41115__eco14734/Y (AO21x1_ASAP7_75t_R)
      58.5  788.0 v _35470_/Y (AO222x2_ASAP7_75t_L)
                                   -100.3   slack (VIOLATED)

The base with the room routes with setup +32.2 ps, hold +6.2 ps and the
loop at +192.4 ps by the flow's own extraction, and global routing ends
with 10 tracks over capacity on 10 edges (22 at the first route), against
5 without the room (run record *Slice congestion*). Utilization stays at
51.4% and the floorplan check passed on its placement. The loop paths now
absorb the change within the 200 cells that an ECO may add or move, so the
RTL of the base was left as it is.

The arena spill counter
-----------------------

The second late change is patched in ``eco/spill_counter`` and was only
synthesized, at ``b228203``. The top comes to 28,094 cells, 6,495 registers
and 7,049.0 um2 against 27,485, 6,447 and 7,011.0 frozen, and meets the layout
estimate by 8 ps, as before. Its netlist was proved equal to the patched RTL.
All 12 testbench runs pass on its copy, and ``spill_storm_backpressure``
reads 154 arena spills on the ring. The patched testbench fails that run on
the frozen RTL. That run is the only one with arena spills. With both sets of
patches applied to one copy, the second with line offsets, all 13 runs pass.

Not checked
-----------

- The cell counts of resynthesis are not the cells that an ECO touches. The
  trial edit of the slice needs 83 cells before repair. The spill counter was
  not edited into a placement, and its cell count as an ECO was not measured.
- The trial edit is a timing trial. Its three registers are not scan flops
  and are not stitched, the drain's select of bit 104 is left out because it
  lies outside the loop, nothing is routed, and the edited netlist was not
  compared with the patched RTL.
- All placements were timed with ideal clocks and estimated wires. The
  routed database, the clock tree, hold and the fast corner were not used,
  so the loop's slack on the routed frozen slice, and what routing the new
  gates costs, remain to be measured.
- The SRAM views are typical only with a derate, so every figure that passes
  through an SRAM read is an estimate. The loop's own paths do not.
