T21 read again, and T22: the top from synthesis on B8
=====================================================

T21's violations
----------------

T21's route stage (run T21, 101b34d) ended its third detailed-route pass at
1,828 violations. We read them against T21's own global route, placement,
power grid and pins. No detailed routing was run for this, so the gains
below are estimates until a build carries the fixes.

The router writes each end-of-line keep-out three times (the keep-out and
its two edges), so the 1,828 markers are 1,175 distinct conflicts, and M2's
714 end-of-line keep-outs are 238. The spine is 23 to 32% full everywhere,
and rows 2 and 3 hold as many cells per um2 as rows 0 and 1 with a quarter
of the violations, so density is not the cause.

================================  ======  ========  ======  ==========
Place (T21's route database)      Pass 3  Distinct  Pass 2  T20 pass 3
================================  ======  ========  ======  ==========
Spine beside rows 0 and 1         674     393       976     945
North band, west of the spine     296     189       495     348
North band, east of the spine     255     160       484     342
Spine beside rows 2 and 3         166     117       387     286
North band, pin window            131     96        156     264
South band                        116     79        424     154
North band, spine below the pins  98      65        181     96
APB pins                          57      41        52      58
Partition pin edges               35      35        43      28
Total                             1,828   1,175     3,198   2,521
================================  ======  ========  ======  ==========

Four causes stand out.

- ``AO221x1``: 1.6% of the cells, under 567 of the markers (407 of the 603
  in the spine at y = 320 to 420 um). Its five inputs are short M1 stubs on
  neighbouring columns, and most copies are the response crossbar's muxes,
  placed beside rows 0 and 1 where global routing left the fewest free
  tracks (picture below).
- The 1,218 north pins sat on consecutive M5 tracks over 58 um, with their
  port buffers packed beneath. The pins are placed before any cell, so the
  pin placer took every net to the die's centre. 454 of the 780 north-band
  markers, and 94 of the 109 north-band markers of T20's sign-off DRC, lie
  around that window.
- 12 APB pins lay on the M6 supply pair that crosses the south channel,
  since the pins are placed before the power grid exists. These are hard
  shorts, and T20's sign-off LVS shows them.
- The M2 to M5 rail stacks put their M3 pad off the M3 tracks under every
  M5 strap. 196 of the 343 M3 markers have VDD or VSS as a source.

.. image:: t21_route_map.png
   :width: 720

Left to right: T21's markers per 10 um bin, the free M3, M5 and M7 tracks
per gcell at global route, and the ``AO221x1`` cells with the pins.

The floorplan now spreads the north pins over every third M5 track about
the spine, keeps the APB pins off the M6 pair, and puts the stack pads on
the M3 and M4 tracks (7aa499b). The top's floorplan check gained a test
for signal pins on supply straps, which fails T21's placement with 12 pins
and passes the new floorplan. These were tried through the power grid on
T21's netlist and are not yet routed; T22 does not carry them. Keeping
``AO221x1`` out of the top was left for later, because it needs synthesis
again and adds about 1,000 cells while the size check already fails.
Doubling the M5 strap pitch halves the stacks but doubled the static drop
on T21's placement, so it was dropped.

T21's clock latency
-------------------

T21's registers sit at 458 to 528 ps at SS and its partition pins at 300 to
321 ps (placement parasitics, before repair), against the budgets of
360 +/- 30 and 180 +/- 10 ps. A register is 13.7 buffers and gates from the
``clk`` pin on average, and wires carry only 53 ps of its 500 ps: every LVT
BUFx12 or BUFx8 costs 26 to 48 ps at SS even at 4 to 30 fF.

==================================  =============  ===========  ==============
Stage (mean at SS, ps)              Ungated flops  Gated flops  Partition pins
==================================  =============  ===========  ==============
``clk`` pin and its driver model    21.5           21.5         21.5
Two repeaters to the root           75.1           75.1         75.1
Tree above the sink or gate         312.2          198.9        122.5
Split and repeater buffers          15.7           0            0
Balancing pads                      46.1           105.9        60.0
Clock gate and its subtree          0              99.0         0
Leaf or hang buffer                 29.2           0            33.0
Total                               500.0          500.6        312.1
==================================  =============  ===========  ==============

The tree is now built from SLVT f-buffers (BUFx12f and BUFx16f, with
BUFx6f pads), and the partition pins hang through BUFx12f pads, one for
every 100 um (dd1400b). Rebuilt on T21's placement this way, the registers
came to 365 to 402 ps (mean 389) with a spread of 36 ps, and the partition
pins to 180 to 199 ps, before repair and routing. The partition's own
insertion in B8 is 195.6 ps, so with the pins at 180 +/- 10 the registers
can only meet their budget between 366 and 386 ps. Hold after repair, the
routed latency and the share of SLVT cells (about 13.7% at the top) have
not been measured with it. T22 does not carry it.

T22: the top from synthesis on B8
---------------------------------

T22 builds the top again from synthesis at 2d47456 on partition B8: the
early views from B8's placed database with the abstract that blocks the
whole outline (57980c2), a tie cell beside each load (88b19e7), the merged
clock tree and the global-route adjustments of T21 (101b34d), and six
rounds of detailed-route repair in place of two. Its ECO at 5473723 repairs
hold in both modes.

=========================  =================  =================
Stage                      T21                T22
=========================  =================  =================
Synthesis, logic cells     (T20's netlist)    52,112 (58,213 in all)
Placement, setup at SS     (T20's placement)  0.0 ps, 60,440 cells
Tree, register spread SS   69.4 ps            59.4 ps
Tree, setup after repair   -42.6 ps           -68.1 ps
Global route, setup        -57.5 ps           -104.2 ps, TNS -6,017 ps
Global route, overflow     0                  0
Detailed route, passes     20,812 / 3,198 /   20,890 / 2,977 / 1,632 /
                           1,828              110 / 81 / 59 / 56
=========================  =================  =================

The extra rounds settle what three passes did not: the fourth pass left
110, and the seventh 56 (56 minutes on 14 threads in all). 51 of the 56
lie on the APB pins over the M6 supply pair, the shorts that the floorplan
fix of 7aa499b keeps out of the next build; T22's floorplan still has them.

The worst setup path at global route runs from
``u_lane_in.g_lane[1].held_valid`` to ``u_req_xbar.req_vpn[213]``. Its
launch clock arrives at 592.7 ps and the capture clock at 487.3 ps, both
derated. Without the 5% derating they are 564.5 and 513.0 ps, so 51 ps of
the gap is skew and 54 ps is on-chip variation, of which reconvergence
pessimism gives back 30 ps for the 226 ps of tree that the two share. The
launch register sits 12 buffers from the clock pin. A shallower tree cuts
both the skew and the path that the derating acts on.

T22's ECO
~~~~~~~~~

Extracted after routing, T22 stood at -136.1 ps of setup at SS (TNS
-8,748 ps), so the global route's estimate was 32 ps too kind here, where
T20's extraction had come out 8 ps better. 375 endpoints fail: 252 inside
the walk sharer (walk cache), 68 from the response crossbar into the fault
registers, 11 inside the response crossbar, 39 from the lane inputs into
the request crossbar (the worst, above) and five from ``scan_in`` ports to
the partitions' lockup latches.
The worst paths carry about 990 ps of data path alone, through an
``OR5x1`` and an ``AND5x1`` that each drive a long wire at 240 ps of slew.

The hold repair, now over both modes at a 10 ps margin, found 2,883
endpoints (worst -32.1 ps at FF, on scan inputs) and inserted 3,956
buffers. It ended at -2.4 ps on ``u_bank3_scan_lockup_1/D``, a
``scan_in`` path that also fails setup in the functional mode. The
ECO's detailed routing went from 16,960 violations after its first pass
to 5,702 after the second, and then stopped on DRT-1231 (a pin without an
access point, ``u_lane_in.vpn_q[130]``), so it routed again without that
net's wires, as the stage provides. Starting again from the first pass,
its four passes went 22,032, 10,914, 9,906 and 9,701, and 9,507 of the
last count lie in the north band. The database holds 7,402 hold buffers
(3,446 from the tree stage's repair, which stopped at its cap, and 3,956
from the ECO), and 3,366 of them stand in the north band beside the 1,218
north pins. Each input port is timed from the mean register arrival with a
minimum delay of 0, so the 5% derating on about 490 ps of clock path alone
asks up to 50 ps of every input's path to its register. The next build
spreads the north pins (7aa499b), and its tree is about 110 ps shorter
(dd1400b). The ECO now runs six rounds of repair, so that a restart after
DRT-1231 still leaves enough passes (b29d2cc).

Cell count
~~~~~~~~~~

T22's synthesis gave 52,112 logic cells (58,213 with 6,101 buffers and
ties), against the 51,000 that the size check allows. Mapping the top with
ABC's area script (``ABC_AREA = 1``) on the same RTL gave 54,277 logic
cells (59,079 in all, 4,802 buffers and ties), so it was not taken further.

T22's sign-off
~~~~~~~~~~~~~~

``signoff run signoff/vtlb.toml`` on T22's final database and GDS (12 jobs,
at 5473723 with B8's sign-off beside it):

============  ==================================================================
Check         T22
============  ==================================================================
slack         setup -133.9 ps at SS (337 of 19,434 endpoints, 7.48 ns in all);
              hold -14.3 ps at SS, -11.7 ps at TT (one ``scan_in`` path) and
              -13.6 ps at FF (24 endpoints, ``vu_req_elem`` inputs), the same
              in both modes
electrical    26 pins over 320 ps of slew at SS in each mode (worst 360 ps);
              TT and FF pass
lvs           109 shorts, VDD to VSS among them
drc           15 of 18 rule groups, the 12 listed holding 627 markers, all at
              x = 126 to 172 um and y = 498 to 504 um
size          52,104 cells against 51,000
macros        the final abstract was B8's from before 57980c2
routing       4 of 38 items; 4,635 violations and 1,649 shorts
passed        lock, design, equiv, structure, bench, crossings, coverage, rtl,
              grid, gatesim, mutants, placement, parasitics, corners,
              exceptions, clocks, constrained, sdc, power, ir, levels, goals
============  ==================================================================

The routing check passes 4 of its 38 items: no net is open or leaves the
die, but its own detailed check counts 4,635 violations and 1,649 shorts,
almost all among the north pins. The levels check passes on B8's sign-off.
The verdict is SIGNOFF OPEN (22 checks passed, 97 minutes), with every
miss on the pending list. T20's shift-mode misses between ``pclk`` and
``clk`` (-53.7 ps) and its tie net (1.9 ns of slew) are gone.

The macros miss comes from the partition's final abstract alone: written
again from B8's final database by the current ``abstract.tcl``, it is
identical to the placed one, and ``signoff run --only macros`` on T22 with
it passes every macro item.

Flat timing and skew on T22
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels' final netlists with the sign-off's parasitics (the partitions
from B8), each mode and corner in a session of its own:

==========  ==========  ===========  ==========  ==========
Mode        Corner      Setup WNS    Hold WNS    Clock skew
==========  ==========  ===========  ==========  ==========
func        SS          -133.9 ps    -24.1 ps    97.2 ps
func        FF          0.0 ps       -23.6 ps    83.5 ps
shift       SS          +2,727 ps    -21.5 ps    97.2 ps
shift       FF          +2,795 ps    -22.7 ps    83.5 ps
==========  ==========  ===========  ==========  ==========

Skew across both levels is within its 100 ps for the first time (T20
121.9 ps), but the latency budgets are missed: the partition pins sit at
309.7 to 362.3 ps and the registers at 500.5 to 597.7 ps at SS. Hold flat
is about 10 ps worse than the top's sign-off with the partitions' views.
71 drivers carry no parasitics (unread inputs, clock buffers without loads
and tie cells into the partitions), which both scripts count as a miss.

The other own checks on T22's final databases pass: SLVT 10.0% at the top
and 16.7% in B8 (limit 32%), B8's utilization 52.6% with channels of
8.04 um between the partitions, and the top's six chains of 6,311 to 6,652
flops (5.4% apart) as the scan script traces them. The SDCs set no clock
transition limit, so the clock-slew script has nothing to measure.

The scan shift simulation through the six chains of T22's final netlist
(``make scan-shift-top``: Icarus, both levels' final netlists, 1 h 31 min)
passes::

    SCAN_SHIFT chain 0: length 6513, 203 bits checked after 6513 cycles, 0 errors
    SCAN_SHIFT chain 1: length 6311, 405 bits checked after 6311 cycles, 0 errors
    SCAN_SHIFT chain 2: length 6381, 335 bits checked after 6381 cycles, 0 errors
    SCAN_SHIFT chain 3: length 6652, 64 bits checked after 6652 cycles, 0 errors
    SCAN_SHIFT chain 4: length 6362, 354 bits checked after 6362 cycles, 0 errors
    SCAN_SHIFT chain 5: length 6597, 119 bits checked after 6597 cycles, 0 errors
    SCAN_SHIFT SIMULATION PASS
    SCAN_SHIFT PASS: 6 chains of vtlb shift
