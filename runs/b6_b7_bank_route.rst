B6 and B7: the partition routed and signed off
==============================================

Run B6 (routed with commit 0457d18, ECO at 0315556) took the RTL of that day
through the clock tree, routing, an ECO, fill and GDS. Routing ended at 0
markers after 2.5 hours, most of it in tile iterations that ran on one
thread. The full ``signoff run`` then failed on three open nets::

    FAIL  routing, lvs, parasitics: _17701_, net3164, net3848 have no wire

The ECO had run ``global_route -end_incremental`` after its repair, which
takes the wires off every net of a changed cell, and had then skipped
detailed routing because the changes were Vt swaps. The same run also
failed ``rtl``, on 1,129 of 3,470 registers (below).

The ECO was redone three ways on B6's routed database:

- Vt swaps before the global router was set up stopped in the router's
  callback (``grt::GlobalRouter::addDirtyNet``, signal 11), and setting the
  wire resistance first did not change that.
- Swaps with incremental global routing and then detailed routing stopped on
  DRT-1231 (a pin without an access point, on ``u_queue.entry_id[53]``, which
  the ECO had not touched). With that net's wires removed and routing run
  again, the 64 iterations ended at 237 spacing markers, nearly all between
  the clock nets' double-spacing rule and the rails on M1 and M2.
- Commit f7d4aa7 lists the LVT and RVT cells on every failing setup path and
  swaps them for their SLVT twins in a second session that loads only the
  database. The twins have the same outline and pins, so every wire stands.
  On B6 that was 18 cells for a miss of -0.5 ps. The ECO also stops on any
  connected net without a wire, a check that fails on the old database
  (``3 nets have no routed wire: _17701_ net3164 net3848``).

The ``rtl`` failure came from names. Synthesis packed the MMT's unpacked
array of 3-bit states into two 6-bit words and the queue's MMT tags likewise,
and recoded the sequencer's 2-bit state as three bits. The check pairs
registers by name first, so 57 RTL registers found no partner, and every
register fed by them differed. A synthesis of the RTL with packed arrays for
those two and ``-nofsm`` gives 3,705 flops, each with a name that the
check's reading of the RTL also has (0 without a partner, against 49).

Run B7 (commit 6564a3d on top of f7d4aa7) is the freeze candidate. Besides
the two packed arrays and ``-nofsm``, it stitches the scan chains branch by
branch with a lockup latch where a chain leaves a clock branch, and takes
the outline from 54% of B6's routed area: 3,468 um2 of cells and 3,112 um2
of SRAMs in a 99.36 um tall core give a width of 124.992 um.

=====================  ==============  ==============
Figure                 B6              B7
=====================  ==============  ==============
Outline (um)           115.968         124.992
Cells, routed          24,904          21,964
Cell area, routed      3,468.1 um2     3,261.4 um2
Utilization, routed    58.2%           52.2%
SLVT, routed           14.9%           16.9%
Route                  2.5 h, 0 DRC    1.7 h, 0 DRC
Setup, routed (ours)   -0.5 ps         -6.1 ps
Hold, routed (ours)    +4.9 ps         +0.7 ps
Vt swaps in the ECO    18              36
Lockup latches         none            36
Chains                 463 or 464      463 or 464
=====================  ==============  ==============

"Ours" is the flow's own extraction and timing before the ECO, at SS for
setup and FF for hold. B7 needed less repair than B6 in its wider outline,
so it ends at 52.2%, under the 54% it was sized for. 

B7's first full run failed on one naming fault: each lockup latch's output
net had the latch's own name, which Verilog cannot hold, so every check that
reads the final netlist stopped::

    ERROR: Cannot add cell `\b0_req_vpn[5]$_DFF_P__scan_lockup' because a
    signal with the same name was already created

Commit 791e698 names the net apart, and B7 was rebuilt from placement (the
same tree, +13.1 ps, and the same 36 swaps). Its full run passes::

    SIGNOFF PASS vtlb_bank: 27 passed
    setup_slack_ns=0.007651 hold_slack_ns=0.003474 power_mw=10.564

The figures are in ``runs/signoff.csv``. ``rtl`` now pairs every register.
