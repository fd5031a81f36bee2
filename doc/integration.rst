Tablan-VTLB integration notes
=============================

Tablan-VTLB is the vector TLB and page-walk sharer of one cluster. It sits
between the vector unit and the cluster L2 and serves the cluster's eight
harts. It is delivered as one hardened block ``vtlb``, a north-south spine
with four of the eight copies ``u_bank0`` to ``u_bank7`` of the hardened
partition ``vtlb_bank`` on either side of it. The ports, registers and
protocols are specified in the interface specification, and these notes
cover what the cluster must provide around the block.

The figures below come from run T25 for the top (built at ed88e1b and
signed off at 50be84c, with our own flat checks on its sign-off's
parasitics) and run B9 for the partition (69e0a24), both recorded in
``runs/``. Both runs are laid out in the outlines fixed at RTL freeze. Each
measured figure names its run, and the rules that come from the scripts and
constraints (layers, straps, budgets, resets) carry none.

Layout
------

Outline
~~~~~~~

Both levels are rectangles with their origin at the south-west corner. The
partition's height is set by its two stacked SRAM macros, and its width by
its area limit of 12,226.4 um2. At that width the routed partition is at
54.03% utilization against a target of 54% (B9, own check). The top is two
partitions and the spine wide, and a south band, four partition rows and a
north band high.

==============  ========================  =====
Level           Outline (um)              Run
==============  ========================  =====
``vtlb``        284.202 x 505.944         T25
``vtlb_bank``   121.728 x 100.44          B9
==============  ========================  =====

The top is 40.704 um of spine between two 121.728 um partitions, and the
die reaches 0.042 um past the east partitions. The height is the 32.064 um
south band, three row pitches of 108.48 um, one partition and the 48 um
north band. Channels between partition rows are 8.04 um. Even banks stand
on the west side, mirrored (MY), and odd banks on the east side (R0), with
row 0 (banks 0 and 1) at the north, so every partition's pin edge faces
the spine.

Pins
~~~~

Every signal pin of ``vtlb`` is on the die's edge. North and south pins are
on M5, and west and east pins on M4 and M6. The spans below are T25's pin
centres, in die coordinates.

=====  ==============================================  =====  =====  ===================
Edge   Ports                                           Pins   Layer  Span in T25 (um)
=====  ==============================================  =====  =====  ===================
North  ``vu_``, ``hart_``                              1,218  M5     x 54.444 to 229.692
South  ``l2_``                                         113    M5     x 91.788 to 146.124
West   ``apb_``, ``pclk``, ``presetn``                 83     M4 M6  y 133.068 to 139.980
East   ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,   15     M4 M6  y 241.548 to 248.464
       ``scan_out``
=====  ==============================================  =====  =====  ===================

The north pins sit on every third M5 track (0.144 um apart), centred on the
spine, in the order that the pin placer chose for their nets. The south
pins stay within the spine's width and 30 um on either side of it. The
west pins are in the channel between rows 2 and 3, beside the APB unit, and
keep clear of the pair of M6 supply straps that crosses that channel. The east pins are in
the channel between rows 1 and 2, where the clock enters. The order within
an edge follows no name rule, so the abstract ``vtlb.lef`` is the only
source for a pin's position.

The partition's 239 signal pins are all on its spine-facing edge, on a
0.192 um grid, alternating between M4 and M6 (``clk`` is on M6). The order
is fixed in the partition's floorplan script and kept in the table
``flow/bank/vtlb_bank.pins`` (pin, layer, edge and offset), which every
abstract is checked against. B9's abstract matches the table pin for pin.
From north to south, with one free slot pair between groups:

=====  ================================================  ====================
Group  Ports                                             Heights in B9 (um)
=====  ================================================  ====================
1      ``req_``, ``req_credit``                          97.356 to 75.472
2      ``rsp_``, ``rsp_credit``                          74.700 to 55.120
3      ``clk``, ``rst_n``                                54.352 and 53.968
4      ``walk_``                                         53.196 to 32.848
5      ``fill_``                                         32.076 to 15.568
6      ``inv_``                                          14.796 to 10.576
7      ``scan_en``, ``scan_in``, ``scan_out``            9.804 to 3.660
=====  ================================================  ====================

The cluster needs the partition's views only for flat timing and for a
layout view that shows the hierarchy.

Keep-out
~~~~~~~~

A 30 x 30 um keep-out in the south-west corner, from (0, 0) to (30, 30) um,
is reserved for the cluster's process and voltage monitor. The block places
no cells there and has no wire, signal or supply, on M1 to M7. It lies in
the south band below ``u_bank6``, and the rows beside it start about 1 um
east of its edge. The M8 and M9 mesh passes over it. The hand-off abstract
therefore blocks only M8 and M9 over the keep-out and leaves M1 to M7 open
for the monitor and its wiring.

The block's M7 straps end at the keep-out's top edge, under the M8 mesh.
There the grid generator still drops an M7-M8 cut whose box reaches past
the end of the strap, which breaks rule V7.AUX.1 (7 markers in T23). The
power-grid script therefore removes every M7-M8 and M8-M9 via whose box
leaves a strap of its net, 3 vias in T25. Sign-off's DRC on T25 finds no
marker in any rule it judges, on a sample of 296 of the die's 1,479
windows, and routing and LVS pass as well.

Layers and supply
-----------------

The kit's layers are M1 to M9. The block leaves none of them to the cluster
over its outline, except M1 to M7 over the keep-out.

==============  ================  ===============================  ==============
Level           Signals           Supply                           Supply pins
==============  ================  ===============================  ==============
``vtlb``        M2 to M7 (clock   M1 and M2 rails, M5, M6 and M7   M9 straps
                M4 to M7)         straps, M8 and M9 mesh
``vtlb_bank``   M2 to M6          M1 and M2 rails, M5 and M6       M6 straps
                                  straps
==============  ================  ===============================  ==============

The SRAM macros block M1 to M4 inside each partition. The top puts its M7
straps across the partitions' M6 supply pins and routes its signals over
the partitions on M7 only.

==============  =====  ===========  ==========  ===========
Level           Layer  Width (um)   Pitch (um)  Direction
==============  =====  ===========  ==========  ===========
``vtlb``        M1 M2  0.018        0.54        rails
``vtlb``        M5     0.12         2.16        vertical
``vtlb``        M6     0.288        4.32        horizontal
``vtlb``        M7     0.544        10.752      vertical
``vtlb``        M8     2.0          6.0         horizontal
``vtlb``        M9     2.0          6.0         vertical
``vtlb_bank``   M1 M2  0.018        0.54        rails
``vtlb_bank``   M5     0.12         5.4         vertical
``vtlb_bank``   M6     0.288        5.4         horizontal
==============  =====  ===========  ==========  ===========

Each entry is one VDD and VSS pair, so a pitch is the distance from one
VDD strap to the next. M8 and M9 are at the widest strap the deck allows.

Bumps
~~~~~

The block's static IR drop is measured from assumed bump sites on its M9
mesh. Bumps stand on a 50 um array over the die, VDD and VSS alternating,
each on a 16 um pad that joins every M9 strap of its net beneath it. The
analysis feeds each such strap at points every 2 um under the pad. The
power-grid script ``flow/top/pdn.tcl`` derives the sites from the die and
the straps and writes them to ``build/vtlb/bumps.toml``, and the same list
is in ``signoff/vtlb.toml``. In T25 that is 5 columns and 10 rows, with
540 VDD and 585 VSS feed points. The cluster's bumps must land on these
sites, with pads at least that large, or the drop below no longer holds.

IR drop
~~~~~~~

The static drop allowed is 3% of the supply on each rail, counted from the
bump sites, so the cluster's own drop to the bumps is not part of it. The
levels share it, because their drops add at every partition cell.

==============  ======  ==================================  =================
Level           Budget  Measured from                       Drop
==============  ======  ==================================  =================
``vtlb``        2.0%    The bump sites to every top cell    VDD 0.93%, VSS
                        and partition supply pin            0.95% (T25)
``vtlb_bank``   1.0%    The partition's M6 supply pins to   VDD 0.28%, VSS
                        its cells and macros                0.27% (B9)
==============  ======  ==================================  =================

Clocks
------

=========  =========  ======================================================
Clock      Period     Source
=========  =========  ======================================================
``clk``    1000 ps    Core clock, east edge, rooted at the spine's centre
``pclk``   5000 ps    APB clock, west edge, asynchronous to ``clk``, with a
                      small local tree in the APB unit
Shift      10000 ps   Both ``clk`` and ``pclk``, driven from one tester
                      source and timed as one synchronous pair
=========  =========  ======================================================

Every clock carries 30 ps of setup and 8 ps of hold uncertainty, and the
constraints derate cells and nets by 5% early and late (10% on the SRAM).

The port budgets below count from the mean clock arrival at the block's
registers, not from the clock pin. A neighbour's registers should be
clocked at that same time, so the cluster's tree must reach ``clk`` earlier
by the block's insertion, or the cluster's own budgets must allow for the
difference. The insertion is part of every arc in the hand-off Liberty.

=========  ==========  ==========  ==========  ====================================
Clock      SS          TT          FF          Measured
=========  ==========  ==========  ==========  ====================================
``clk``    409.5 ps    323.7 ps    279.4 ps    Mean register arrival, ``vtlb``
                                               sign-off (T25)
``pclk``   214.1 ps    171.5 ps    149.6 ps    Mean register arrival, ``vtlb``
                                               sign-off (T25)
``clk``    213.2 ps    156.0 ps    124.0 ps    Mean register arrival after the
                                               ``vtlb_bank`` pin, its sign-off
                                               (B9)
=========  ==========  ==========  ==========  ====================================

Across both levels, read flat, the clock arrivals were as follows (own
check ``flat_skew.tcl`` on T25 with B9's partitions, on T25's sign-off
parasitics). The skew limit is 100 ps over all registers, and the port
registers of one interface must stay within 30 ps of their mean. The port
registers were measured at SS only.

============================  =========================  =========================
Clock pins                    SS                         FF
============================  =========================  =========================
Every ``clk`` register        397.3 to 477.0 ps, skew    265.1 to 341.2 ps, skew
                              79.7 ps                    76.1 ps
Every ``pclk`` register       226.7 to 234.1 ps, skew    158.0 to 164.0 ps, skew
                              7.4 ps                     6.0 ps
Partition ``clk`` pins        225.3 to 244.3 ps          157.5 to 171.7 ps
Partition registers, from     186.6 to 225.0 ps          107.4 to 135.2 ps
the partition's pin
``vu_`` port registers        421.3 to 459.8 ps, mean
                              441.3 ps
``hart_`` port registers      430.3 to 477.0 ps, mean
                              456.3 ps
``l2_`` port registers        436.9 to 448.6 ps, mean
                              446.0 ps
``apb_`` port registers       226.7 to 234.1 ps, mean
                              229.0 ps
============================  =========================  =========================

Every skew and every interface is within its limit in T25. The same check
also holds the partition pins and the partitions' own insertion to the
latency budget of the specification, and flags one figure. The latest
register inside ``u_bank0`` reads 225.0 ps from its pin against the
budget's upper edge of 225 ps, a miss smaller than the printed digit.
Sign-off finds 3 of the top's 9,324 clock pins over the 60 ps clock slew
allowed at TT, the worst at 62.8 ps on
``u_rsp_xbar.g_bank[1].buffer[147]``. The three are sinks of one leaf
buffer of a gated slot clock in the response crossbar, which stands 15 to
30 um west of its sinks and drives some of them 65 um away. SS and FF pass.
T23's clock slew miss at the APB port register ``u_apb_regs.pwdata_q[20]``
is gone, because the APB unit's registers now stay together. The
``u_bank0`` insertion and the clock slew are open items of the top.

Port budgets
------------

The functional budgets count from the mean register arrival above, and
the shift mode gives every port a fifth of its 10 ns period. Every
functional input goes straight to a register and every functional output
comes straight from one. The minimum delay is 0 at every
port, so the block fixes its own hold as if the neighbour added no delay.
The constraints drive every input through a ``BUFx4_ASAP7_75t_R`` and load
every output with 4 fF.

==================================  ==========  ==========  ==========
Interface                           Input       Output      Clock
==================================  ==========  ==========  ==========
Vector unit (``vu_``)               400 ps      450 ps      ``clk``
Harts (``hart_``)                   450 ps      450 ps      ``clk``
L2 walk port (``l2_``)              550 ps      550 ps      ``clk``
APB (``apb_``)                      2500 ps     2500 ps     ``pclk``
Scan, functional mode               500 ps      250 ps      ``clk``
Every port, shift mode              2000 ps     2000 ps     shift
==================================  ==========  ==========  ==========

The resets are asynchronous and get only a bound on their assertion:
1000 ps from ``rst_n`` and ``presetn`` to every register they reach, with no
hold check (10000 ps in the shift mode). The APB crossing is bounded in the
same way inside the block and needs nothing from the cluster.

In T25's sign-off, setup and hold are met at SS, TT and FF in both modes.
The worst hold is +2.9 ps at FF, from ``vu_req_asid[6]`` into its port
register, and +14.8 ps at SS. Flat timing across both levels (own check on
T25 with B9's partitions, on T25's sign-off parasitics) also passes in both
modes at SS and FF, with the same worst hold.

Inside the block each partition port is registered on both sides. Its
budget splits the 970 ps left after uncertainty between the spine and the
partition, and the partition keeps the same split in the shift mode.

==============  ==========  ==============
Partition port  Spine side  Partition side
==============  ==========  ==============
Inputs          770 ps      200 ps
Outputs         600 ps      370 ps
==============  ==========  ==============

In T25's flat timing every partition port keeps at least 160.6 ps of setup
and 14.1 ps of hold in either mode, at SS and FF.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. ``rst_n`` also has a synchronizer
on ``pclk``, which holds an APB transfer from the moment ``rst_n`` falls
until the ``clk`` side has left reset. Every flop has a synchronous
reset, so a reset takes effect only with its clock running, and the clock
must run for the whole of the reset. Either reset may be applied alone, at
any time, and they may be released in either order.

===========  ==================  =========================================
Reset        Minimum length      Notes
===========  ==================  =========================================
``rst_n``    128 ``clk`` cycles  Also resets the L2's side of the walk
                                 port, which drops every read it holds
``presetn``  8 ``pclk`` cycles   ``clk`` registers keep their values
===========  ==================  =========================================

``rst_n``'s length covers the synchronizer, the reset registers in the
spine and in each partition, the credit pulses between them, and the L2's
longest read of 100 cycles.

The ports follow the resets as below. Cycles are ``clk`` cycles unless
named.

========================================  ======================================
Port                                      After the reset
========================================  ======================================
``clk`` domain outputs                    0 from the fourth ``clk`` edge after
                                          ``rst_n`` falls until it rises
``vu_req_ready``                          0 until every bank has left reset and
                                          returned its first credit
``l2_req_credit``                         The L2 returns all eight credits, at
                                          most one per cycle, the first no
                                          earlier than 16 cycles after
                                          ``rst_n`` rises
``hart_inv_valid``, ``hart_fault_ack``    Ignored while ``rst_n`` is low, taken
                                          or ignored in the first eight cycles
                                          after it rises, taken from the ninth
``apb_pready``, ``apb_pslverr``           0 while ``presetn`` is low
APB transfer during ``rst_n``             Waits until the ``clk`` side leaves
                                          reset
APB transfer right after ``presetn``      Completes five ``pclk`` cycles later
                                          than with both sides idle
========================================  ======================================

Scan
----

The block has six scan chains from ``scan_in[5:0]`` to ``scan_out[5:0]``.
Each runs through a share of the top's own flops and through several of the
64 partition chains, with a lockup latch (``DLLx1``, transparent while
``clk`` is low) ahead of every partition chain. The top's own flops are
stitched clock branch by clock branch, with a further lockup latch where a
chain changes branch (80 in T25, 144 latches in all). The latches add no
shift cycle. The ASAP7 scan flop has only an inverted output, so a chain
with an odd number of inversions delivers its data inverted. The SRAM
macros are on no chain, and their wrappers hold chip enable low while
``scan_en`` is 1.

=====  =================  ==========  =================
Chain  Flops (shift       Inverting   Partition chains
       cycles)
=====  =================  ==========  =================
0      6,449              yes         11
1      6,483              yes         14
2      6,620              no          13
3      6,321              yes         10
4      6,368              no          5
5      6,575              yes         11
=====  =================  ==========  =================

Lengths and inversion are from the own scan check's trace of T25's final
database, and the partition chains per chain from T25's stitching. The
shift simulation of T25's final netlists passes on all six chains, each
shifted for its full length with no error. Each partition has seven
chains of 463 flops and one of 464, and all eight shift correctly in
simulation (B9, own check).

To shift, the tester drives the 100 MHz shift clock on both ``clk`` and
``pclk``, holds ``rst_n`` and ``presetn`` high, and holds ``scan_en`` at 1
for the whole of the shift. ``scan_en`` reaches every scan flop and
clock-gate test pin through a buffered tree, unregistered. The project's
scan shift simulation changes ``scan_in`` and samples ``scan_out`` at the falling edge
of the shift clock, and a bit appears at ``scan_out`` after exactly its
chain's length in rising edges. Both ports have 2.0 ns each way in the
shift mode. ``scan_en`` is 0 in the functional mode, where the scan ports
keep the small budgets above only so that they stay timed.

Estimates
---------

Some views are weaker than the rest, and the cluster should treat what
depends on them as an estimate.

==========================  ==============================================
Item                        Why it is an estimate
==========================  ==============================================
SRAM timing                 ``fakeram7_64x256`` has one typical Liberty
                            view, used at every corner with a 10% derate
                            instead of 5%. It gives 218 ps from clock to
                            read data.
SRAM power                  From the same typical view, 2.82 mW for each
                            macro (B9, own check, at least 2.5 mW
                            required), so the two macros are 5.6 mW of
                            the partition's 10.5 mW under the testbench's
                            workload (B9 sign-off).
SRAM layout                 The kit has none. The GDS holds each macro as
                            an empty cell of that name, to be replaced by
                            the cluster's SRAM layout.
Parasitics                  The kit has one set of extraction rules, so
                            every corner's SPEF carries the same
                            parasitics and only the cell libraries
                            differ.
==========================  ==============================================

The partition is signed off (B9, SIGNOFF PASS, 28 checks). The top is not.
T25's full sign-off ends at SIGNOFF FAIL with 22 checks passed. Size,
routing, DRC and LVS meet every rule and failed only because their rows in
``signoff/pending`` were still listed, and those rows have been removed.
Crossings failed on the order of two entries in the sign-off
configuration, which was corrected at e6f8016 and passes on the same
database. Two checks stay open. Electrical finds 6 pins over the 0.32 ns
slew limit at SS in either mode (the worst ``_51867_/Y`` at 0.352 ns), and
clocks finds the clock slew at TT described above. A last ECO round takes
up both. The open items are listed in ``signoff/pending``.

Slew at the partition inputs
----------------------------

The partition's Liberty view carries no slew limit on its input pins, so a
top-level tool does not judge the edge that reaches the first cell behind
each pin. That cell has the kit's 0.32 ns limit at SS, and the partition's
own sign-off assumed a ``BUFx4`` driving each input. Keep the slew at each
partition input under 0.32 ns at SS, with some margin for the short wire
inside. T26 delivered up to 0.493 ns to 20 pins (flat sta on its sign-off
parasitics), which the last ECO round of the flow now repairs.

The top's own hand-off view (``vtlb_slow.lib`` and the others) has the same
gap at its input ports. Its sign-off assumed a ``BUFx4`` driving each input
(the SDC's driving cell), so the cluster should deliver an edge no slower
than that cell gives into the port's load.

Hand-off views
--------------

``make handoff``, after ``make signoff``, writes every view to
``build/handoff/`` and a ``MANIFEST`` with each file's size and SHA-256. It
stops on a view that is missing or empty. The Liberty views are written one
corner per session, without a driving cell on the clock ports, so the
clock's insertion is part of every arc.

==========================  ===============================================
File                        Contents
==========================  ===============================================
``vtlb.gds``                The top with the eight partitions merged
``vtlb.lef``                Abstract, every layer blocked over the outline
                            except M1 to M7 over the keep-out
``vtlb_slow.lib``,          Timing views at SS, TT and FF, functional
``vtlb_typical.lib``,       mode
``vtlb_fast.lib``
``vtlb.v``                  Netlist after scan insertion, without fill
                            and taps
``vtlb_slow.spef`` and      Parasitics at each corner
the same for TT and FF
``vtlb.func.sdc``,          Constraints of each mode, with the top's port
``vtlb.shift.sdc``          budgets
``vtlb_bank/``              The partition's GDS, abstract, pin table,
                            netlist, Liberty and SPEF at each corner, and
                            its SDC of each mode with its port budgets
``timing/``                 Flat timing of both levels in each mode at SS
                            and FF, with the worst setup and hold paths
                            (``flat_timing_MODE_CORNER.log``), and every
                            partition copy's port groups with the slack
                            split at the partition edge
                            (``flat_ports_MODE_CORNER.tsv``, setup at SS
                            and hold at FF)
==========================  ===============================================

The SDCs count port budgets from the mean register arrival with a procedure
of the sign-off tool (``/opt/signoff/sdc.tcl``). A tool without it can use
the arrivals in the clock table instead. For flat timing, read both
netlists, link ``vtlb`` and read each level's SPEF, the partition's once
for each of ``u_bank0`` to ``u_bank7``. The flat reports in ``timing/``
are the project's own and carry its verdict, including any miss.

A trial hand-off from T26 and B9 built all 31 files. The release
hand-off comes from the clean ``make signoff`` run named in the README.
