T32 and T33: the partition's early view read as the tree will clock it
======================================================================

T32 laid out be43452 from synthesis with the partition kept (B11). Its
placement met setup (the lockup latches borrow and read 0.0 ps, the worst
register +19.7 ps; see `T31 and T32 <t31_bundle_order.rst>`_). The landing
stopped it in its clock tree stage, and it was started again from that
stage at 17:23 UTC on 12-28 with ``make -j2 NUM_CORES=8 TOP_THREADS=14
signoff``.

T32 after the tree
------------------

The tree stage's own report, before repair, on the final views of B11
(propagated clock, placement wires)::

   slow: setup WNS -184.0 ps, TNS -4760.5 ps, hold WNS -54.5 ps
   fast: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -43.8 ps

T30 read -71.7 ps at the same point, and its ECO rounds, which size cells
only, took it to -11.3 ps. Of T32's 161 failing endpoints, 28 were the
crossbar's ``arriving_stamp`` registers (worst -184.0 ps) and every other
group was within -54.4 ps. The worst path, read on ``5_1_cts_tree.odb`` at
SS, against the same path on ``4_place.odb``:

=====================================  ===============  ===============
``u_bank6/rsp_valid`` to               Placement        After the tree
``g_bank[6].arriving_stamp[5]/D``      (ideal clock)    (propagated)
=====================================  ===============  ===============
Clock at ``u_bank6/clk``               0.0 ps           280.6 ps
Clock to ``rsp_valid``                 -24.1 ps         340.5 ps
Spine part of the path                 893.7 ps         899.2 ps
Clock at the capturing register        0.0 ps           401.1 ps
Slack                                  +30.7 ps         -184.0 ps
=====================================  ===============  ===============

The spine's part is the same in both. The difference is the partition's
clock-to-output arc. The early view is written from the placed partition
with its clock ideal, so its arcs hold no insertion (``rsp_valid`` 157.0 ps
at its 16.1 fF), but its ``max_clock_tree_path`` holds the wire delay of the
unbuffered clock net, 181.1 ps at SS. With the clock ideal, OpenSTA takes
that off every clock-to-output arc, which gave -24.1 ps. The tree clocks a
partition's pin ahead of the top's registers by about its insertion, so
that the partition's registers come with the top's; the arc without
insertion, 157.0 ps, is then what the spine sees. Inputs were read right:
the worst input of ``u_bank6`` had +180.3 ps at placement and +174.1 ps
after the tree. Setup and hold arcs do not carry the clock tree path.

T32 was stopped in detailed routing: its ECO rounds size cells only, and
T30's had recovered about 60 ps that way. Its global route had 34 overflows (T30: 10) at 30.65% of
the routing resource (T30: 26.36%).

Fix
---

The top's placement reads the early view from a run-time copy whose clock
tree path is 0 (acffebf, ``read_top_liberty`` in ``flow/top/setup.tcl``).
The copy stops the stage unless it zeroes exactly four values, and it was
seen to stop on a view without them. On T32's placed database the copy
reads the same path at -150.4 ps, so placement's repair now works on it.

T33
---

T33 is T32 from the floorplan on with acffebf, started at 17:57 UTC.
Placement repair began at -226.4 ps over 1,092 endpoints (the 50 ps margin
included) and ended at 0.0 ps (the lockup latches borrow; the worst
register +13.3 ps), with 78,794 cells and 9,938.5 um2. After the tree:

==========================  ======================  ======================
Stage report at SS          T32                     T33
==========================  ======================  ======================
Tree, before repair         -184.0 ps, TNS -4,760   -43.6 ps, TNS -2,818
Hold before repair (SS/FF)  -54.5 / -43.8 ps        -50.9 / -42.9 ps
Tree, after hold repair     --                      -39.6 ps, TNS -2,114;
                                                    hold +22.1 / -3.0 ps
Global route overflow       34                      31
==========================  ======================  ======================

T33 routed
----------

Detailed routing ended with one violation after its sixth iteration
(T30: 3). The route stage's summary: 84,578 cells, 10,872.6 um2 of
standard cells, setup -187.6 ps at SS. On the routed database with the
flow's extraction, the first ECO round read -237.6 ps of setup at SS,
-28.2 ps of hold, and 508 slew and capacitance misses.

The tree stage had read -39.6 ps on placement estimates, so routing cost
about 200 ps on the worst paths. It is not the estimate as a whole: on 485
sampled signal nets of the routed database, the extracted wire capacitance
is 0.94 of the placement estimate at the median (0.68 to 1.25 from the
10th to the 90th percentile), 1,411 against 1,272 fF in sum. The worst
paths read in full, both in the north band (y from 440 to 505 um), each
have a net or two at 2 to 3 times their estimate behind a weak driver:
``_078131_`` (OAI222xp33) into ``u_fault_regs.g_hart[7].best_elem[2]``
drives 11.2 fF extracted against 4.3 fF estimated, with 242 ps of slew,
and ``_073504_`` (NOR4xp25) on the same path 13.9 fF with 549 ps; on the
worst path into ``u_lane_in.vpn_q[141]``, ``_087529_`` (OAI21xp5) drives
17.0 fF against 6.1 fF. The
standard-cell density in 10 um bins stays under 40% everywhere, with the
north band at 20 to 40%.

The first ECO round buffered 223 nets for slew (235 buffers), and its
setup repair by sizing took the worst slack from -213.2 to -48.2 ps and
the failing endpoints from 469 to 37 (TNS -905.8 ps), with 1,346 cells
resized; hold repair then added 1,471 buffers. The worst endpoint left
is the one above, whose OAI222xp33 has no larger size.

The first round's detailed route stopped twice on DRT-1231 (a pin without
access point), at ``SI`` and ``D`` pins of ``u_rsp_xbar.g_bank[3]``'s
response entries, each time in its second iteration, 40 to 50 minutes
in. The flow destroys the named net's wires and routes again from the
first pass, so each stop cost that much again.

Setup repair with buffers, tried on the routed database
-------------------------------------------------------

Since sizing cannot mend a driver with no larger size, ``repair_timing
-setup -skip_buffer_removal -repair_tns 100`` (buffering, cloning and pin
swaps allowed, the timing rounds' hold buffers kept) was tried by hand on
T33's ``5_2_route.odb`` with the flow's extraction of it, at 4 threads,
cells locked as in the ECO rounds:

- inside ``global_route -start_incremental``, as the ECO rounds run their
  repairs: it stopped after 72 s and 9 changes, with setup from -237.6 to
  -203.3 ps, on RSZ-0074 ("Failed to build tree from global routes" for a
  net of ``u_rsp_xbar.r4``), after a run of RSZ-0075 ("makeBufferedNet
  failed");
- without the incremental global route: OpenROAD stopped on a segmentation
  fault in ``RepairSetup::repairEndpoint`` at its first endpoint.

Neither serves as a flow stage, and the flow was left as it is. The misses
that sizing leaves need a buffer placed by script beside each weak driver
on a failing path, as the last ECO round already does for slew misses.

After the first round
---------------------

The first round's detailed route ended its six iterations with 795
violations, which the second round's route takes up. Its Vt swaps changed
10 cells. The second round read its result with the flow's extraction
(``reports/5_4_eco.slack``)::

   slow: setup WNS -207.7 ps, TNS -10152.3 ps, hold WNS 16.5 ps
   fast: setup WNS -33.4 ps, TNS -33.4 ps, hold WNS -5.7 ps

so the -48.2 ps that the round had reached on its own estimates for the
nets it changed did not hold once those nets were routed. The second
round's sizing went from -114.7 ps (after its slew repair) to -42.0 ps over
27 endpoints, and it was in its own detailed route when the working period
ended and the run was stopped.
