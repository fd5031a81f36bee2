T28: the clean build begun again, with M7 closed over the pin holes
===================================================================

T28 was to be ``make -j2 NUM_CORES=8 TOP_THREADS=14 signoff`` in a fresh
clone whose ``build/`` started empty, as T27 was; T27's build folder was
lost with the machine between two working periods (its record ends there).
Its partition was B9's flow again, and its top was to differ from T27's in
one point: from the clock tree stage on, M7 is closed over every M6 pin
hole of the partitions (``flow/top/cts_tree.tcl``), which takes away the
cause of T27's two shorts. It was stopped by hand after the top's
placement, since four faults of the RTL (an APB transfer across ``rst_n``,
throughput after a miss, a global page filled twice, and a signed
round-robin index) are repaired first, and both levels are then laid out
again from synthesis.

Legs
----

=================  ==========  =================================================================
Start (UTC)        Commit      End
=================  ==========  =================================================================
12-27 21:56        f874503     the partition to its placement (``make bank-place``), 4 minutes
12-27 22:00        f874503     the partition's clock tree and routing beside the top's
                               synthesis, floorplan and placement (``make -j2 bank-final
                               bank-views top-place``); the top was placed at 22:20 and the
                               floorplan check passed; stopped by hand at 22:24 in the
                               partition's routing
=================  ==========  =================================================================

M7 over the pin holes
---------------------

Inside a partition's outline the abstract leaves M6 open only in a hole
round each M6 pin (the pin grown by the wide-metal spacing), and M7 open
everywhere, for the top's wires across the partition. A top wire that
comes down from M7 over the partition can land only in a hole, and on its
pin if the pin is another net's: T27's last ECO round did that twice, and
its router left both shorts. The clock tree stage now puts an M7
obstruction over every M6 hole of every copy, from the pins of the
abstract in the database and the same spacing as the abstract
(``flow/bank/abstract_outline.tcl``), so each M6 pin is reached along M6
from outside the outline, as every M4 pin already is (M5 is closed over the
whole partition). The top's M7 supply straps also run over the
partitions, and where one crosses a hole the obstruction stops at the
strap, which keeps signal wires off M7 there in any case.

Why at the top and not in the abstract: an M7 obstruction in the abstract
would lie under the top's M7 supply strap over the pin holes of every west
partition, and a supply wire in a partition's obstruction is a short to the
sign-off.

Tried on T28's own power grid database (``3_pdn.odb``) before the clock
tree stage ran: 960 holes (120 M6 pins on each of eight copies), 960
rectangles. On the east partitions each hole is closed whole, 162.432 to
162.888 um, where T27's wire came down at 162.512 um. On the west
partitions the strap at 121.152 to 121.696 um covers the holes (121.272 to
121.728 um) but for a 0.032 um strip at the edge, and 480 rectangles are
cut back to that strip.

The partition's pin access check (``flow/bank/pin_access.tcl``) was also run
with the same M7 closure over the 120 M6 holes of one copy, on T28's placed
abstract, in the two orientations that the top places: every one of the
240 pins is reached with no violation in R0 and in MY (the router's first
pass left 9 violations in MY and its second none), so the closure leaves
each M6 pin its access along M6. That run was a copy of the check with the
closure added, outside the repository; the check itself is unchanged.
