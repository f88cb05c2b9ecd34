Landing checks
==============

CI runs ``make test``: the top's bench with its mutants, the early sign-off
of every level, and the layout of both partitions through detailed
placement, each followed by its checks. The slice's placed netlist is also
proved equal to its RTL.

Checks seen to fail
-------------------

Every check that the project adds to the placed partitions was run once on
a damaged input and stopped the flow, so none of them passes by default.

================================ ============================================ ===========
check                            damaged input                                result
================================ ============================================ ===========
unconstrained endpoint           hash constraints without the ``cfg_*``,      exit 1,
                                 ``rst_sync``, ``hash_ready`` and ``hash_*``  67 inputs
                                 port delays                                  and 480
                                                                              outputs
                                                                              listed
constraint that matches nothing  ``cfg_*`` misspelt as ``cfgx_*``             exit 1
illegal macro                    one slice SRAM moved onto another and        exit 1,
                                 unlocked                                     both faults
                                                                              named
unconnected supply               one cell's VSS pin disconnected after the    exit 1,
                                 grid                                         pin named
equivalence                      one ``NAND2`` of the hash netlist changed    exit 1,
                                 into an ``AND2``                             32 points
================================ ============================================ ===========

The first two come from ``scripts/check_constraints.tcl``, which tries each
pattern of each query in the constraints alone, since a pattern that matches
nothing only warns. The macro and supply checks are the layout's own hooks
after macro placement and after the grid.

The equivalence check also caught a real fault once: a slice placed from a
netlist of an older RTL was rejected with 1,401 unpaired registers.
