T18 to T20: the 48 um north band routed, and the top placed within target
==========================================================================

Run T18 routes T16's database (the 48 um north band) with the route stage of
commit 8994394, whose flow files differ from T16's by comments only. Runs T19
and T20 rebuild the top from synthesis with the fixes that T14's sign-off
called for: the supply mesh, the scan inputs of the partitions, the register
pairing for the rtl check, and the clock gates' early clock at placement.

T18: detailed routing
---------------------

Global routing after the tree again ended with no overflow, in 5.3 minutes.
The three passes of the detailed router on 10 threads read::

    [INFO DRT-0199]   Number of violations = 23999.
    [INFO DRT-0199]   Number of violations = 4883.
    [INFO DRT-0199]   Number of violations = 3123.

T14 had 98,362, 82,584 and 53,884 with the 24 um band. The jam at
``u_bank1``'s request pins is gone. What is left is spread thinly, with two
clusters: the north band (1,359 markers) and the spine between rows 0 and 1
(y = 340 to 440 um, about 900 markers, nearly all on M2 and M3). Most are
end-of-line keep-out (1,525) and metal spacing (490), with 378 shorts.

=====================  ========
Region                 Markers
=====================  ========
Spine, rows            1,499
North band, east       631
North band, west       382
North band, spine      346
South band             213
Rows, over partitions  52
=====================  ========

T18 was stopped after its route stage, before the ECO, to leave the
machine's memory to T20, which carries every fix below.

Top supply mesh
---------------

T14's static drop was 4.59% on VDD and 4.08% on VSS, against the top's 2.0%.
Its M8 and M9 straps were 1.6 um wide on a 21.6 um pitch, and each bump fed
the mesh at one point. We reran the drop analysis on T14's final database
with the sign-off's inputs and two changes, one at a time:

=========================================================  ==========
Mesh and feed                                              VDD drop
=========================================================  ==========
T14 as signed off                                          4.58%
Fed every 2 um along the straps under a 16 um pad          2.53%
Pad feed, and M8 and M9 widened to 8 um                    1.28%
=========================================================  ==========

M9 is thin (0.4 ohm a square), so the mesh itself was the drop. The deck
allows M8 and M9 up to 2 um wide, so the grid now has 2 um straps on a 6 um
pitch (about the metal of the 8 um trial), and the power-grid stage writes
the pad feed points as the sign-off's sources (495 VDD and 540 VSS). The
pdn stage takes about 8 minutes instead of 4, most of it in
check_supplies.

Sign-off configuration, tried on T14
------------------------------------

With the APB handshake, its held data, both resets and the constant and
unread ports listed, ``signoff run --only structure,crossings`` passed on
T14's final database. The rtl check failed on registers that synthesis had
moved: it had packed ``u_inv_ctrl.answered_count_q[1]`` into
``answered_count_q[0]``, merged the eight copies of ``walk_grant_hart``,
replaced ``fill_cause[0]`` (1 after every load) by a constant, and
re-encoded ``u_inv_ctrl.state`` in three bits. Listing ``u_inv_ctrl.*``
under ``[[retimed]]`` made it worse (1,143 registers differed), so the
entry was dropped and the RTL and synthesis changed instead. T19's netlist
has both counters, all 24 bits of ``walk_grant_hart`` and a two-bit state.
The partitions' ``scan_in`` now pass an AND with ``scan_en`` after their
lockup latches, so that they are 0 outside shift, as the RTL ties them.

T19 and T20: placement
----------------------

T19 placed the new netlist with the clock gates' clock pins 150 ps early
(the tree clocks them ahead of their registers). It ended at -280.1 ps,
worse than T16's -84.6 ps. The worst paths ran from ``inv_reset_n`` to
``u_inv_ctrl``, whose hart port registers sat at the south edge (y = 13 to
27 um) while the hart pins are on the north edge (y = 505.9 um) and its
in-flight counters at the north. Global placement ran with ``-skip_io``,
so the pins, fixed at the floorplan, did not pull their registers at all.

T20 is T19 without ``-skip_io``. Its placement repair started at -47.2 ps
and met setup:

=======  ========  =========  ======  =========  ==========
Run      WNS (ps)  TNS (ps)   Cells   SLVT       Area (um2)
=======  ========  =========  ======  =========  ==========
T16      -84.6     -1,014.1   62,707  17.9%      9,100
T19      -280.1    -3,881.1   63,276  17.5%      9,091
T20      0.0       0          60,474  11.6%      8,552
=======  ========  =========  ======  =========  ==========

After the tree, before repair, T20 read -97.5 ps of setup (TNS -3,544 ps)
where T16 read -227.8 ps (TNS -64,082 ps), and -95.9 ps of hold.

T20: routing and the ECO
------------------------

Global routing after the tree had no overflow and took 2.3 minutes, with
1.08 m of wire against T18's 1.27 m. Setup read -58.0 ps at SS there, hold
-36.7 ps at SS and -33.5 ps at FF. The detailed router's three passes on
10 threads read::

    [INFO DRT-0199]   Number of violations = 22162.
    [INFO DRT-0199]   Number of violations = 3962.
    [INFO DRT-0199]   Number of violations = 2521.

They lie where T18's did, in the spine beside rows 0 and 1 on M2 and M3
and in the north band, and are mostly end-of-line keep-out and metal
spacing. The global route shows no overflow there, so the next step is to
keep it off M2 and M3 where the cells are dense.

Extracted, the routed database read::

    slow: setup WNS -50.1 ps, TNS -2079.0 ps, hold WNS -33.5 ps
    fast: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -39.2 ps

with 73 slew and capacitance misses, where T14's sign-off counted 2,183.
The ECO repaired them (28 buffers, 8 cells resized) and inserted 1,157 hold
buffers. With the placed cells locked it touched 2,377 nets, against T14's
51,134. Its two routing passes ended at 2,678 violations, with every net
routed, and the stage then stopped at its placement check::

    [WARNING DPL-0005] Overlap check failed (2).
     _100334_ (OA222x2_ASAP7_75t_R) overlaps _057167_ (INVx3_ASAP7_75t_R)

The resized cells had stayed locked through detailed placement. They now
move with the new buffers (9d8f1c5). T20's ECO, final stage and sign-off
are left for the next session. The ECO's database before its checks is
kept as ``5_3_eco.unchecked.odb``.

``runs/t20_eco.png`` shows T20 after the ECO's routing, with the top's own
M7 (signals in the spine and bands, and the straps), drawn from that
database by ``flow/common/layout_image.py``.

Top clock tree, trial on T16's placed database
----------------------------------------------

T14's sign-off failed clock-pin slew (128.2 ps at TT against 60) and the
port registers' spread (112.1 ps against 50). On T16's placed database the
tree stage's own figures showed why. Gates moved up the tree left their pad
chains beside the gate, up to 150 um from the new driver. The H-tree's leaf
buffers in the bands sat 50 to 90 um to one side of their clusters, and the
clk and pclk pins were 150 and 190 um from their root buffers. Pads were
counted at 18 ps where a BUFx4 pad takes 29.8 ps at SS, so each balancing
pass overshot. The tree step now tidies leaves, root wires and long nets,
pads with BUFx6f at their measured delay, and balances the port registers
to the register mean. Estimated at the tree stage (T16 against the new
tree):

==========================================  ============  ============
Figure                                      T16           New tree
==========================================  ============  ============
Clock-pin slew at TT, worst                 198.1 ps      48.4 ps
Port registers off their mean, SS/TT/FF     53/29/22 ps   13/13/14 ps
Register spread, SS                         102.8 ps      76.2 ps
Setup after repair, SS                      -222.4 ps     -197.6 ps
Hold after repair, SS / FF                  -42.0/-31.3   -9.6/-21.3
==========================================  ============  ============

After a global route the new tree read 54.6 ps of slew and 29.1 ps of
port-register spread at SS. It has not been detail-routed or signed off,
and T20 was built before it.
