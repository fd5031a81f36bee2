T31: the response crossbar in bundle order
==========================================

T30's RTL kept 8.000 translations per cycle after a miss only while every
lane of every bundle carried a request. The ``latency`` run's rotating
stream was given a second pass with each lane left empty at 1% (e92ac69),
and on that RTL it answered about 6.7 of 7.92 offered per cycle after a
miss or an invalidation, and stayed there.

Cause
-----

Each lane granted the bank with the most requests outstanding first. The
count tells a bank behind from one in step only while no lane is empty.
After an event every bank queued as deeply as the one furthest behind. A
bank that then received nothing in some bundle sent its next response a
bundle early, and where it met a bank in step on a lane the count could
not order the two, so the round robin let it win about half the time. The
loser fell a bundle behind and the others queued to its depth. Nothing but
cycles with ``vu_req_ready`` low lowers the queues again, so they grew to
the request credits' limit and stayed there.

Fix
---

Every request that the crossbar sends carries a six-bit bundle number,
kept per bank in a 32-entry list in the order sent and attached to the
response as it enters R3 (4797fe4). Among the older offers each lane grants
the oldest, from a pairwise order registered a cycle ahead, so a bank a
bundle ahead loses every lane it meets and falls back into step. The
spine gained 1,849 flops (11,436), 1,536 of them in the lists.

Bench trials on the RTL before and after (``+test=latency``, 4,000-cycle
windows from 600 cycles after each event, translations per cycle of the
rate offered, and cycles with ``vu_req_ready`` low):

=============  ====  ==============================  ==============================
Lanes empty    Seed  Before (9f4f5e7 RTL)            After (4797fe4)
=============  ====  ==============================  ==============================
1%, miss       1     6.782 of 7.919, 577             7.919 of 7.921, 1
1%, miss       2     6.798 of 7.926, 568             7.917 of 7.916, 0
1%, miss       3     6.636 of 7.919, 648             7.922 of 7.924, 0
1%, inval.     1     6.786 of 7.920, 574             7.907 of 7.913, 1
1%, inval.     2     6.732 of 7.920, 604             7.919 of 7.923, 0
1%, inval.     3     6.536 of 7.926, 699             7.918 of 7.921, 0
12%, miss      1     6.109 of 7.045, 530             6.734 of 7.045, 174
12%, miss      2     6.117 of 7.031, 525             6.735 of 7.040, 173
12%, inval.    1     6.125 of 7.030, 524             6.762 of 7.062, 171
12%, inval.    2     6.135 of 7.017, 508             6.769 of 7.055, 160
=============  ====  ==============================  ==============================

The check asks for the rate offered less 0.05, and fails on the RTL before
in every seed. Seed 1 is the bench's own run (``signoff --only
design,bench,coverage`` on 4797fe4 passes, 16 of 16 bench items), seeds 2
and 3 were run by hand. The 12% rows come from the same check with its
empty-lane rate edited to 12 in a scratch copy.

Second step: the bound on the wait
----------------------------------

At 12% the bundle order alone still fell about 0.3 per cycle short after
either event. Counters added to a scratch copy of the crossbar counted the
lane conflicts and the grants that did not go to the oldest offer (12%,
seed 1, whole latency run)::

  XBAR lane 0 conflicts 1905 wrong 182 blocked 177
  XBAR lane 7 conflicts 1932 wrong 201 blocked 197

Nearly every wrong grant came in a cycle where the rule that no bank jumps
in two cycles running had handed the lane back to its round robin. With the
rule removed the stream answered what it offered (7.032 of 7.033 after the
invalidation), but the busy-lane probes then waited up to 33 cycles
against a limit of 26. A trial that instead granted the bank passed over by
a jump in the next cycle gave the same 6.72.

The rule is replaced by a counter per bank of the cycles in a row that its
older offer lost its lane (f95b554). An offer that has lost three goes
first, in round robin with other such offers. With two the masked stream
gave 6.94 to 6.97 of 7.03 to 7.04, and with three it answers what it offers.
The latency run now also runs the stream with 12% of lanes empty (4bac0f7),
which fails on 4797fe4 with 6.747 of 7.04 after the invalidation.

=================  ==============================  ==============================
Stream, window     4797fe4                         f95b554
=================  ==============================  ==============================
1%, invalidation   7.907 of 7.913                  7.916 of 7.917
1%, miss           7.919 of 7.921                  7.918 of 7.919
12%, invalidation  6.747 of 7.04 (fails)           7.008 of 7.013
12%, miss          6.734 of 7.045 (scratch copy)   7.037 of 7.036
Busy-lane probes   at most 17 (26) and 11 (14)     at most 19 (26) and 13 (14)
=================  ==============================  ==============================

These are seed 1, from ``signoff --only design,bench`` (16 of 16 bench
items pass on f95b554). The spine has 5,154 flops in the crossbar and
11,444 in all.

Top, T31 and T32
----------------

T31 laid out f95b554 from synthesis with the partition kept (B11), started
at 15:17 UTC on 12-28 with ``make -j2 NUM_CORES=8 TOP_THREADS=14 signoff``
(a first start at 14:50 on 4797fe4 was stopped in placement when the
second step was found). Synthesis gave 11,444 flops in the spine, and
placement 78,845 cells with setup at -369.9 ps (estimated wires, ideal
clock; T30: 0.0 ps, 65,294 cells). The placement repair's own table::

   Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -569.636 |   -57260.9 |   -70042.5 |   2091 | u_rsp_xbar.ahead\[61\]$_SDFF_PN0_/D
    final |       0 |    2098 |      357 |     10 |   357 |    +0.1% | -373.219 |   -28525.7 |    -6223.3 |   1044 | u_rsp_xbar.ahead\[61\]$_SDFF_PN0_/D

The worst path, read on the placed database, starts at
``u_rsp_xbar.g_bank[7].answer_pointer[0]``, goes through the 32-entry
list's select (about 300 ps with its buffers), the offer's stamp select,
about 300 ps of wire across the spine and the six-bit comparison, and ends
at ``u_rsp_xbar.ahead[61]`` with 1,311.2 ps of arrival. T31 was stopped in
its clock tree stage, since its placement was far from closing.

The next number of each bank's list is now read a cycle early into a
register (be43452), since a bank answers at least three cycles after a
request arrives, so the comparison starts at a register and the list's
select leaves the path, for 48 more flops (11,492 in the spine, 5,202
in the crossbar). The bench gives the same figures to the
digit. T32 lays out be43452 from synthesis, started at 15:56 UTC. Its
placement repair went from -382.4 ps to met::

   Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -382.361 |   -37088.7 |   -25822.5 |   1109 | u_lane_in.vpn_q\[170\]$_DFFE_PP_/D
    final |       0 |    1828 |      179 |      5 |   183 |    +0.0% |    0.000 |   -20950.0 |        0.0 |    166 | u_bank5_scan_lockup_3/D

=========================  ===========================  ===========================
Placement                  T30 (6b235ba)                T32 (be43452)
=========================  ===========================  ===========================
Cells                      65,294                       78,794
Standard-cell area         8,250.9 um2                  9,943.1 um2
Setup at SS                0.0 ps                       0.0 ps (lockup latches),
                                                        worst register +19.7 ps
=========================  ===========================  ===========================

The bundle numbers cost 13,500 cells at the top, most of them in the lists
and their selects. T32's clock tree and what followed are in `T32 and T33
<t32_t33.rst>`_.
