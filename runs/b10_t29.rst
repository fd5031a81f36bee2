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
