B13 and T36: a clean build of both levels with the route stage of fbbef28
=========================================================================

The machine had been replaced again, so both levels started from an empty
``build/`` at 693a632 (the files of fbbef28 and the run records), with
``make -j2 NUM_CORES=8 TOP_THREADS=14 signoff`` at 00:41 UTC.

Legs
----

=============  ===========================================================
Stage done     Database
=============  ===========================================================
00:53          top floorplan
01:22          top placement
01:50          partition final database and GDS, then its views (01:51)
02:04          top clock tree and repair
02:18          top global route with the two weak-driver passes
03:13          top detailed route
=============  ===========================================================

Partition, B13
--------------

B13 is B12 to the cell: 22,839 cells, 3,350.7 um2 of cells, 3,707 flops
and 16.0% SLVT. Its sign-off was not run again in this period, so B12's
SIGNOFF PASS stands for these files.

Top, T36
--------

T36's placement and tree are T34's (78,794 cells at placement; -39.6 ps
after the tree and its repair, hold +22.1 ps at SS and -3.0 ps at FF). The
route stage of fbbef28 then read::

   After global route:
   slow: setup WNS -151.4 ps, TNS -29481.1 ps, hold WNS 17.3 ps
   After pass 1 (100 weak drivers):
   slow: setup WNS -148.5 ps, TNS -15255.7 ps, hold WNS 0.1 ps
   After pass 2 (40 weak drivers):
   slow: setup WNS -152.8 ps, TNS -8906.2 ps, hold WNS 7.5 ps

with global-route overflows of 31, 35 and 47, as the trial on T34's tree
had given. Detailed routing took 53 minutes at 14 threads (peak 36.6 GB),
and its seven passes left 32,892, 4,631, 2,606, 78, 49, 49 and 42
violations. The routed database holds 84,718 cells and 10,886.9 um2 of
cells. Extracted, as the first ECO round reads it::

   slow: setup WNS -134.4 ps, TNS -10862.5 ps, hold WNS -8.6 ps
   fast: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -19.4 ps
   shift slow: setup WNS 4559.3 ps, hold WNS 27.7 ps
   shift fast: setup WNS 4713.3 ps, hold WNS -3.3 ps

T34, routed before fbbef28, read -169.0 ps (TNS -13,589 ps) at the same
point, so the layers by resistance gained 34.6 ps on the worst path.

The north band at placement
---------------------------

The worst paths of T36's global route run along the north band, not
across the spine: ``u_fault_regs.ack_q[4]`` at x = 184 um reaches the
fault register of ``hart_fault_elem[32]`` at x = 15 um through 13
repeaters, although that port's pin stands at x = 136 um, and the tree of
``u_lane_in.vu_req_ready`` to the VPN registers' enables runs from x = 60
to 278 and back to 0 um. The placement's target density is 0.30 (the
cells' share of the free core plus 10 points), and every 24 um column of
the band holds 22% to 32% of cells, so the placer spread the band's
3,900 um2 of cells over the whole 284 um width, while the pins of the
vector unit and the harts span 175 um at its centre.

Placement trials at other densities were run by hand from T36's
``3_pdn.odb``, with the same scripts (3 or 4 threads):

==============================  ==========  ==========  ==========
                                0.30 (T36)  0.45        0.60
==============================  ==========  ==========  ==========
Cells at placement              78,794      77,115      75,588
Setup at placement              0.0         -65.2       0.0
Ideal clocks, global route      -33.6       0.0         -27.0
Wire length (ideal), um         1,230,906   1,118,248   1,024,478
After the tree and repair       -39.6       -78.0       0.0
Hold at FF after repair         -3.0        +4.2        +7.2
Global route after the tree     -151.4      -207.2      -121.6
TNS there, ps                   -29,481     -16,405     -24,242
Overflow there                  31          16          105
==============================  ==========  ==========  ==========

(Setup at SS in ps; the global routes are without the weak-driver passes.)
At 0.60 the tree and its repair meet setup and hold at both corners on
placement parasitics, and the global route gains 30 ps on the worst path,
at three times the overflow. Its worst path, ``u_rsp_xbar.r4`` to
``u_fault_regs.g_hart[7].best_id[2]``, reads +27.3 ps on placement
parasitics and -121.6 ps on the global route's: its nets take only 25%
more capacitance there (221 against 177 fF over the 154 nets of the worst
40 paths), but the capture clock arrives 50 ps before the launch clock and
the path runs through 15 gates, most of them xp cells that no repair may
size. No density was adopted.

The first ECO round's parasitics
--------------------------------

The round reads the routed database's extracted parasitics and then
repairs it. Its own figures after each step were taken again by hand on
T36's ``5_2_route.odb`` and its SPEF, at 3 threads, in the functional mode
only, first as the round runs and then with placement estimates made
before the SPEF was read:

==============================  ======================  ======================
Step                            As in the round         Placement estimates
                                                        made first
==============================  ======================  ======================
Read                            -134.4, TNS -10,862     -134.4, TNS -10,862
32 weak drivers buffered        -191.1, TNS -22,608     -134.4, TNS -9,231
``repair_design``               -166.2, TNS -21,636     -134.4, TNS -8,728
Sizing and Vt swaps             -47.2, TNS -54          -3.7, TNS -4
==============================  ======================  ======================

A third trial sized the read database alone, as the round does, and then
read the SPEF again: -31.8 ps (TNS -124 ps) both before and after the
second reading, so a new size keeps its nets' extracted parasitics and
the sizing's own figure is the extracted one. A buffer is another matter.
The net it splits keeps the SPEF of the whole wire on its driver's side,
and the new net after it has no parasitics, so the round times its weak
driver buffers as a loss of 56.7 ps. With placement estimates made first,
the new nets are estimated and the buffers gain a sixth of the TNS, but a
new size then loses its extracted wire too, and the sizing's -3.7 ps is
an estimate. Neither order times both kinds of change on the wire, and the
round was left as it is. The make's round, as the first column, resized
872 cells, inserted 202 buffers for slew and capacitance and 710 for hold,
and touched 3,248 nets.

T36's first ECO round routed
----------------------------

The round's detailed route did not converge: its passes left 23,942,
8,820, 24,239, 9,106, 8,803, 8,635 and 8,624 violations, and it ended
with 8,624 after two restarts on DRT-1231 (85,662 cells). It then swapped
38 cells to SLVT. Extracted, as the second round read it::

   slow: setup WNS -233.3 ps, TNS -9723.5 ps, hold WNS -10.2 ps
   fast: setup WNS -66.9 ps, TNS -66.9 ps, hold WNS -10.0 ps
   shift slow: setup WNS 4558.5 ps, hold WNS 29.8 ps
   shift fast: setup WNS 4713.3 ps, hold WNS 9.5 ps

with 87 slew and capacitance misses, against -47.2 ps that the round had
read after its sizing and -134.4 ps before it. The extraction is of a
route with 8,624 violations, so it is not a figure of a legal layout. The
second round was stopped in its repair at 05:59 UTC for the end of the
working period, and no sign-off was run at either level.
