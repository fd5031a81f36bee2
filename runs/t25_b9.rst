B9 and T25: both levels in the outlines of RTL freeze
=====================================================

B9 is the partition in its frozen outline, 121.728 x 100.44 um, with B8's
synthesized netlist (the same RTL, constraints and synthesis settings, so
make kept it). T25 is the top on the 284.202 x 505.944 um die that this
outline gives, synthesized on the xp cells (2b4994f, 54,038 cells) and
placed and built on B9's views. Both carry the fixes below, each made at
the cause that T23's reports and the records of its hold buffers and flat
hold (``hold_buffers_t23.rst``, ``flat_hold_t23.rst``) point to.

Changes and their causes
------------------------

=================================  ==========================================  =========================================
Class (T23's figure)               Cause                                       Fix
=================================  ==========================================  =========================================
DRC V7.AUX.1, 7 markers            An M7 strap that stops at the keep-out      pdn.tcl removes every M7-M8 and M8-M9
                                   overlaps the M8 strap by 20 nm, and         via whose box leaves a strap of its net;
                                   pdngen still drops a cut there              3 on T25's floorplan (66e17bc)
Clock slew 96.6 ps at TT           An APB port register placed at its pin,     APB cells more than 100 um from the
(``pwdata_q[20]``)                 135 um from the unit, clocked over          unit's median go back to it after global
                                   unbuffered wire                             placement; 4 in T25 (3093bfa)
Skew at FF 101.1 ps; partitions    Pins hung at SS only, on the view's         Each view's session writes the mean
31 ps early at SS, 37 at FF        earliest and latest register (mean          insertion over its clock pins (B8:
                                   195.6 ps at SS against 188.7 measured),     188.7 ps SS, 114.1 ps FF); the tree
                                   and before the last legalization moved      stage levels every pin so that it is as
                                   the registers' mean by 7 ps                 late at one corner as early at the other,
                                                                               and again after legalization (40dc4a1)
Hold buffers, 9,962 in all         5,932 on scan links between flops under     Chains go clock branch by clock branch,
                                   different clock gates, whose clocks share   with a lockup latch where a chain changes
                                   little of the tree                          branch (80f0148): 80 latches in T25
                                   2,812 on input ports: the reference         Parasitics read ahead of the constraints
                                   register picked without wires, 7.4 ps       at the tree stage's repair and in the
                                   early at FF, and port registers balanced    ECO (f514dd0); port registers balanced
                                   at SS only                                  at both corners (ed58fbc)
Flat hold -26.2 ps at FF           The flat check counted the top's port       Flat timing counts from the top's own
                                   budgets from the mean over both levels'     registers (106b66d); the views take a
                                   registers; the views' clock-to-output       10% early derate in the top's
                                   arcs are 3.5 to 6.0 ps optimistic           constraints (ed88e1b)
Drivers without parasitics, 53     Unread inputs, 14 leaf buffers whose        Unloaded drivers accepted and listed
                                   sinks balancing had moved, one unloaded     (6e0ee81); unloaded tree buffers and
                                   TIELO in the partition                      tie cells removed (061a5d4)
Electrical 9, hold -4.1 ps         One ECO round, whose result was judged      Two ECO rounds, each on parasitics
                                   from global-route estimates                 extracted from the database before it
                                                                               (3a9bfbe)
Partition-edge short and spacing   Pins inside a solid obstruction             Each pin cut out of the obstruction by
                                                                               the wide spacing (7e4ddcf); pin access
                                                                               checked in eight orientations
=================================  ==========================================  =========================================

Trials ahead of the build
-------------------------

The tree stage's new steps were run on T24's placed database (B8's views,
3 threads). The partition pins ended 5.3 ps late at SS and 12.8 ps early at
FF at the worst, which is as near as the two corners allow: the top's
registers scale by 0.68 from SS to FF, the path to a partition pin by 0.67,
and the partition's own tree by 0.60. Choosing each hang buffer's size and
flavour among 21 then took 18.5 minutes to bring the worse corner from 13
to 16 ps down to 9 to 11 ps, and was taken out again. With the port
registers balanced at both corners the registers spread 49.0 ps at SS and
36.3 ps at FF (33.5 and 39.6 ps before), and the tree stage removed 18
unloaded leaf buffers.

Reading the ECO's parasitics ahead of its constraints leaves T23's extracted
slacks as they were (hold -4.3 ps at SS and -22.2 ps at FF, shift FF
-20.8 ps), so the ECO's own figure from before its repair does not move.
The kit's extraction already gives the vias their resistance: a SPEF of
B8's final database written with the kit's via resistances set on the cut
layers, as sign-off's extraction does, matches the flow's own to the last
digit of total resistance (10,514,303.6 ohm over 239,339 resistors).

T23's top registers spread 33 ps between the 1st and 99th percentile at
the tree stage and 65 ps once routed and extracted. The growth is not even:
branches in the north half of the spine (``u_lane_in.lane_vpn``,
``u_req_xbar.req_vpn``) came 35.5 ps later and the walk cache's 17.5 ps
earlier. On the path to ``u_lane_in.lane_vpn[79]`` each wire of the tree
took 1.5 to 2.1 times its placement estimate once routed (5.5 to 12.3 ps,
9.4 to 19.8 ps), and the nets' capacitance rose by a third, so those nets
were routed about a third longer than their Steiner trees. This is not
fixed here.
