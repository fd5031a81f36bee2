B3: partition outline from 54% utilization
==========================================

The outline is set from the synthesized cell area with scan flops and the two
SRAMs at 54% of the core. Synthesis gave 2,994 um2 of cells with scan flops
and 3,112 um2 of SRAMs, so a 99.36 um tall core needs 104.5 um of width. With
the 1.08 um margins on the 0.192 um grid the partition is 115.968 x 100.44 um.

From the placement report::

    cells 22079, flops 3706, SLVT 3564 (16.1%), cell area 3196.1 um2, SRAM area 3112.2 um2
    core 11305.0 um2, utilization 55.8%
    setup WNS 3.1 ps, TNS 0.0 ps

Placement and timing repair added about 200 um2 of cells, so the placed
utilization is 55.8%, above the 54% target. The requirements count
utilization on the routed partition, so the outline is set again from the
routed run at RTL freeze. The eight scan chains hold 463 or 464 flops each.

Setup at placement has 3 ps to spare, which is too little for the clock tree.
The worst paths are the fill write data into the SRAM (as in B1), the queue's
entry valid bits into the lookup's valid flops, and the miss-merge state into
the PLRU tree, all within 10 ps of each other.

The floorplan check (``make bank-check``) passed all six items, and failed on
the broken copy (``make bank-check-broken``) as it should. Each of the four
flow guards stopped the flow on its bad input (``make bank-guards``).
``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with no
failing item.
