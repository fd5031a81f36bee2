T14 to T17: the top's first pass to GDS, and the north band
===========================================================

Run T14 takes the frozen RTL through detailed routing and fill to
GDS and the full sign-off, as dirty as it comes out. Runs T15 to T17 are
floorplan trials that find where its routing fails and how to relieve it.

T14: detailed routing
---------------------

The route stage now runs three passes of the detailed router (pass 0 and
two rounds of repair, ``-droute_end_iter 2``) and writes the violations
after each, since a round over the congested top takes 23 to 50 minutes on
12 threads. T14 resumed from its saved global route at commit 20f204d::

    [INFO DRT-0199]   Number of violations = 98362.
    [INFO DRT-0199]   Number of violations = 82584.
    [INFO DRT-0199]   Number of violations = 53884.

The reports show where they sit. Three quarters of the last pass's 30,839
markers lie in one window 4 um wide and 20 um high, at x = 164 to 168 um and
y = 440 to 460 um. That is the spine edge of ``u_bank1`` (east, row 0),
exactly where its request pins (``req_vpn``, ``req_asid``, ``req_id``,
``req_lane``, ``req_hart``) meet the north band:

====================  ===============  ===============
Region                After pass 1     After pass 2
====================  ===============  ===============
Row 0, over bank 1    29,119           23,074
Spine beside row 0    1,789            3,170
North band            1,641            1,500
Row 1, over bank 3    563              1,020
Spine beside row 1    877              862
Row 0, over bank 0    2,074            448
Everything else       2,129            765
====================  ===============  ===============

Many are shorts between top-level nets and the partition's obstructions
1 um inside its edge, such as::

    Short  srcs: inst:u_bank1 net:req_vpn\[46\]
           bbox = (166.9440, 447.1570) - (166.9680, 447.2410) on Layer M5

The global route had put those nets there. Its overflow was in the same
place (runs/t14_place_overflow.png): the north band's horizontal tracks and
the spine's north end were full, and the router detoured nets through
gcells over bank 1, where no horizontal layer has capacity. The detailed
router follows those guides into the partition. The east partitions suffer
more than the mirrored west ones because their pins lie in gcells that are
almost wholly over the partition, so every connection to them counts as
overflow. Shifting the global router's grid origin by 0.018 um to move that
boundary changed no figure at all.

T14: the ECO
------------

The extracted routed database (commit 751cfce) read::

    slow: setup WNS -313.2 ps, TNS -144362.0 ps, hold WNS -117.5 ps
    fast: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -111.5 ps

Hold repair met its margin with 1,742 buffers, but ``repair_timing``
legalizes the whole design once it has inserted them, and that moved every
one of the 70,707 placed cells a little::

    Total cells:                   70707
    Diamond Move Success:          70707 (100.00%)
    [INFO RSZ-0032] Inserted 1742 hold buffers.
    ECO touches 51134 nets, 0 of them routed

So 51,134 nets had lost their wires, and the ECO's detailed routing routed
most of the top again. Its two passes ended at 120,833 and 65,082
violations after 83 minutes on 12 threads, and the stage then stopped on its
own check::

    Error: eco.tcl, 90 2 nets have no routed wire: net11181 net11229

The fix locks the placed cells before the repair, so that only new cells
move (commit 536d3d1). A trial on T14's routed database with placement
parasitics then inserted 224 buffers, legalized only those, and unrouted
only the 224 nets that they split. That fix comes too late for T14. Its
final stage, GDS and sign-off were run on the routed database without the
ECO, copied as ``5_3_eco.odb`` by hand, so T14's hold is unrepaired.

T14: sign-off
-------------

The full ``signoff run signoff/vtlb.toml`` on T14's GDS, both modes and all
three corners, took 100 minutes on 12 cores, the routing check the longest
(95 minutes). It fails, as it was bound to::

    SIGNOFF FAIL vtlb (not signed off): 15 passed; failed: size, equiv, rtl,
    structure, crossings, macros, ir, drc, lvs, clocks, electrical, levels;
    open: routing, slack

What passed and what missed:

=============  ========================================================
Check          Result
=============  ========================================================
passed         lock, design, placement, bench (16 runs), coverage,
               gatesim (24 runs), mutants, grid, parasitics, corners,
               power, exceptions, constrained, sdc
slack          setup -313.2 ps at SS, hold -117.5 ps at SS and
               -111.5 ps at FF (no ECO), 1,925 setup endpoints
clocks         port registers up to 112.1 ps from their mean (limit 50)
electrical     2,183 pins over the slew limit at SS
ir             4.59% on VDD and 4.08% on VSS (limit 2.0%)
drc            16 of 19 rule groups on 294 sampled windows
lvs            215 shorts traced in the GDS
equiv, rtl     the partitions' ``scan_in`` pins, which the chains drive,
               and registers that synthesis merged
structure      3 constant outputs and 31 unread inputs not yet listed
crossings      2,203 crossings not yet listed (APB unit, resets)
size           51,500 cells against at most 51,000
macros         the partition's LEF against the one the layout used
levels         the partition's sign-off predates the top's RTL freeze
routing        4 of 41 items, cut shorts on V2 to V5 by the hundred
=============  ========================================================

Flat timing across both levels (``scripts/flat_timing.tcl``, the functional
mode) read 244,807 instances with the sign-off's parasitics. It gives WNS
-665.3 ps, TNS -518,148 ps and worst hold -662.8 ps at SS, and WNS -228.3 ps
and worst hold -430.3 ps at FF. That is far worse than the top's own
sign-off, and 55 top-level drivers had no parasitics (nets that the router
left open). The difference has not been read yet. Flat skew
(``scripts/flat_skew.tcl``) puts the 39,036 clock pins of both levels
between 517.8 and 760.1 ps at SS (242.3 ps of skew, limit 100) and between
323.7 and 510.1 ps at FF (186.4 ps). Its reading at the partitions' clk
pins came out as -inf, since the script asks a hierarchical pin, which has
no arrival of its own. That is a fault of the script and is still open.

The top's six scan chains (6,339 to 6,601 flops, through all 64 partition
chains) shifted without error on T14's routed netlist in 1 hour 45 minutes
of Icarus (``scripts/scan_shift.py`` on ``5_2_groute.odb``), and again on
T14's final database. Its first run on the final database compiled the
partition's netlist twice, since both levels' databases are called
``6_final.odb``. That was mended (commit
9b60c7e), as were the flat scripts' names for the sign-off's parasitics and
the kit's two releases of some fast-corner libraries.

T14's final layout shows where the top's own M7 went (the partitions'
outlines, with the top's M7 in blue, from ``make top-final-image``). Beside
the straps, M7 fills the spine's north half and crosses bank 0 to reach the
north band, and the APB unit's nets cross bank 6 in the south-west:

.. image:: t14_final.png
   :width: 45%

T15 to T17: the north band
--------------------------

Each trial places the same netlist with one floorplan change and is judged
by three rounds of global routing on the placed database, with the large
clock and supply nets left out. The base line is T14's own placement.

====================================  ========  =============  ==============  ===========
Placement                             Overflow  North band, H  Over bank 1, H  Setup WNS
====================================  ========  =============  ==============  ===========
T14, band 24 um, pins packed          6,519     1,571          1,659           0.0 ps
T15, band 24 um, pins spread          9,569     3,522          3,533           0.0 ps
T16, band 48 um, pins packed          0         0              0               -84.6 ps
T17, band 48 um, pins spread          0         0              0               -113.4 ps
====================================  ========  =============  ==============  ===========

``place_pins`` packs the 1,218 north pins onto 58 um of the top edge above
the spine. T15 (commit 3f09e13, branch ``t15``) spread them in groups by
hart and lane over 200 um of free M5 tracks. The overflow in the spine's
north end fell (vertical overflow there 809 to 330), but the wires then run
sideways in the band, and its horizontal overflow doubled. The band's
horizontal tracks are what is short: 24 um gives about 1,080 on M2, M4 and
M6 after the router's reserve, for most of the north pins' wires on their
way into the spine.

T16 (commit 1d433a7, branch ``t16a``) doubles the band to 48 um, which makes
the die 505.944 um high. Global routing has no overflow at all, and it
keeps none after the clock tree either. T17 (faab948) adds the spread pins
and gains nothing over T16, so the pins stay as ``place_pins`` puts them.
The pictures show the overflowing gcells in red, T14 on the left. They come
from ``flow/common/congestion_image.py`` on each run's placed DEF and its
congestion report:

.. image:: t14_place_overflow.png
   :width: 45%
.. image:: t16_place_overflow.png
   :width: 45%

T16 after the tree
------------------

T16's tree and repair on 3 threads (the top's registers 591 to 693 ps at
SS, hold repair stopped at its cap with 3,593 buffers) and then the route
stage's global route::

    Total          7355259       1952143           26.54%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:05:43
    slow: setup WNS -187.6 ps, TNS -86189.3 ps, hold WNS -37.9 ps
    fast: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -43.2 ps

T16's detailed routing was started twice, beside T14's ECO and then its
sign-off, and stopped both times in its first pass to leave them memory. At
30% of that pass it counted 5,893 violations, where T14 had 16,478.

T14's global route had taken 24 minutes to end at 7,561 overflow, with
hold at -114.7 ps. Setup after T16's tree is worse than T14's (-222.4 ps
against -116.0 ps, with 1,442 endpoints). 971 of them are in the walk
sharer, and the worst are its walk cache's gate enables. The reset register
``walk_reset_n`` is clocked at 673 ps and drives the enables through about
800 ps of buffered wire, while the gates' own clock arrives at 450 ps, ahead
of the registers they feed. The invalidation unit's registers also moved to
the south band in both T16 and T17, which leaves ``hart_inv_done`` 36 to
85 ps short at its output budget.
