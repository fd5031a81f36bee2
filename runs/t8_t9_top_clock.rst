T8 and T9: the top's clock tree
===============================

Run T8 (commit 2d3c142) built the top's tree with the stock tree builder on
T7's placement and the routed partition's views. The registers came out
spread over 297 ps at SS, and hold repair ran out of buffers::

    slow register  8996 pins, arrival min 422.4 mean 558.5 max 719.4 ps
    slow macro        8 pins, arrival min 289.2 mean 373.0 max 467.4 ps
    slow: setup WNS -335.9 ps, hold WNS -303.5 ps
    [ERROR RSZ-0060] Max buffer count reached.

We split the arrivals by clock branch on the same database (a trial run of
the tree step alone). Three things were wrong:

- The tree builder puts every sink that is not a register on its macro tree,
  so the 80 clock gates sat there beside the eight partition pins. It then
  padded that tree to the partitions' insertion with chains of up to six
  BUFx12, which left the gated branches anywhere from 430 to 677 ps.
- The ungated registers of the north band's east end (``u_lane_in``) hung
  on 160 to 200 um wires from a buffer in the spine, since the H-tree's
  leaves over the partitions are moved into the spine. They arrived at
  715 ps, 140 ps after the rest.
- The partition pins arrived between 289 and 467 ps.

With ``-no_insertion_delay`` and a buffer every 50 um, and with the partition
pins off the net, the tree builder gave::

    ungated registers            384 to 458 ps (mean 421)
    gated branches, by gate      486 to 549 ps (means)

The gated branches are late by their gate and its subtree, about 100 ps.
``-balance_levels`` changed nothing in either form. ``flow/top/clock_balance.tcl``
now finishes the tree in three steps: each gate's clock pin moves up the tree
or gets pad buffers towards the ungated mean, every branch is then padded
from the root down by the smallest lateness below it, and each partition
pin gets a BUFx8 of its own, hung where its arrival plus the partition's mean
insertion (186.4 ps at SS, from the view's clock tree paths) meets the top's
registers.

Run T9 (commit 16ec139) took that tree through the clock tree stage::

    Balanced with 1155 buffers; top registers' mean 543.4 ps
    slow register  8996 pins, arrival min 500.2 mean 556.0 max 605.2 ps
    slow macro        8 pins, arrival min 341.9 mean 355.9 max 364.1 ps
    fast register  8996 pins, arrival min 304.3 mean 334.9 max 360.3 ps
    fast macro        8 pins, arrival min 199.7 mean 213.3 max 219.4 ps
    slow: setup WNS -231.7 ps, hold WNS -56.6 ps (before repair)

The partition's own flops arrive 164 to 209 ps after its pin at SS, so the
flops of both levels span 500 to 605 ps there, 105 ps against the 100 ps
target, and 295 to 360 ps at FF. The late end is a few leaf nets that
legalization moved after padding.

Hold before repair fell from -303.5 to -56.6 ps. Setup got worse in one
place: the gated branches now need their gate's clock about 130 ps ahead of
the registers, and that comes out of the enable paths. The worst is the
fault unit's pending gate::

    u_fault_regs.g_hart[4].best_lane[1] -> u_fault_regs.g_hart[4].u_pending_gate.u_icg/ENA
    launch clock 626 ps, gate clock 421 ps, library setup 84 ps, slack -231.7 ps

A trial with ICGx5 gates and no tree below them cut that loss to -172 ps
but spread the registers over 165 ps, and was dropped.

=====  =======  ==========================  ==========  =========  ===========
Run    Commit   Registers at SS (ps)        Partitions  Setup WNS  Hold WNS
=====  =======  ==========================  ==========  =========  ===========
T8     2d3c142  422 to 719                  289 to 467  -335.9     -303.5
T9     16ec139  500 to 605                  342 to 364  -231.7     -56.6
=====  =======  ==========================  ==========  =========  ===========

Both rows are before repair, with placement parasitics. Both runs used the
routed partition's views from before its ECO (run B6).

Run T11 (commit d10820b) built the balanced tree on T10's placement, with
the views of B7's first build (the same timing as the signed-off rebuild).
Its first attempt stopped in ``insert_buffer`` on a negative location
(RSZ-0086); pads now stay 5 um inside the core. Before repair::

    Balanced with 1397 buffers; top registers' mean 575.2 ps, partition insertion 181.1 ps
    slow register  8996 pins, arrival min 522.0 mean 586.9 max 635.6 ps
    slow macro        8 pins, arrival min 380.2 mean 392.4 max 401.1 ps
    fast register  8996 pins, arrival min 314.7 mean 356.0 max 377.2 ps
    slow: setup WNS -196.8 ps, hold WNS -54.3 ps

The registers' spread grew to 114 ps at SS, so the tree still misses the
100 ps across both levels, and the gates' enables still miss setup.
