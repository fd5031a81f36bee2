T12 and T13: the top's first route
==================================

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
  top has only its M7 straps there. Each net that crosses a partition on M7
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
detours. T12 therefore stops after three rounds and leaves the crossings
to the detailed router, which sees the M7 tracks.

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
