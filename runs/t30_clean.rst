B11 and T30: the clean build with the response crossbar's R4 at the banks
========================================================================

T30 is the top of the repaired RTL laid out again, with the response
crossbar that sends one response per bank per cycle from a bank-side R4
(6b235ba, see `B10 and T29 <b10_t29.rst>`_). The machine had been replaced
since T29, and its build folder with it, so both levels started from an
empty ``build/``. The partition's inputs are B10's (no partition file has
changed since 5801dad), and its rebuild is B11.

Legs
----

=================  ==========  =================================================================
Start (UTC)        Commit      End
=================  ==========  =================================================================
12-28 03:45        1c95b2c     the partition from synthesis to its views (``make -j2
                               NUM_CORES=8 bank-early-views bank-final bank-views``), 04:58
12-28 05:42        6b235ba     the top from synthesis (``make -j2 NUM_CORES=8 TOP_THREADS=14
                               signoff``), with the partition kept by make
=================  ==========  =================================================================

Partition, B11
--------------

B11 came out as B10 did: 22,839 cells and 3,350.7 um2 of cells in the
final database, 3,707 flops and 16.0% SLVT. ``signoff run
signoff/vtlb_bank.toml`` on its databases, by hand beside the top's ECO
rounds (``-j 3``, its own ``--out``), gave B10's figures to the digit: 28
checks pass, setup +0.7 ps and hold +4.4 ps, cell area 3,350.7 um2, power
10.56 mW, and only ``record`` fails, since ``runs/signoff.csv`` still holds
B9's figures::

  SIGNOFF FAIL vtlb_bank (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The four-state reset simulation on the synthesized netlists of B11 and
T30 (``scripts/reset_xcheck.py`` with both netlists, by hand, 110 s)
passes, with every hart's invalidation done 78 cycles after it was sent.

Top, T30
--------

=======================  ===========================  ===========================  ===========================
Stage                    T27 (RTL before the          T29 (two offers to the       T30 (R4 at the banks)
                         repairs)                     lanes)
=======================  ===========================  ===========================  ===========================
Placement                59,762 cells, 7,627.4 um2    71,357 cells, 8,723.9 um2,   65,294 cells, 8,250.9 um2,
                                                      setup -1.2 ps                9,587 flops, setup 0.0 ps
Clock tree, after        setup -0.7 ps, hold +16.3    setup -52.7 ps, hold +13.1   setup -39.0 ps, hold +16.7
repair                   ps (SS) and +7.6 ps (FF);    ps (SS) and +8.0 ps (FF);    ps (SS) and +6.6 ps (FF);
                         64,281 cells                 75,223 cells                 70,663 cells
Global route             setup -111.1 ps, TNS         setup -326.7 ps, TNS         setup -118.4 ps, TNS
                         -6,240.1 ps, no overflow     -11,403.3 ps, overflow 880   -23,270.5 ps, hold -19.9 ps
                                                      (M6 641)                     (FF), overflow 10
=======================  ===========================  ===========================  ===========================

The clock tree put the registers at 394.0 to 442.4 ps at SS (spread 48.3
ps) and the partitions' clock pins at 243.5 to 252.5 ps, against 238.7 ps
wanted. The global route's overflow is 10 (M4 5, M5 3, M6 2), where T29's
was 880 in the crossbar's nets. Its congestion report lists one gcell, on
``rsp_ppn[46]`` at the edge of bank 1 (x = 162 um, y = 456 um). Hold at FF
is repaired in the ECO stage on the extracted routed database, as in T27.

The detailed router's six passes left 25,796, 2,124, 29, 4, 4 and 3
violations (T29's first pass: 35,789). The three that remain are two
spacing faults on M1 between two of the top's nets at x = 227 um, y = 23
um, and one M5 spacing fault against ``u_bank0``'s obstruction at its
south edge (x = 76 um, y = 357.5 um). The ECO rounds route again around
what they change, and the last stage, a plain reroute, is there for what
is left. Extracted by the flow after routing:

==========  ============================  ============================
Mode        SS                            FF
==========  ============================  ============================
Functional  setup -127.6 ps (TNS -3,347   setup met, hold -36.3 ps
            ps), hold +6.3 ps
Shift       setup +4,616.7 ps, hold       setup +4,749.8 ps, hold
            +24.0 ps                      -9.2 ps
==========  ============================  ============================

The worst setup paths at the global route run from the lane registers
into the request crossbar (``u_lane_in.g_lane[2].held_valid`` to
``u_req_xbar.req_vpn[167]``, -118.4 ps), into the fault unit's pending
gates (-98.7 ps) and into the walk cache's entries (-65.6 ps). None is in
the response crossbar.

ECO rounds
----------

The first round (``5_3_eco``, on the routed database's own extraction)
mended 86 slew misses (81 buffers), took setup from -127.6 to -36.1 ps by
sizing and Vt (304 cells), and inserted 1,530 hold buffers. Its detailed
route began again at 6,261 violations and ended at the same 3 as the
routing stage, which no round has touched: the two M1 spacing faults at x
= 227 um and the M5 fault at ``u_bank0``'s south edge. Extracted after it:

==========  ============================  ============================
Mode        SS                            FF
==========  ============================  ============================
Functional  setup -11.3 ps (TNS -96.8     setup met, hold -20.8 ps
            ps), hold +13.9 ps
Shift       setup +4,616.7 ps, hold       setup +4,749.8 ps, hold
            +31.7 ps                      +9.6 ps
==========  ============================  ============================

The database then had 72,274 cells and 9,185.1 um2. The second round
(``5_4_eco``), from that extraction, found setup at -11.3 ps (TNS -28.5
ps after sizing), inserted 18 hold buffers, and routed from 419
violations after its first pass back to the same 3, finishing at 09:28
with 72,296 cells and 9,188.1 um2. Its database was not extracted before
the working period ended, and the slew round (``5_5_eco``), the reroute
and the GDS did not run.
