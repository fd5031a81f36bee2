B10 and T29: both levels laid out again after four RTL repairs
==============================================================

Four faults of the RTL were found with legal input after B9 and T26 had
been signed off, and each was repaired at its cause with a test that fails
before the repair and passes after it. B10 (the partition) and T29 (the
top) are the clean ``make -j2 NUM_CORES=8 TOP_THREADS=14 signoff`` from an
empty build folder that lays both levels out again with every repair.

Repairs and their tests
-----------------------

=====================================  ==========  ===================================  =========================
Fault                                  Repair      Test that failed before              Level
=====================================  ==========  ===================================  =========================
An APB transfer that ``rst_n`` cut     d613936     bench run ``reset_apb``: ``rst_n``   top (APB unit, a pclk
after the ``clk`` side's acknowledge               stepped one cycle at a time across   synchronizer of
completed inside the reset with                    a ROOT write, a read of ID and an    ``rst_n``)
cleared data                                       unmapped read
Throughput on distinct banks fell to   5801dad     bench run ``latency``: a stream      top (response crossbar)
5.07 per cycle after one miss                      with a random lane-to-bank rotation
                                                   per bundle, after an invalidation
                                                   and after one miss, at least 7.8
A global page walked under two ASIDs   67f6cce     bench run ``walks`` (both benches):  partition (fill way
was filled twice into one set, and a               two walks of one global page with    choice)
lookup returned the OR of two PPNs                 the leaf rewritten between their
                                                   reads
The invalidation round robin's signed  8450a7f     four-state reset simulation: one     top (invalidation unit)
index left harts 4 to 7 without                    invalidation from every hart, each
``hart_inv_done`` in a four-state                  done within 100 cycles
simulation
=====================================  ==========  ===================================  =========================

Lines from the failing runs before the repairs::

  APB write of 0x00c met by rst_n 26.7 ns after its setup, before apb_pready: apb_pready rose while rst_n was low
  APB read of 0x060 met by rst_n 21.7 ns ...: returned 0x00000000, expected 0x56544c42
  distinct banks with a random rotation per bundle, after one miss: 5.066 translations per cycle, expected at least 7.8
  hart 2 id 6 elem 0 vpn 0x7fc13ea asid 364 load: got ppn 0x7ffffea, expected ppn 0x2d53fea or ppn 0x5faddea
  RESET_XCHECK hart 4: no hart_inv_done within 100 cycles of its invalidation

With all four repairs every bench run passes at both levels, with 8.000
translations per cycle after the invalidation and after the miss, and the
four-state simulation passes with every hart's invalidation done after 78
cycles.

The invalidation case of the throughput test does not fail on the RTL
before the repair: from a stream in step, every bank starts its scan in the
same cycle and none falls behind. It is kept, and it fails there only after
the miss in the same stream.

Partition, B10
--------------

The partition ran at 8 threads from 23:55 and was complete to its views at
00:57 (5801dad; its sources are the partition's RTL and the package, which
the crossbar's later change does not touch). The fill's new way choice adds
one compare of the read word ahead of the write data; the routed partition
still closes, and its utilization rises by 0.4 points.

=======================  ==============================  ==============================
Stage                    B9                              B10
=======================  ==============================  ==============================
Clock tree               --                              22,794 cells, setup +12.8 ps
Global route             --                              setup -43.1 ps, TNS -7,385.6
                                                         ps; -2.4 ps after repair
ECO, extracted           --                              setup -11.6 ps before and
                                                         +1.0 ps after, hold +4.4 ps
                                                         at FF; 22,840 cells
Sign-off setup, hold     +0.1 ps, +8.7 ps                +0.7 ps, +4.4 ps
Cell area                3,268.1 um2                     3,350.7 um2
Synthesis cells          20,627                          19,986
Power                    10.5 mW                         10.6 mW
=======================  ==============================  ==============================

``signoff run signoff/vtlb_bank.toml`` on B10's databases, run by hand at
01:00 with its own output folder (not the recorded run of ``make
signoff``): 28 checks pass, among them slack (36 items), gatesim, drc, lvs,
equiv, mutants and coverage; only ``record`` fails, since runs/signoff.csv
still holds B9's figures and has none of the two new throughput figures::

  fail cell_area_um2: 3350.7, recorded as 3268.1 (within 65.4)
  fail synth_cells: 19986, recorded as 20627 (within 413)
  SIGNOFF FAIL vtlb_bank (not signed off): 28 passed; failed: record

Top, T29: the crossbar at placement
-----------------------------------

The first top placement of the leg that started at 23:55 (5801dad) missed
setup badly, all of it in the response crossbar::

  setup WNS -119.2 ps, TNS -28972.1 ps
  u_rsp_xbar.g_lane[6].r4[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  932.2 1051.4 -119.2 (VIOLATED)

The worst path ran from R3 of bank 1 (``g_bank[1].incoming``) through about
20 gates of arbitration and the 16:1 select of the two offers per bank, then
about 130 ps of repeaters to the lane registers R4, which stand to the north
of the spine. The run was stopped in the top's clock tree stage, with the
partition complete, and the crossbar was reworked so that each bank
registers a cycle ahead which two responses it offers and the lanes they
want; the lanes then arbitrate on flops, and the grant only chooses among
each bank's four oldest responses. Trial placements, each a top placement on
the partition's early views at 4 threads (outside the clean build):

==========================================  =============  ====================  ===============  =================
Crossbar                                    Throughput     Setup WNS / TNS (ps)  Cells / area     Worst crossbar
                                            after a miss                         (um2)            path (ps)
==========================================  =============  ====================  ===============  =================
Before the repair (4 credits, head only)    5.07           -41.8 / -173.9        59,262 / 7,628   +57.7
Two offers, priority by comparison          8.000          -119.2 / -28,972      69,765 / 8,607   -119.2
Head only, registered priority, 5 credits   5.68 (fails)   -42.9 / -144.9        60,634 / 7,778   +40.4
Two offers registered a cycle ahead         8.000          -1.2 / -1.2           71,357 / 8,724   +29.4
==========================================  =============  ====================  ===============  =================

The second row is the clean build's own placement at 14 threads; the
others ran at 4. The throughput is the bench's ``latency`` run, and the
first row's figure is the failing run before the repair. Head-only offers
do not reach the target even with the priority registered, so both offers
stay. The registered form costs 208 more flops than the first repair. One
coding of the same logic (a different form of the lowest-bit function)
placed at -251.0 ps, with about 450 ps of wire from the grant back to the
offer registers, so the loop through those registers is sensitive to where
the placer puts them.

The clean run went on at 02:03 (d5e2519) from the top's synthesis, with the
partition kept by make. Its placement is the last row exactly: 71,357
cells, 8,723.9 um2, 9,523 flops, 74.4% of the core, setup WNS -1.2 ps (in
``u_lane_in``).

Top, T29: clock tree and global route
-------------------------------------

=======================  =============================  ==============================
Stage                    T27 (RTL before the repairs)   T29
=======================  =============================  ==============================
Placement                59,762 cells, 7,627.4 um2      71,357 cells, 8,723.9 um2,
                                                        setup -1.2 ps
Clock tree               registers 376.7 to 414.1 ps    registers 382.8 to 429.5 ps at
                         at SS; after repair setup      SS (spread 46.7 ps), partition
                         -0.7 ps, hold +16.3 ps (SS)    pins 226.0 to 239.7 ps; after
                         and +7.6 ps (FF); 64,281       repair setup -52.7 ps, hold
                         cells                          +13.1 ps (SS) and +8.0 ps
                                                        (FF); 75,223 cells
Global route             setup -111.1 ps, TNS           setup -326.7 ps, TNS -11,403.3
                         -6,240.1 ps, no overflow       ps; overflow 880 (M6 641)
Detailed route, first    3,309 violations at its end    35,789 at its end; 20,020 half
pass                                                    way through the second
=======================  =============================  ==============================

The global router's overflow lies in 1,114 nets, nearly all of them
``u_rsp_xbar``'s: the lane registers R4, their scan links and the offer
selects. Most of it is horizontal, in gcells of no capacity just inside the
partitions' pin edges (x = 113 to 121 um at the west partitions and 162 to
169 um at the east ones), where the spine between the two columns of
partitions is 40.7 um wide. The response crossbar now carries two offers of
every bank to every lane, twice the buses that crossed the spine before.

The M7 closure over the pin holes is not the cause: global routing of
T29's clock tree database again with the 960 closures removed, at the same
settings (4 threads, outside the clean build), left an overflow of 837
(M6 632), against 880 with them.

The detailed router's first pass ended at 35,789 violations, where T27's
ended at 3,309, and its second iteration stood at 20,020 half way (03:32),
when the run was stopped by the end of the working period. The crossbar's wiring has
to come down before the top can route. One way is to let
each bank send at most one response a cycle, chosen from its two offers on
the bank's side of the spine (a request, grant and accept between banks and
lanes), which halves the buses that reach the lanes. It is to be judged by
its throughput in the ``latency`` run and by the top's global route
overflow before another full run.

The response crossbar with one bus per bank
-------------------------------------------

In 62311f0 every bank still offers its two oldest responses, registered a
cycle ahead, but sends at most one of them per cycle. Each lane grants one
bank, each bank accepts one grant (its older offer's first), and a lane
loads R4 only when its grant is accepted. The bank's 2:1 select is applied
once, so each lane's select in front of R4 takes eight buses instead of
sixteen. The grant rule decides the throughput after a miss (bench run
``latency``, at least 7.8):

==============================================================  ==================  =============
Grant at each lane                                              After invalidation  After miss
==============================================================  ==================  =============
Any offer, lagging banks first                                  8.000               5.613 (fails)
Older offers first, lagging banks first over both offers        8.000               5.930 (fails)
Older offers first, lagging banks first among the older offers  8.000               8.000
==============================================================  ==================  =============

With the last rule, which is kept, every bench run passes (hit latency 10
cycles), the four-state reset simulation passes, coverage is 99.09% of
lines and 98.84% of branches, and the mutants give 28 of 30 caught and 19
of 20 in control logic, with one mutant of each draw proved equivalent. The
three survivors are the known test enable of ``g_bank[5].u_r3_gate`` stuck
at 1, bank 3's younger offer left out of lane 0's round robin, and lane 0's
pointer update inverted. The last two change only which response goes
first, never a response, so no bench run measures them yet.

The top was then placed on the partition's early views at 4 threads, and
the placement was routed globally with the routing stage's settings
(``gr_place.tcl``). The two-offer crossbar at 1c95b2c was placed and routed
the same way, in the same worktree, for a comparison at the same stage:

=========================  ==============================  ==============================
Stage                      Two offers to the lanes         One bus per bank
                           (1c95b2c)                       (62311f0)
=========================  ==============================  ==============================
Synthesis                  64,630 cells                    62,307 cells
Placement                  71,357 cells, 8,723.9 um2,      70,149 cells, 8,695.6 um2,
                           9,523 flops, setup -1.2 ps,     9,523 flops, setup -307.9 ps,
                           TNS -1.2 ps                     TNS -90,077.3 ps
Global route, wire         1,362,155 um                    1,262,079 um
Global route, overflow     462 (M2 5, M3 39, M4 30,        823 (M2 10, M3 80, M4 23,
                           M5 19, M6 353, M7 16)           M5 54, M6 624, M7 32)
Nets in overflow           494, 274 of them the            1,201, 715 of them the
                           crossbar's                      crossbar's
Global route, setup        -272.3 ps, TNS -2,464.3 ps      -288.1 ps, TNS -100,276.4 ps
                           (``u_inv_ctrl``)                (``u_rsp_xbar``)
=========================  ==============================  ==============================

The single bus saves 1,208 cells and 7% of the wire, but this placement
routes worse, not better. The overflow is again horizontal, in gcells of no
capacity just inside the partitions' pin edges (x = 110 to 121 um and 160
to 170 um), now between y = 300 and 450 um, beside the two northern rows.
Most of the crossbar's nets in it run from the buffer entries to R4. The
placer put bank 1's R3, buffer and offer registers in the north band at
x = 275 um, 110 um east of the spine, and lane 6's R4 at x = 217 um (with
two offers it was lane 7's R4 that went there). The worst paths start
there::

  u_rsp_xbar.g_bank[1].offered_lanes_q[6]$_SDFF_PN0_/D  923.3 1231.2 -307.9 (VIOLATED)
  u_rsp_xbar.g_lane[6].r4[44]$_DFFE_PP_/D              946.0 1209.2 -263.2 (VIOLATED)

Both begin with 330 ps of wire from bank 1's ``older_lanes_q`` to lane 6's
grant logic in the spine at y = 268 um, then about 360 ps of grant logic,
and the accept, the selects and about 330 ps of wire back to the north
band. After the global route the worst are ``lane_hart[3]`` (-288.1 ps),
``lane_id[5]`` (-270.2 ps), ``g_bank[1].offered_lanes_q[6]`` (-268.2 ps)
and R4 of lanes 1 and 6 (-263.1 and -262.1 ps). Each variant was placed
once, so how much of the difference comes from the placer's choice of what
to push into the north band is not known. Neither was taken to a clock tree
or a detailed route.

The response crossbar with R4 at the banks
------------------------------------------

The single bus failed on where its data select sat, not on the bus count:
the accepted response went through the bank's 2:1 select, across the spine
and through the lane's 8:1 select into a lane-side R4, all in the cycle of
the grant and the accept. In 6b235ba each bank moves the response that it
sends into its own R4 (a response, a valid bit and the one-hot lane it is
for), and in the next cycle every lane selects from the eight banks' R4s
into R5. The data then leaves a bank only from a register, the grant loop
carries only the offer, grant and accept bits, and one bus per bank crosses
the spine. The grant rule is the one kept above, and the hit latency stays
10 cycles, since R4 to R5 is the same cycle as before. It adds 64 flops
(the lanes of each R4).

Every bench run passes: ``latency`` gives 8.000 after the invalidation and
8.000 after the miss, and ``workload`` 10 cycles in every bank. The
four-state reset simulation passes. The top was placed and routed globally
at 4 threads as above, and the crossbar before the throughput repair
(5801dad's parent, with four response credits) was placed and routed the
same way for the reference:

=======================  ==================  ==================  ==================
Stage                    Before the repair   Two offers to the   R4 at the banks
                         (5801dad^)          lanes (1c95b2c)     (6b235ba)
=======================  ==================  ==================  ==================
Placement, cells         59,262              71,357              65,294
Placement, area          7,627.8 um2         8,723.9 um2         8,250.9 um2
Placement, setup         -41.8 ps            -1.2 ps             0.0 ps
Global route, wire       1,051,961 um        1,362,155 um        1,062,692 um
Global route, overflow   0                   462 (M6 353)        0
Global route, setup      -85.7 ps            -272.3 ps           -65.1 ps
=======================  ==================  ==================  ==================

The wire is back within 1% of the crossbar before the repair, and the
overflow is gone. The worst paths after the global route are in the
request crossbar and the walk cache, not in ``u_rsp_xbar``::

  u_req_xbar.req_vpn[15]$_DFFE_PP_/D                          938.64 1003.75  -65.11 (VIOLATED)
  u_walk_sharer.u_walk_cache.g_entry[9].tag[0]$_DFFE_PP_/D    945.99  983.33  -37.34 (VIOLATED)

This crossbar is laid out in T30 (`t30_clean.rst <t30_clean.rst>`_).
