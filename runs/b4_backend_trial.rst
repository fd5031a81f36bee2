B4: first pass of the partition from placement to GDS
=====================================================

This run took the partition through the clock tree, routing, fill and GDS
for the first time. It was made on the RTL of commit b3e2062, whose
registered fill entry was reverted afterwards (commit db14e4b) because the
testbench found a filled way lost. So its database is not the current
RTL's, and it stands as a trial of the stages, not as a sign-off result.
Two faults of the flow that it found are fixed in the committed scripts.

========================  =========  =========  =========  ======  =====
Stage                     Setup SS   Hold SS    Hold FF    Cells   Util
========================  =========  =========  =========  ======  =====
Placement                 +56.5 ps   --         --         20,457  54.5%
Clock tree, repaired      +57.8 ps   +18.6 ps   +8.7 ps    23,195  56.8%
Global route, repaired    +23.4 ps   +20.8 ps   +5.4 ps    23,264  56.9%
Routed, extracted         +32.6 ps   +0.56 ps   +0.56 ps   23,264  56.9%
========================  =========  =========  =========  ======  =====

The routed hold figure is the worst over both corners, from the partial
sign-off run.

Global route had no overflow (M2 53% used). Detailed route took 47 minutes
and went from 6,836 violations to 0 in five passes. The clock tree gave the
registers 207 to 230 ps of insertion at SS (spread 23 ps) and the SRAM
clock pins 238 to 241 ps::

    slow register     3780 pins, arrival min 207.0 mean 218.2 max 230.0 ps, spread 23.1 ps
    slow macro           2 pins, arrival min 237.5 mean 239.2 max 240.9 ps, spread 3.4 ps

Faults found and fixed in the scripts:

- The SRAM origins were not multiples of the 0.048 um M4 pitch, so pin
  access found no planar access point on any macro pin, and detailed routing
  stopped with DRT-0255 on the ``rd_out`` nets. The floorplan now snaps the
  macros to that grid.
- Scan buffers named after a port bit (``scan_in[3]_buffer``) were read back
  from SPEF as bits of the port bus, so 16 nets were unannotated and
  sign-off showed a false hold miss of -18 ps. They are now named
  ``scan_in_3_buffer``.

Hold repair inserted 2,055 buffers at the SRAM inputs, because the reverted
register fed the SRAM write data straight from a flop. The earlier RTL
needed 264. A partial sign-off run on this database passed lock, size,
structure, design, equiv, placement, lvs, routing, grid, parasitics,
electrical, slack (36 of 36 items), corners, crossings, bench, exceptions,
constrained, clocks, sdc, coverage, drc, power and ir. It failed gatesim
and mutants at the partition's own draw (23 of 30). In gatesim every run
from the all-ones start stopped at cycle 1 on a response with no request,
most likely because the testbench held rst_n high in its first cycle; it
now holds both resets low from time zero, and gatesim has not run again.
The invalidate run failed from every start, as it did on the RTL, with the
reverted fill change. The rtl, record, goals and
levels checks did not finish before the run was stopped. The ECO stage's
repair path routed none of the nets it touched and was stopped after 28
minutes; it is a no-op when nothing is violated.
