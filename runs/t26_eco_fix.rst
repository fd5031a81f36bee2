T26: a last ECO round for the electrical misses
===============================================

T26 is T25's routed database (ed88e1b, B9's views) taken through one more
stage, ``5_5_eco`` (flow/top/eco_fix.tcl, a355f59), then finish and GDS at
14 threads. Everything up to T25's second ECO round was kept.

Cause
-----

T25's full sign-off left two classes open (see t25_b9.rst). Six pins were
over the 0.32 ns slew limit at SS. Each was a weak driver (INVx1 or x2,
BUFx2, NOR4xp25) before a long wire to one load. The second timing round
had found them on the flow's extraction, which gives the same slews as the
sign-off's on these nets to the last digit, but ``repair_design`` judged its
repair on global-route estimates, under which they met the limit, and it
inserted nothing on them. Three clock pins were over 60 ps at TT, sinks of
``clkbuf_2_1__f_u_rsp_xbar.g_bank[1].g_slot[2].slot_clk``. That BUFx16f
stands beside its pad 15 to 30 um west of its eight sinks and reaches the
farthest 65 um away. No stage before sign-off loads the typical corner.

Fix
---

The new stage extracts the second round's database and lists, in a session
at typical, the clock sinks within 5% of the clock slew limit. It then
works on the extracted wires, which a change of size leaves in place:

- each data pin within 2% of its slew limit has its driver sized up within
  its family and Vt, the smallest size that brings every pin of the net and
  of the driver's input nets under that margin without costing setup or
  hold, and a driver of the xp family may grow within it;
- each leaf buffer that drives only sinks over the clock margin is moved to
  the median of its sinks.

The changed cells are legalized with every other cell locked, their 45 nets
routed again, and the detailed router ends at 0 violations::

  Slew limit 320.0 ps, repaired to 313.6 ps: 21 pins over
    _51867_/Y: 352.2 ps, _51867_ sized INVx2_ASAP7_75t_R to INVx3_ASAP7_75t_R
    _52790_/Y: 348.8 ps, _52790_ sized INVx2_ASAP7_75t_R to INVx5_ASAP7_75t_R
    place20280/A: 329.4 ps, _66945_ sized NOR4xp25_ASAP7_75t_R to NOR4xp75_ASAP7_75t_R
    place27103/A: 316.2 ps, no larger SDFHx1_ASAP7_75t_L meets 313.6 ps, within the limit: left
    clock: clkbuf_2_1__f_u_rsp_xbar.g_bank[1].g_slot[2].slot_clk (4 pins over, worst 62.8 ps) moved 30.0 um to its sinks' median
    clock: clkbuf_2_1__f_u_rsp_xbar.g_bank[1].g_slot[0].slot_clk (3 pins over, worst 59.1 ps) moved 24.5 um to its sinks' median
  Sized 13 drivers, buffered 0 nets, moved 2 clock buffers
  [INFO DRT-0199]   Number of violations = 217.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 08:44:05, elapsed time = 00:44:59, memory = 28138.46 (MB), peak = 32660.58 (MB)

Trials on a copy of the database, stopped before legalization, shaped the
stage. With a 5% margin set as a limit on the whole design, 104 pins were
over, most of them partition pins and ports that have no limit of their
own; it sized 21 drivers and buffered 47 nets. Partition pins and ports
are now left out, and the data margin is 2%, since the flow's extraction
matched the sign-off's on every untouched net. That left 14 drivers, one
of them a scan flop (SDFHx1, kept from the repairs) whose pin was at
316.2 ps, under the limit itself. A pin under its limit is now never
buffered, since the buffer's delay would go unseen onto timed paths. The
insert_buffer command stopped on a segmentation fault when it was given no
buffer name, so the stage names its buffers.

Results
-------

======================================  ==================  ==================
Sign-off on the final database          T25                 T26
======================================  ==================  ==================
Slew pins over 0.32 ns, SS              6 (0.352 ns)        0 (0.318 ns)
Clock pins over 60 ps, TT               3 (62.8 ps)         0 (54.4 ps)
Setup, every corner and mode            met                 met
Hold at FF / SS                         +2.9 / +14.8 ps     +2.9 / +14.8 ps
Routing, DRC, LVS                       pass                pass
Cells                                   65,538              65,538
Cell area                               8,422.4 um2         8,423.1 um2
======================================  ==================  ==================

The worst clock pin at TT is now another sink of the same slot clock,
``u_rsp_xbar.g_bank[1].buffer[197]`` at 54.4 ps, and the worst data pin at
SS is ``_85895_/C`` at 0.318 ns, which read 0.312 ns before the stage and
was left inside its margin. The first sign-off of T26 (27 checks passed)
failed only on the pending rows ``vtlb:electrical`` and ``vtlb:clocks``,
which it asked to remove::

  FAIL  electrical   13 of 14 items passed, 2239 s
          fail pending/*: nothing fails under the pending row vtlb:electrical: remove the row
  FAIL  clocks       16 of 17 items passed, 3394 s
          fail pending/*: nothing fails under the pending row vtlb:clocks: remove the row
  SIGNOFF FAIL vtlb (not signed off): 27 passed; failed: clocks, electrical

With the two rows removed (9a68961), the full sign-off of the same
database passes::

  PASS  electrical   13 of 13 items passed, 3563 s
  PASS  slack        36 of 36 items passed, 3570 s
  PASS  clocks       16 of 16 items passed, 6153 s
  PASS  drc          3 of 3 items passed, 6958 s
  SIGNOFF PASS vtlb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing across both levels on T26's sign-off parasitics passes in both
modes at SS and FF, and the flat skew is as in T25 (79.7 ps at SS), with
the insertion inside u_bank0 still at the budget's upper edge.

The top's scan shift simulation on T26 timed out after 7,200 s twice, on a
machine loaded by sign-offs and the clean build's routing. With the
time-out raised to 14,400 s, the third try passed in 2 h 16 min beside the
clean build's routing::

  SCAN_SHIFT chain 0: length 6449, 235 bits checked after 6449 cycles, 0 errors
  ...
  SCAN_SHIFT chain 5: length 6575, 109 bits checked after 6575 cycles, 0 errors
  SCAN_SHIFT PASS: 6 chains of vtlb shift

Slew across the partition edge
------------------------------

A partition's Liberty view carries no slew limit on its inputs, so neither
level's sign-off judges the edge that the top delivers to the first cell
behind a partition pin. Inside the partition that cell is judged with the
SDC's driving cell (``BUFx4``) on the port, at the top only the pin's load
is seen. A probe of T26 in flat sta at SS (both netlists and the sign-off
SPEF, ``report_check_types -max_slew -violators``) found 20 such pins over
the 0.32 ns limit, every one at a hold buffer just inside the pin::

  u_bank5/hold3674/A                    320.000  493.034 -173.034 (VIOLATED)
  u_bank5/hold3691/A                    320.000  456.543 -136.543 (VIOLATED)
  u_bank7/hold3679/A                    320.000  448.961 -128.961 (VIOLATED)
  ...
  u_bank2/hold3664/A                    320.000  321.876   -1.876 (VIOLATED)

They are the ends of request nets from the crossbar (``req_lane``,
``req_asid``, ``req_elem``, ``req_hart``) and a few fill and credit nets,
each a ``BUFx2`` to ``BUFx3`` or an ``INVx2`` before a long wire to one
pin. The flow's extraction of T26 before its last round reads the same
slew at the pin (492.9 ps at ``u_bank5/req_lane[2]``).

Two changes follow (not yet run on a routed top):

- Flat timing (``scripts/flat_timing.tcl``) now fails on any pin over its
  slew limit and lists them, and its self-test is a flop driving 30 fF
  into a partition pin (``tests/cases/flat_slow_edge``, 476.4 ps at the
  flop behind the pin, every slack met). On T26 the own check therefore
  fails at SS.
- The last ECO round (``flow/top/eco_fix.tcl``) gives each partition input
  the design's limit, so that its driver is sized like any other. On T26's
  database before that round, a dry run of the selection finds 47 pins over
  313.6 ps, 26 of them partition inputs (up to 492.9 ps).
