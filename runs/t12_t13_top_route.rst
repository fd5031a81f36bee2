T12 to T14: the top's first route
=================================

Run T12 takes T11's balanced tree through repair and routing. It uses the
views of the signed-off partition (B7 rebuilt at 791e698).

Repair after the tree
---------------------

Hold repair, with scan enable free, ran into its cap of 5% more cells.
Most misses are shift paths between neighbouring flops of a chain::

    [INFO RSZ-0046] Found 4367 endpoints with hold violations.
            0 |  0 |    0 | +0.0% | -54.251 | -16256.081 | u_rsp_xbar.g_bank[5].buffer[196]$_DFF_P_/SI
        final |  0 | 3334 | +0.2% | -27.491 |  -1433.999 | u_rsp_xbar.g_bank[5].buffer[196]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

    slow: setup WNS -194.5 ps, TNS -16686.7 ps, hold WNS -27.9 ps
    fast: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -19.3 ps

Setup was left alone, as in T9 and T11. Besides the clock gates' enables
(-194.5 ps), about 600 register inputs miss by 30 to 85 ps, since the tree's
114 ps spread among the top's registers eats the margin that placement left.

Global route
------------

The first attempt kept the tree's non-default rule on the clock nets and,
as in T9, gave it up net by net without converging. With the rule off, the
global router reports overflow in two kinds of place:

- Over the partitions. Nearly every overflowing gcell there reports a
  vertical capacity of 0, although the abstract blocks only M1 to M6 and the
  top has only its M7 straps there. The cause is in the global router
  (``GlobalRouter::extendObstructions``): when a macro's obstructions reach
  the layer below the top of the routing range, it blocks the top layer
  over the macro as well, so M7 counted as blocked over every partition. Each net that crosses a partition on M7
  then counts one overflow per gcell. Most of these nets belong to the APB
  unit, which placement put in the south band's west end while its pins sit
  on the west edge in the centre channel, and to the north band's logic
  reaching down to the first channel.
- In the north end of the spine, where the vector unit's lanes meet the
  north band. This congestion is real: capacities of 19 to 23 against usage
  two or three higher, mostly on M2 to M4.

Congestion rounds do not help, since they cannot move the first kind:

=====================  ==========  ==========  ===========
Rounds                 Overflow    On M7       Wire (um)
=====================  ==========  ==========  ===========
2 (trial)              34,277      22,561      1,231,751
20 (58 minutes)        49,796      4,136       1,443,713
3 (T12)                30,555      20,373      1,241,696
=====================  ==========  ==========  ===========

The rounds moved the crossings off M7 onto the lower layers at the cost of
detours. T12 stopped after three rounds and left the crossings to the
detailed router. Repair at global route was then dropped: ``repair_design``
with global-route parasitics had not finished its first pass after 30
minutes. The detailed router's first pass took 32 minutes on 12 threads and
ended at 64,573 violations, mostly shorts and end-of-line keep-outs on M2
to M6, and T12 was stopped there::

    [INFO DRT-0199]   Number of violations = 64573.
    Total wire length = 1104008 um.
    Total wire length on LAYER M7 = 137599 um.

Placement trial T13
-------------------

T13 (commit 3b35391, branch ``t13``) placed the same netlist with two pin
changes, judged by two rounds of global routing on the placed database:

======================================  ==========  ========  ========
Placement                               Overflow    M3        Over rows 2, 3 west
======================================  ==========  ========  ========
T10/T12 (APB in the centre channel)     29,751      24,032    about 9,900
T13 (APB in the south channel)          19,281      13,747    about 6,300
======================================  ==========  ========  ========

With its pins in the south channel the APB nets no longer cross the
partition of row 2, but the unit stays in the south band's west end, so
they still cross row 3's. Keeping the vector unit and hart pins within
55 um of the spine did not relieve the north end of the spine and added
crossings over rows 0 and 1, so that change is dropped. An inclusive region
for the APB unit in the spine stopped global placement (GPL-0305).

T14: the frozen RTL
-------------------

T14 (commit 5c91b55) places the frozen RTL with the APB pins in the south
channel and builds the balanced tree. The enables of the fault unit's and
the response crossbar's gates no longer appear among the misses::

    cells 63022, flops 9163, SLVT 10886 (17.3%), setup WNS 0.0 ps (placed)
    slow register  9092 pins, arrival min 503.2 mean 574.1 max 602.8 ps
    slow macro        8 pins, arrival min 372.0 mean 387.0 max 396.4 ps
    slow: setup WNS -116.0 ps, TNS -12580.3 ps, hold WNS -19.3 ps (after repair)

The worst path is the lockup latch ahead of ``u_bank6/scan_in[1]`` in the
functional mode (-116.0 ps, the latch borrowing 408 ps), then the walk
cache's gate enables (-80.2 ps), where the reset leaf's NAND2x1 drives 16
gates with a 272 ps slew, and about 570 register inputs 30 to 70 ps short.

Global routing with M8 in the range at no capacity leaves M7 free over the
partitions. On T14's database, after three rounds:

==========================  ==========  ========  ========  ================
Top of the range            Overflow    M3        M7        Setup WNS, TNS
==========================  ==========  ========  ========  ================
M7                          43,583      12,223    18,902    -180.2, -51,885
M8, at no capacity          9,190       1,247     679       -135.7, -35,688
==========================  ==========  ========  ========  ================

The route stage now works that way. With ten rounds T14 ends global
routing at 7,561 overflow, most of it on M6 in the north end of the spine,
but its timing estimate there is worse than after three rounds::

    M6   728149   107561   14.77%   6 /  0 / 3296
    Total  6389610 1974539   30.90%  22 / 16 / 7561
    slow: setup WNS -240.0 ps, TNS -67386.6 ps, hold WNS -114.7 ps
    fast: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -120.5 ps

The stage then stopped at ``detailed_route``, whose layer options are
deprecated (DRT-0509). Its last lines were resumed from the saved
``5_2_groute.odb``, and the detailed router's first pass, 37 minutes on 12
threads, ended at more violations than T12's::

    [INFO DRT-0199]   Number of violations = 98362.
    Short         M2 3778  M3 5621  M4 5341  M5 3893  M6 6128  M7 3408
    eolKeepOut    M2 9273  M4 13359  M5 6134  M6 6941  M7 4485
    Total wire length on LAYER M7 = 147398 um.

So global overflow is not what limits the detailed router here. Where the
violations sit was not yet read, since the router writes its report at the
end of its rounds. The hold estimate at global route (-114.7 ps) also wants
a look at the clock nets' routes before the ECO.

============  ========  ===========  ==========  =============
Run           Rounds    Overflow     DRT pass 0  Setup at GRT
============  ========  ===========  ==========  =============
T12 (M7 top)  3         30,555       64,573      -213.9 ps
T14 (M8 top)  10        7,561        98,362      -240.0 ps
============  ========  ===========  ==========  =============

Not done in these runs: the detailed router's later rounds, the ECO, GDS
and sign-off of the top.
