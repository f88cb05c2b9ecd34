SRAM read budget
================

The SRAM views are typical only and read 218 ps after the clock. The
constraints derate them by 10%, and the plan budgets 300 ps for a read at
SS, since the kit's cells slow by about 1.4 times from TT to SS. The
placement record estimated that the directory read into the compare would
miss by about 35 ps at that read (design review R12). We timed the routed
slice at SS with every SRAM arc scaled to a 300 ps read, in place of the
constraints' 10%, on the flow's own extraction
(``flow/gbe_slice/sram_read.tcl``, run with ``make pnr-run-gbe_slice``).
This is a what-if, not a sign-off setting.

At 300 ps
---------

On the slice with the room beside the accumulator (run *accumulator room*
in *Runs*), eight ends missed, all of them the compare's unit pointer,
16 cells after the directory read:

::

   worst slack max -28.0
   tns max -146.4
   u_compare.seq_unit[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1164.3 1192.3  -28.0 (VIOLATED)
   u_accumulate.acc_sum[62]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1126.6 1122.9    3.7 (MET)

     300.0  595.9 ^ u_directory.u_ram/rd_out[65] (fakeram7_64x256)
      57.5  837.1 v _31762_/Y (OR2x2_ASAP7_75t_L)
      56.5  993.5 v rebuffer3055/Y (BUFx3_ASAP7_75t_L)      (31 loads)
      13.1 1192.3 v _38851_/Y (OAI21x1_ASAP7_75t_L)

The wires on this path are short and the cells small, so the miss is in the
logic after the read and in the sizes that repair chose at the 10% derate.
The next ends are the accumulator reads into the loop, at +3.7 ps.

Fix
---

No register needed to move. The flow's setup repairs (at placement, after
the tree and at global routing) now time the SRAM arcs 1.38 times their
view (``SRAM_READ_DERATE`` in the slice's settings, by the procedures of
``flow/common/loop_margin.tcl``), and the constraints' 10% comes back after
each of them, so sign-off reads the same constraints as before. Hold repair
keeps the constraints' figure. The hash partition sets no such derate and is
unchanged.

======================================== ============== ==============
figure                                   10% only       300 ps in repair
======================================== ============== ==============
what-if at 300 ps, worst setup (ps)      -28.0          +9.9
what-if, directory into compare (ps)     -28.0          +28.1
what-if, ends missed                     8              0
setup at SS, constraints (ps)            +32.2          +39.8
hold at FF (ps)                          +6.2           +9.1
accumulator loop (ps)                    +192.4         +192.1
hold delay cells                         5,863          7,857
design area (um2)                        13,956         14,138
======================================== ============== ==============

All figures are the flow's, on its own extraction. Sign-off's slack and
electrical checks (``--only slack,electrical``) passed on the new layout, with
setup +43.7 ps at SS and hold +8.7 ps at FF. The worst end at 300 ps
is now an accumulator read into the loop (``acc_sum[39]``, +9.9 ps). The
repairs made the compare faster at the cost of about 2,000 more hold delay
cells and 1.3% of area, and the floorplan check reads 51.3% at
placement. The runs differed in nothing else, and both rest on the typical
SRAM view, so every figure here is an estimate.
