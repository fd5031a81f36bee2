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
round robin's two-round bound stays. The spine has 1,849 more flops
(11,436), 1,536 of them in the lists.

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
and 3 were run by hand. The 12% rows come from the committed check with
its empty-lane rate edited to 12 in a scratch copy, and fail on both RTLs.
After the repair they still fall about 0.3 per cycle short of the rate
offered after either event, with ``vu_req_ready`` low in about one cycle
in 25. That cause is not found yet, so the repair holds the rate offered
only while few lanes are empty. A trial that also granted the bank passed
over by a jump in the next cycle gave the same 6.72, so the rule that no
bank jumps in two cycles running is not the cause.

Top, T31
--------

T31 lays out 4797fe4 from synthesis with the partition kept (B11), started
at 14:50 UTC on 12-28 with ``make -j2 NUM_CORES=8 TOP_THREADS=14 signoff``.
