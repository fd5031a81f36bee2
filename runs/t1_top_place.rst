T1: first placed top level
==========================

The first placed top level used the RTL as synthesized at 01:31 (between
commits 2127a1c and 12e5cb6) and the partition's views from run B3. Synthesis
gave 54,331 cells with the eight banks, of which 8,775 flops and 5,589
buffers, against the plan's 17,000 cells. The logic cells without buffers and
ties come to about 48,700, under the size check's 51,000.

From the placement report::

    cells 81177, flops 8775, SLVT 8293 (10.2%), cell area 11760.0 um2, SRAM area 85777.4 um2
    setup WNS -428.8 ps, TNS -4710.2 ps

Timing repair added about 25,000 repeaters, because the crossbar nets run the
length of the spine. Only 25 endpoints failed, in three groups:

==========================================  =========  ======================
Path                                        Worst      Cause
==========================================  =========  ======================
``u_inv_ctrl.waiting`` to the broadcast     -428.8 ps  about 600 ps of wire:
registers ``walk_inv_*``                               the registers sit near
                                                       their loads, which span
                                                       the die
``bank_reset_n[0]`` to flops across the     -162 ps    synthesis merged the
spine                                                  reset tree's leaves
                                                       into one register
``u_apb_regs.hold_addr`` to ``scan_out[0]``  -64 ps    chain 0 ends on pclk
                                                       flops, against a
                                                       500 ps budget
==========================================  =========  ======================

The fixes went into the RTL and constraints (commit 1394a29 and b60931c):
the invalidation broadcast now takes two register stages, each leaf of the
reset tree is its own kept register, and the functional scan output budget
is a quarter of the cycle. Run T2 measures them.
