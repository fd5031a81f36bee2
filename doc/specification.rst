Tablan-VTLB specification
=========================

Tablan-VTLB translates the gather and scatter addresses of a cluster's
vector unit for its eight harts. It is built in ASAP7 for a 1.0 GHz core
clock. The top level ``vtlb`` is a north-south spine that holds the
crossbars, the walk sharer, the walk cache, the per-hart fault and
invalidation logic and the APB registers. Eight instances ``u_bank0`` to
``u_bank7`` of one hardened partition ``vtlb_bank`` hold the translations,
each in two ``fakeram7_64x256`` macros. What is seen at the ports and
registers is given in the interface specification, and this document does
not repeat it.

Every size and margin below that depends on cell counts is a first
estimate, made before any synthesis. The first synthesis sets the
partition's cell count and mean cell area, and the outline is fixed from
those at RTL freeze. The partition's RTL is frozen at commit 791e698, whose
run B7 passed the partition's full sign-off. The top's RTL is frozen at
commit c5ed094, after the clock gates' enables were moved onto registers
for the misses of run T11. From freeze on, an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit.
The top's RTL has changed once since, at a0f0e96, because the rtl check of
run T14's sign-off could not pair registers that synthesis had merged or
re-encoded. The partition's RTL has changed once since, at 818c678, with an
explicit enum cast in the MMT's next state, because the four-state reset
simulation could not compile the RTL in Icarus. Figures that name a run are
measured in it, and the others are estimates.

Design
------

Sizes
~~~~~

The shared sizes live in the package ``vtlb_pkg``.

=============================  ==========================================
Item                           Size
=============================  ==========================================
Lanes, banks, harts            8 each
Virtual and physical page      27 bits each (Sv39)
ASID                           9 bits
Instruction tag, element       4 and 8 bits
Bank                           4 ways, 128 sets, two 64 x 256 macros
Request queue per bank         ``QUEUE_DEPTH``, 16 (8 to 24 allowed)
Miss-merge table per bank      4 entries, one walk each
Response credits per bank      ``RSP_CREDITS``, 5
Walk slots                     8, one per L2 read ID
Walk cache                     16 entries in flops
Cell estimate                  24,000 per partition, 50,000 at the top
=============================  ==========================================

The spine was first estimated at 17,000 cells. Its first synthesis gave
about 48,700 logic cells, and the estimate was corrected to 50,000 with a
ceiling of twice that. The size comes from its flops, which the function
and the ten-cycle pipeline fix: eight lanes of request and response
registers at six stages, per-bank port registers and broadcast copies, the
walk cache, eight walk slots and two fault records per hart. With synthesis
on the xp cells the spine maps to 54,038 cells, of which 4,831 are buffers
(run T25).

============================  ======  ==============================================
Unit                           Flops  What they hold
============================  ======  ==============================================
``vtlb_rsp_xbar``              5,202  Buffer, bundle numbers and R4 per bank
``vtlb_walk_sharer``           2,614  Walk slots, walk cache, L2 port
``vtlb_lane_in``               1,362  Request port registers and skid buffer
``vtlb_fault_regs``              824  Presented and pending fault records
``vtlb_req_xbar``                576  Lanes to the banks and their credits
``vtlb_apb_regs``                530  APB slave and the core registers
``vtlb_inv_ctrl``                361  Invalidation state and request epoch
Synchronizers and others          23
Total                         11,492
============================  ======  ==============================================

Bank partition
~~~~~~~~~~~~~~

A request goes to the bank given by the XOR of the nine 3-bit groups of its
VPN, and within the bank to set ``vpn[9:3]``. The hash sends every
power-of-two page stride across all eight banks. Because the tag and the set
give ``vpn[2:0]`` back through the hash, the stored tag ``vpn[26:10]`` is
exact. Set bit 6 picks one of the two macros and bits 5 to 0 address it, so
one lookup reads one 256-bit word that holds all four ways.

===================================  ====
Entry field                          Bits
===================================  ====
Tag, ``vpn[26:10]``                  17
ASID                                 9
Page size (4 KiB, 2 MiB, 1 GiB)      2
PPN                                  27
R W X U G A D                        7
Spare                                1
Even parity over the entry           1
===================================  ====

The 512 valid bits are flops, so an invalidation scan only reads the macros.
A superpage is stored as a 4 KiB entry for the page that was asked for, with
its size kept. The macro has no write mask, so a fill reads the word and
writes it back with the new entry, leaving the other three entries exactly
as read, parity included. The fill's read goes through the lookup's way
compare with the fill's own tag and ASID, and the fill writes the way that
already holds its page if there is one. In the next cycle any other way that
holds the page is made invalid. A parity error is taken as a miss and clears
the entry.

The bank contains the request queue (``vtlb_bank_queue``), the lookup
pipeline with the macros, the 4-way compare, the hit mux and the parity and
permission checks (``vtlb_bank_lookup``), the 3-bit pseudo-LRU tree of each
set (``vtlb_bank_plru``), the miss-merge table (``vtlb_bank_mmt``), the
response buffer (``vtlb_bank_rspbuf``) and the fill and invalidation
sequencer (``vtlb_bank_seq``). Requests stay in the queue until they are
answered, so a hit can pass an older miss.

Spine
~~~~~

=====================  ==========================================  ============
Unit                   Job                                         Place
=====================  ==========================================  ============
``vtlb_lane_in``       Request port register, skid buffer, hash    North band
``vtlb_req_xbar``      Lanes to banks, round robin, credits        Spine centre
``vtlb_rsp_xbar``      Banks to lanes, credited buffer per bank    Spine centre
``vtlb_fault_regs``    Presented and pending fault records         North band
``vtlb_inv_ctrl``      Invalidation, request epoch, done           North band
``vtlb_walk_sharer``   Walk slots, fairness, Sv39 walk, L2 port    South band
``vtlb_walk_cache``    16 upper-level entries, none held twice     South band
``vtlb_apb_regs``      APB slave, handshake to the core registers  Spine, west
=====================  ==========================================  ============

Each bank reports on ``walk_wait`` every hart that has a miss waiting, so
the sharer sees every waiting hart and not only the head of each bank. The
sharer then grants a bank and a hart. The fairness rule of the interface
specification (section Walk fairness) is evaluated in every cycle, not only
when a hart starts to wait.

Each request carries a one-bit epoch from ``vtlb_inv_ctrl``. An invalidation
flips the epoch once its scans and stale walks have finished, and
``hart_inv_done`` waits until every request of the old epoch has been
answered. A ROOT write waits in the same way for every outstanding request,
with ``vu_req_ready`` held low meanwhile (interface specification, section
APB registers).

Hit pipeline
------------

A hit with no contention takes 10 cycles from the north pins to the
farthest bank and back, one under the bound of 11. The farthest pair is
banks 6 and 7, beside the keep-out. Every bank goes through the same
registers, and the farthest pair's wires fit in their cycles, so every bank
has the same latency.

======  ========  ==============================================  ============
Edge    Register  Work before the edge                            Place
======  ========  ==============================================  ============
N       R0        400 ps input delay from the vector unit         North band
N+1     R1        Bank hash, about 230 um of spine                Spine centre
N+2     R2        Round-robin grant and mux, up to 170 um         Beside pins
N+3     B0        Short wire into the partition                   Bank
N+4     B1        Macro read launched, queue entry written        Bank
N+5     B2        Macro read, 4-way compare, valid bits           Bank
N+6     B3        Hit mux, parity and permission check            Bank
N+7     R3        Up to 170 um of spine                           Spine centre
N+8     R4        Lane grant and bank accept                      Spine centre
N+9     R5        Lane select, about 230 um of spine              North band
N+10    None      450 ps output delay                             Vector unit
======  ========  ==============================================  ============

The request in B0 goes straight to the macro whenever no older request waits
to issue, and is written into the queue in the same cycle. At one request
per cycle the queue is never empty, so a bypass taken only from an empty
queue would add a cycle. The macro's Liberty gives 218 ps from clock to read
data. It has one typical view, so the macro is derated by 10% and the
stage B1 to B2 is an estimate until flat timing confirms it.

Peak throughput is eight translations per cycle, when the lanes hit distinct
banks. Each bank does one lookup per cycle and each lane returns its own
responses. A fill or a scan puts its bank a few cycles behind the others,
and their responses then meet on the lanes. Each bank therefore offers its
two oldest waiting responses, and sends one of them per cycle.

Each lane grants one bank, an older offer before a younger one, and among
the older offers the one from the oldest bundle first. The crossbar numbers
every bundle it sends (six bits, wrapping) and keeps each bank's numbers in
a 32-entry list in the order sent (a bank has at most 29 requests
unanswered), and a response takes the next number
from its bank's list as it enters R3. Hits leave a bank in order, so they
carry their own bundle's number. A response answered after a walk takes a
later request's number, and the hits in between take their predecessors'
until then, which changes only the grant order. With this order a bank
that fell behind takes the lanes it meets from the banks in step, which
then queue as deeply as it does, and all are in step again. A bank that
received nothing in some bundle because a lane was empty is a bundle ahead,
so it loses the lanes it meets and falls back into step. Once in step, the
banks keep their queues until the stream pauses, which costs latency but
not throughput. To bound the wait of an offer that is never the oldest,
each bank counts the cycles in a row that its older offer lost its lane.
An offer that has lost three goes before every other, in round robin with
any other such offer, so it gets its lane within three cycles and one
round of the banks that want that lane. A bank a bundle ahead loses once
and is in step again, so in a stream this rule seldom overrides the age
order.

The order of every pair of banks is registered a cycle ahead. Each pair's
next offers can fall in four ways, depending on whether either bank sends
its older offer in the current cycle, and the four orders are compared and
chosen by the banks' own grants, so the lanes grant from flops. A bank with
two grants accepts its older offer's, and moves that response into its own
R4 with the lane it is for. In the next cycle each lane selects its
response from the banks' R4s into R5, so one bus per bank crosses the
spine. Which two responses each bank offers, and the lanes they want, are
registered a cycle ahead as well, and the next offers come from each bank's
three oldest responses. Lanes on one page are not merged, so a gather within one
page runs at one translation per cycle. A fill takes two macro cycles and an
invalidation scan takes 64, both macros in parallel, and both take lookup
slots.

Credit loops
~~~~~~~~~~~~

A request credit is spent at the grant into R2 and returns when the entry is
freed at B3, through the bank's ``req_credit`` register and the spine's
credit register. A grant at edge *t* can therefore use that entry again at
about *t* + 7, so about seven entries sustain one hit per cycle and the rest
of ``QUEUE_DEPTH`` holds requests waiting under misses. The smallest allowed
depth of eight still sustains peak hits. Each further entry costs about 60
flops and its select logic.

The response loop runs from B3 to R3, through the spine's credit register
and back into the bank's ``rsp_credit`` register, which takes four cycles.
Four credits would keep one response per cycle flowing only if every
response left R3 in the cycle it arrived, so each bank has five, held by R3
and a four-entry buffer in the spine.

Floorplan
---------

The outline is a tall rectangle. Four rows of bank pairs stand either side
of the spine, with row 0 (banks 0 and 1) at the north and row 3 (banks 6 and
7) at the south. Even banks are on the west side, placed MY, and odd banks
on the east, placed R0. All eight use one abstract with every pin on the
spine-facing edge, so a mirrored pair sees its pins at the same heights.

Partition outline
~~~~~~~~~~~~~~~~~

The two macros (33.25 x 46.80 um each) are stacked against the far edge
with their pins, all on the macro's west edge on M4, facing the spine.
Their stack is 93.60 um high. We round that up to 372 rows of 0.27 um,
which gives a height of 100.44 um and leaves 6.84 um for the macro halos.

The width follows from 54% utilization, counted as standard cells (no fill
or decap) plus macros over the core, with the core taken as the whole
outline.

=====================================  ===============================
Item                                   First estimate
=====================================  ===============================
Macros, 2 x 33.25 x 46.80 um           3,112 um2
Scan flops, about 2,800 x 0.3645 um2   1,021 um2 (``SDFHx1``)
Other cells, about 21,200              2,375 um2 (0.112 um2 mean)
Cells and macros                       6,508 um2
Core at 54%                            12,053 um2
Width at 100.44 um                     120.0 um
=====================================  ===============================

The mean area of the other cells is what makes 120.0 um come out, and lies
between an ``INVx1`` (0.044 um2) and an ``AO22x1`` (0.131 um2). The first
synthesis replaces it with a measured mean, and the width moves in steps of
0.192 um if it differs.

The first synthesis at ``QUEUE_DEPTH`` 24 (run B2) gave 2,994 um2 of cells
with scan flops. With the 3,112 um2 of macros at 54% of a 99.36 um tall
core and the 1.08 um margins, the partition was 115.968 x 100.44 um (run B3),
and the routed partition stood at 58.2% (run B6). For the freeze the width
comes from B6's routed area instead: 3,468 um2 of cells and the macros at
54% need a 122.64 um wide core, so the partition is 124.992 x 100.44 um.
Run B7 in that outline needed less repair and ended at 52.2%, and B8 at 52.6%.

The outline was set for the last time at RTL freeze, from B8's routed
partition. Its 3,300.8 um2 of cells and 3,112.2 um2 of macros need
11,876 um2 of core at 54%. Over the 99.36 um tall core that is 119.52 um,
and with the 1.08 um margins the partition is 121.728 x 100.44 um, 634 steps
of the 0.192 um pin grid. The top's floorplan takes its positions from the
abstract, so by the rules below the die is 284.202 x 505.944 um. Both
outlines are limits from then on (``die_area_um2``: 12,226.4 um2 for the
partition and 143,790.3 um2 for the top).

Run B9 in this outline ends at 54.03% by the own check, 3.2 um2 of cells
over the target (``runs/t25_b9.rst``). The outline already meets the
partition's area limit exactly, so no wider outline is open, and the
utilization stays listed in ``signoff/pending``.

Rows, channels and the track grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition pins are on M4 and M6 only. The platform's M4 tracks have a pitch
of 0.048 um and its M6 tracks 0.064 um, so every partition origin and the
row pitch are multiples of 0.192 um, which is the least common multiple of
the two. The shared abstract's pins then land on the top's tracks in all
eight places (design review, DR-9). With 100.44 um partitions and a channel
of 8.00 um the origins were 32.000, 140.440, 248.880 and 357.320 um, and
only one row landed on the M4 tracks and one on M6.

The row pitch is the smallest multiple of 0.192 um that leaves at least 8 um
between rows, 565 x 0.192 = 108.48 um. The channel is then 8.04 um, under
the 12 um allowed. The channels carry the APB wires in from the west edge
and ``clk``, ``rst_n`` and scan in from the east edge. At 8 um a channel has
about 290 tracks on M4 and M6, several times the 83 APB wires. Note that the
origins are on the 0.192 um grid but not on the 0.27 um row grid, so the
top's rows in the channels are cut to whole rows.

Spine width
~~~~~~~~~~~

The spine's cells need little room. Its width is set by the crossbar's
wiring at its busiest cut, which is beside row 1, just north of the
crossbars. Every wire that crosses it runs north-south on M3, M5 or M7.

=====================================================  ===========
Wires crossing the spine beside row 1                  Count
=====================================================  ===========
Request lanes to the crossbar, 8 x 56                  448
Response lanes to the north band, 8 x 48               384
``req_`` and ``rsp_`` ports of banks 0 to 3, 4 x 110   440
``walk_`` and ``fill_`` ports of banks 0 to 3, 4 x 98  392
Invalidation, reset, scan enable and chains            about 25
Total                                                  about 1,690
=====================================================  ===========

A request lane carries its fields, valid and bank number. A response lane
carries its fields, valid, cause and the bits that the counters and the
invalidation epoch need. M3, M5 and M7 give 27.8, 20.8 and 15.6 tracks per
um. We keep the busiest cut to about two thirds of those tracks, so that
the rest serves the spine's own registers and buffers, the clock trunk and
the power straps. That needs about 40 um. The east partitions must start
on the 0.054 um placement site as well as on the 0.192 um grid, and the two
meet every 1.728 um, so the east origin is the first multiple of 1.728 um
at least 40 um east of the west partitions. With the 121.728 um partition
that is 162.432 um, which gives a spine of 40.704 um (212 x 0.192). There
1,690 wires use 65% of about 2,610 tracks. The top may also route M7 over
the partitions to relieve the spine's centre.

Bands and die
~~~~~~~~~~~~~

The north band holds the request and response port registers, the skid
buffer and the fault and invalidation logic, about 2,000 flops, under about
1,220 north pins. Its height is set by wiring, not by area. The port
registers of every lane and hart feed the spine's north end, so the band's
horizontal tracks carry most of the north pins' wires sideways into the
spine, beside the request pins of banks 0 and 1. At 24 um the band had
about 1,080 horizontal tracks on M2, M4 and M6 after the router's
reserve, and global routing overflowed most there and over the row 0
partitions beside it (run T14: 7,561 overflow, nearly all of it north of
row 1). At 48 um a placement-level global route of the same netlist ends
with no overflow, and so does the route stage's after the clock tree
(run T16). The south band holds
the walk sharer, the walk cache and the L2 port, and must clear the 30 um
keep-out. 32.064 um (167 x 0.192) leaves about 2 um between the keep-out and
the bottom row.

=====================================  =================================
Item                                   First estimate
=====================================  =================================
Partition outline                      120.0 x 100.44 um
Spine                                  40.32 um
Channel between rows                   8.04 um
Row pitch                              108.48 um
North band                             48.0 um
South band                             32.064 um
Die                                    280.32 x 505.944 um
Keep-out                               30 x 30 um at the south-west
=====================================  =================================

The die height is 32.064 + 3 x 108.48 + 100.44 + 48.0 um. The keep-out
lies inside the south band below ``u_bank6``. It is a placement blockage
and a routing blockage on M1 to M7, and the M8 and M9 mesh passes over it.

==========  ====  ===========  ===================
Instance    Side  Orientation  Origin (um)
==========  ====  ===========  ===================
u_bank0     West  MY           (0, 357.504)
u_bank1     East  R0           (162.432, 357.504)
u_bank2     West  MY           (0, 249.024)
u_bank3     East  R0           (162.432, 249.024)
u_bank4     West  MY           (0, 140.544)
u_bank5     East  R0           (162.432, 140.544)
u_bank6     West  MY           (0, 32.064)
u_bank7     East  R0           (162.432, 32.064)
==========  ====  ===========  ===================

The crossbars sit at the spine centre between rows 1 and 2, where
congestion peaks. The vector unit and hart pins are on the north edge, the
L2 port on the south edge, APB with ``pclk`` and ``presetn`` on the west
edge in the channel between rows 2 and 3, beside the APB unit, and ``clk``,
``rst_n`` and the scan pins on the east edge in the channel between rows 1
and 2.

Partition pins
~~~~~~~~~~~~~~

The partition has 239 signal pins, all on its spine-facing edge on M4 and
M6. From north to south they are grouped as ``req_``, ``rsp_``, ``clk`` and
``rst_n``, ``walk_``, ``fill_``, ``inv_`` and the scan pins, with one free
slot pair between groups. ``clk`` comes near the middle of the edge, where
the top's trunk taps each row. The order is set in the partition's
floorplan script (``flow/bank/floorplan.tcl``) and kept in the committed
table ``flow/bank/vtlb_bank.pins``, which gives each pin's layer, edge and
offset. ``flow/bank/pin_table.tcl`` checks every abstract, early and final,
against that table line for line and fails on any difference. The check is
part of ``make bank-views`` and ``make bank-early-views``, and ``make
bank-pin-order`` runs it on the final abstract alone. Only ``make
bank-pin-table`` writes the table, from the routed partition's abstract.

Clocking
--------

``clk`` enters on the east edge in the channel between rows 1 and 2 and is
rooted at the spine centre. The trunk runs north and south along the spine
with one tap per row pair, and each partition's ``clk`` pin is near the
middle of its spine edge. The farthest sinks are the port registers in the
north band, about 240 um north of the root. The eight partitions have the same
insertion delay, and the top's registers are balanced to the partition pins
plus that delay. Macro clock pins hang on the register tree, not on a tree
of their own.

At the top the tree builder does not balance this by itself. It puts the
clock gates on its macro tree and leaves the gated branches up to 250 ps
apart (run T8). The flow therefore builds the tree with the partition pins
taken off, and then balances it in three steps. Each gate's clock pin moves
up the tree, or gets pad buffers, until its registers meet the ungated mean.
Every branch is then padded from the root down by the smallest lateness
below it. The port registers are then brought to the mean of every
register, and each partition pin gets a buffer of its own, hung where its
arrival plus the partition's mean insertion meets the top's registers. Both
steps weigh the slow and the fast corner together, so that a branch ends as
late at one as it is early at the other. The mean insertion is measured
over the partition's clock pins in the session that writes each view
(B9: 185.2 ps at SS, 111.7 ps at FF). A gate's clock then runs about 130 ps
ahead of its registers, which the enable paths must absorb.

Every gate's enable therefore comes from registers through a few gates.
Where the exact load condition is deeper, the gate opens on a cheaper
condition and the exact one moves to the D side: the skid buffers open on
any lane in R0 and the walk cache's entries on any insert, and each holds
its value unless it loads. The response crossbar's entry gates open on R3's
valid and the lowest free entry. A response that goes straight to its lane
is then written into that entry as well, which is harmless because the
entry stays invalid and is written again before it is read. R3's own gate
closes only while R3 holds a response and the buffer is full. The fault unit
registers the winning lane's id and element in R4, so the comparison that
opens the pending gate starts at registers instead of the R5 lane select.

``pclk`` has a small local tree in the APB unit. In shift mode both clocks
come from one 100 MHz tester source.

Latency and skew budget
~~~~~~~~~~~~~~~~~~~~~~~

The budget holds at the slow corner, on late arrivals with the 5% derate,
counted from the ``clk`` pin. It was first set as an estimate (registers at
360 +/- 30 ps, partition pins at 180 +/- 10 ps), which no routed top met:
T23's registers came at 379.5 to 471.6 ps and its partition pins at 187.3
to 212.8 ps. It was set again from the routed tree of run T25 on B9, as
follows.

The top's registers hang from an H-tree rooted at the spine centre. The
wire from the ``clk`` pin to the root takes about 55 ps, eight levels of
``BUFx16f`` with their wires 22 to 32 ps each, and the split and pad
buffers that bring each gated branch and the port registers to the ungated
mean take the rest. The top's registers come at 440 ps in the mean (T25:
397.3 to 477.0 ps, mean 439.1 ps). A partition adds its own insertion from
its pin, 185.2 ps in the mean at SS (B9, written beside its view) and 187 to
225 ps from the pin to its earliest and latest register in flat timing.
Each partition pin is therefore hung at the top registers' mean less the
partition's mean insertion, at SS and FF together, which puts the pins at
225.3 to 244.3 ps in T25 and both levels' registers at the same mean within
2.5 ps at SS (14.5 ps at FF, where the partition's own tree scales by 0.60
and the top's by 0.68).

=========================================  ==========  ==========
Segment (SS, late)                         Target      Spread
=========================================  ==========  ==========
Partition ``clk`` pin                      235 ps      +/- 12 ps
Partition pin to its registers and macros  205 ps      +/- 20 ps
Registers of either level                  440 ps      +/- 45 ps
Port registers of one interface            its mean    +/- 30 ps
=========================================  ==========  ==========

With every register of both levels within 440 +/- 45 ps the skew across
the levels stays inside the 100 ps limit. T25 measured 79.7 ps at SS and
76.1 ps at FF in flat timing on its sign-off's parasitics (T26, whose last
ECO round moved two leaf buffers of one slot clock, the same). On those
parasitics the insertion inside u_bank0 reaches 225.0 ps, at the upper edge
of its segment, and every other segment is met. The u_bank0 segment is
still open in ``signoff/pending`` (``runs/t25_b9.rst``,
``runs/t26_eco_fix.rst``).

Port budgets count from the mean clock arrival at the port registers, so the
insertion does not charge any port budget. It still matters for on-chip
variation. At 5% early and late, the 300 ps that two far sinks do not share
costs a path between them about 30 ps. With the root at the north edge the
bottom partitions' pins would be about 400 um down the trunk, and every
register would carry that much more uncommon insertion, which is why the
root is at the centre (design review, DR-8).

Top port budgets
~~~~~~~~~~~~~~~~

The port budgets hold in ``func`` only, with 30 ps setup and 8 ps hold
uncertainty on every clock.

======================================  =========  =========
Interface                               Input      Output
======================================  =========  =========
Vector unit link (``vu_``)              400 ps     450 ps
Hart fault and invalidate (``hart_``)   450 ps     450 ps
L2 walk port (``l2_``)                  550 ps     550 ps
APB (``apb_``, on ``pclk``)             2.5 ns     2.5 ns
======================================  =========  =========

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Both sides of every functional partition port are registered, so each
boundary path is one register, a wire and one register. Only ``clk``,
``scan_en``, ``scan_in`` and ``scan_out`` are unregistered. The first
budgets split the 1000 ps cycle as below, counted from the mean clock
arrival at the partition's registers.

==================================  ==========  ==============
Ports                               Spine side  Partition side
==================================  ==========  ==============
Inputs                              600 ps      370 ps
Outputs                             600 ps      370 ps
==================================  ==========  ==============

The inputs are ``req_``, ``rsp_credit``, ``walk_grant``,
``walk_grant_hart``, ``fill_``, ``inv_valid``, ``inv_asid``, ``inv_all`` and
``rst_n``. The outputs are ``req_credit``, ``rsp_``, ``walk_wait``,
``walk_req_`` and ``inv_done``. The scan ports are timed in shift mode only,
at the 10 ns shift period.

The partition side gets the cycle less the spine side and the 30 ps setup
uncertainty. Its path is the same in all eight contexts: an input buffer,
a few tens of micrometres to a register placed beside the pins, and setup,
or the reverse for an output. That is about 150 ps at the slow corner, so
370 ps leaves it more than twice what it needs. The spine side changes with
the context. ``R2`` sits beside the pins, but ``R3`` is at the spine centre
up to 170 um away, and the spine side also carries the spread between the
two levels' clocks (up to 60 ps). The spine's registers for ``walk_``,
``fill_`` and ``inv_`` sit beside each partition's pins as well, and their
run to the south or north band is a path inside the spine, timed by the
top's own constraints. The hold budget is 0 ps on both sides, so each level
fixes its own hold without counting on the other's wire.

These budgets were written before placement. They are set again once, from
flat timing of the routed top (run T14) in all eight contexts. Each worst
port path is split where it crosses the partition's edge, and the wire
across the edge counts to the spine. The partition side of an input path
includes the setup time and the uncertainty.

=====================  ================  ================  ===================
Ports                  Spine, worst      Partition, worst  Worst context
=====================  ================  ================  ===================
``fill_`` inputs       877 ps            161 ps            ``u_bank0``, ``u_bank1``
Other inputs           683 ps            158 ps            ``u_bank5`` (``req_lane``)
Outputs                467 ps            298 ps            ``u_bank1`` (``walk_req_``)
=====================  ================  ================  ===================

The partition side of an input never takes more than 161 ps of its 400 ps,
while the spine side of the ``fill_`` broadcast runs past its 600 ps. The
inputs therefore move 170 ps to the spine. The outputs fit their first split
with at least 70 ps to spare on each side and keep it.

======================  ==========  ==============
Ports                   Spine side  Partition side
======================  ==========  ==============
Inputs                  770 ps      200 ps
Outputs                 600 ps      370 ps
``scan_in`` (shift)     770 ps      9200 ps
``scan_out`` (shift)    600 ps      9370 ps
======================  ==========  ==============

In shift mode the partition's SDC keeps these functional budgets on every
port, the scan ports included, because the slower clock only relaxes setup
and hold along the chains does not depend on the period. The partition side
of a scan port is therefore the rest of the 10 ns period.

The ``fill_`` nets are one broadcast from the walk sharer to four
partitions, and in T14 they reached the pins with up to 1.16 ns of slew,
unrepaired after the tree. With their slew repaired they must fit 770 ps.
The hold budget stays at 0 ps on both sides. At FF the worst hold crossing is
``rsp_`` out of ``u_bank0`` into the spine's first register beside the pins
(-26 ps), which the top's own hold repair must fix. The partition takes the
new input budget at its next run, since a change of its constraints
rebuilds it. By T14's flat figures, B7 already met it with 69 ps to spare.
B8 was the first partition built at this budget, and B9, from B8's
netlist, passes its sign-off with it (``runs/t20_b8_t21.rst``,
``runs/t25_b9.rst``). Flat timing of T25 on its sign-off parasitics passes
in both modes at SS and FF, with the worst hold +2.9 ps at FF.

Resets
------

Every flop has a synchronous reset taken from a reset synchronizer
(``vtlb_reset_sync``), because ASAP7 scan flops have no asynchronous reset.
The synchronizer asserts at once and releases on the second clock edge. A
second synchronizer takes ``rst_n`` onto ``pclk``. While it is asserted the
APB side completes no transfer and keeps its request up, so the ``clk`` side
carries the transfer out again after the reset. It asserts as soon as
``rst_n`` falls, at least one ``clk`` cycle before the reset clears the
``clk`` side's acknowledge and read data, and only ``apb_pready`` takes the
decision from it, since it can fall at any point of a ``pclk`` cycle. The
spine registers the synchronized ``rst_n`` once more for each unit and for
each partition, and the partition registers it again. Each of these leaf
registers is placed beside the flops that it resets, so the reset has a full
cycle to fan out. The hart invalidation port registers have a leaf of their
own, because the invalidation unit's flops reach from the hart pins on the
north edge to the walk sharer in the south band. Clock-gate enables are forced on during reset
so that the synchronous resets take effect, and the clock must run
throughout a reset.

======================  ====================================================
Reset alone             What it does
======================  ====================================================
``rst_n``               Clears the ``clk`` domain and the L2's side of the
                        walk port as the interface specification says
                        (section Resets). The APB side keeps its state. An
                        APB transfer that is in progress waits with
                        ``apb_pready`` low and completes after the reset, so
                        a write lands in the registers after they are reset
                        and a read returns their value after reset.
``presetn``             Clears the APB side. A transfer in progress is
                        dropped, and its write may or may not take effect.
                        Translation goes on, and the ``clk`` registers keep
                        their values. A transfer started after the reset
                        waits until the ``clk`` side has finished with the
                        dropped one.
======================  ====================================================

No port takes a transfer while the logic behind it is in reset.
``vu_req_ready`` is 0 from the first ``clk`` edge with ``rst_n`` low and
rises only when every bank has left reset and returned its first credit.
The hart and L2 inputs are ignored while the ``clk`` domain is in reset, and
every partition ignores its inputs while its own registered reset is
asserted. The spine leaves reset two cycles before the banks, so a bank's
first credit always finds the spine's counter running.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last long enough to clear every pipeline, handshake and
outstanding transfer behind it.

==================================================  ==============
``rst_n`` covers                                    ``clk`` cycles
==================================================  ==============
Reset synchronizer                                  2
Reset registers in the spine and in each partition  2
Credit pulses in flight between spine and banks     2
Longest L2 read                                     100
Sum                                                 106
Minimum length                                      128
==================================================  ==============

The L2 read is the term that binds. A read issued in the last cycle before
the walk sharer enters reset can be answered up to 100 cycles later, and the
response must arrive while the walk port still ignores its inputs. The L2's
own reset drops such reads as well, and the length covers an L2 that cannot
drop a read already in its pipeline. The L2's first credit comes no earlier
than 16 cycles after ``rst_n`` rises, well after the credit counter has left
reset. The APB side needs far less: its acknowledge synchronizer shows the
cleared acknowledge within three ``pclk`` cycles (15 ``clk`` cycles) of
``rst_n`` falling, before its ``pclk`` copy of ``rst_n`` can release.

=====================================================  ===============
``presetn`` covers                                     ``pclk`` cycles
=====================================================  ===============
Reset synchronizer                                     2
APB state and the request of the handshake             1
Return synchronizer of the ``clk`` side's acknowledge  2
Sum                                                    5
Minimum length                                         8
=====================================================  ===============

The ``clk`` side sees the request fall within three ``clk`` cycles, which is
less than one ``pclk`` cycle. The return synchronizer is cleared with the APB
side, so when the reset ends it shows 0 whatever the ``clk`` side holds. The
APB side therefore takes no transfer straight away: it waits four ``pclk``
cycles, long enough for the synchronizer to show the ``clk`` side's true
acknowledge, and then for that acknowledge to be low. A new transfer thus
never takes a stale acknowledge as its own. This start-up is the five-cycle
delay of a transfer set up right after ``presetn`` that the interface
specification states in its table of ports after a reset.

Power
-----

Partitions use M1 to M6 and bring their supply pins out as M6 straps. The
top uses M1 to M7 for signals, puts M7 straps onto the partitions' M6 pins,
and carries an M8 and M9 mesh that is fed at the bump sites. The bump sites
are the sources in the IR analysis. The keep-out has no M1 to M7.

The static drop of 3% per rail is shared out between the levels, since
their drops add at every partition cell.

=============  ======  ==============================================
Level          Budget  Measured from
=============  ======  ==============================================
Top            2.0%    The bump sites to every top cell and partition
                       supply pin
Partition      1.0%    The partition's own M6 supply pins to its cells
                       and macros
=============  ======  ==============================================

The top gets the larger share because every partition's current passes
through its M9, M8 and M7 from the bumps, while inside a partition no cell
is more than half a strap pitch from an M6 strap.

Bumps stand on a 50 um array with VDD and VSS alternating. Each lands on a
16 um pad that joins every M9 strap of its net beneath it, so the IR
analysis feeds those straps at points every 2 um under the pad. M9 is thin
(0.4 ohm a square), and the mesh is the top's main drop. We therefore make
the M8 and M9 straps 2 um wide, the widest the deck allows, on a 6 um pitch.
Run T14's mesh of 1.6 um straps on a 21.6 um pitch, fed at one point a
bump, dropped 4.6%. With the present mesh T20's sign-off read 0.98% on VDD
and 0.93% on VSS (``runs/t20_b8_t21.rst``).

Each macro must count at least 2.5 mW. The kit's Liberty already gives
about 2.8 mW for a macro clocked every cycle, so no power is added, and a
project script checks each macro's figure in the power report (2.82 mW in
T25's own checks, ``runs/t25_b9.rst``). The logic's power comes from the
testbench's workload run, and B9's sign-off reads 10.5 mW for the
partition (README, table of targets).

Scan
----

Scan flops are swapped in and stitched by location after placement.
ASAP7's ``SDFHx1`` has only an inverted output, so the chains invert.

=============================  ===========================================
Level                          Chains
=============================  ===========================================
Partition                      8 chains of 463 or 464 flops (run B9)
Top                            6 chains of 6,321 to 6,620 flops (run T25)
=============================  ===========================================

Each of the top's six chains runs through seven to thirteen of the 64
partition chains and through a share of the top's own flops. The chains
follow a serpentine over the die, each partition chain weighing its 464
flops, and a chain is cut where its share of the 38,759 flops (29,696 in
the partitions, 9,063 in the spine) is reached. The chains then differ by
at most about one partition chain. Every chain that shifts is one of the
six. Bringing the 64 partition chains out separately would give chains that
differ by about three times (design review, DR-10).

``scan_en`` is a buffered tree from the top pin to every scan-enable and
clock-gate test pin, and it is not registered anywhere. A registered
``scan_en`` would shift its own chain's data and toggle every bank's enables
(design review, DR-6). At the top, a lockup latch (``DLLx1``, transparent
while ``clk`` is low) sits ahead of every partition scan input, because the
partition's flops are clocked later than the top's by the partition's
insertion. The ``pclk`` flops close the first chain, so no chain passes from
``pclk`` flops to ``clk`` flops. Inside the partition the flops are taken
clock branch by clock branch (the net on their clock pin before the tree),
each branch in 10 um stripes, and the sequence is cut into the eight chains.
Where a chain leaves a branch, a ``DLLx1`` clocked by the branch it leaves
holds the bit for half a cycle (36 latches in run B7). The top's ``clk``
flops are taken clock branch by clock branch in the same way, with a lockup
latch where a chain changes branch (80 latches in run T25). The macro
wrapper holds chip enable low while ``scan_en`` is high.

In shift mode the functional ``pclk`` to ``clk`` paths are timed as
same-clock paths, and ``clk`` has far more insertion than the local ``pclk``
tree. The shift constraints therefore remove only the hold check on the
``clk``-side D pins of that crossing, which no flop selects while
``scan_en`` is 1. The scan paths into the SI pins stay timed.

Threshold voltages
------------------

Synthesis maps to LVT and RVT, and the flops and clock buffers are LVT.
SLVT is used only by timing repair on paths that miss, and at most 32% of
the cells at each level may be SLVT. We aim at under 20% so that flat
closure and any ECO have room, and cells with spare slack go back to a
slower flavour before sign-off to save leakage. A project script counts the
mix on each level's final netlist.

Verification
------------

The reference model ``model/vtlb_ref_model.sv`` is written from the
interface specification before the RTL. The self-checking top-level
testbench is written from the same document by someone other than the
RTL's author, and compares every response, fault record, ``hart_inv_done``
and L2 read against the model.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models are checked before the bank RTL, and ``make model`` runs
them outside CI. Each is kept at the smallest size at which requests
collide, and one that runs past five minutes is cut down.

=================================  =========================================
Model                              Checks
=================================  =========================================
Walk and invalidation messages     2 harts, 2 banks, 4 slots. The fairness
                                   rule in every cycle, one walk per page,
                                   stale walks that fill nothing, done only
                                   after stale walks and old-epoch requests,
                                   and no deadlock. An unexpected message is
                                   an error.
Bank pipeline, cycle by cycle      One set, fill read-modify-write,
                                   invalidation scan and miss merge with all
                                   their tables and only the stalls and
                                   bypasses given here. Neighbours written
                                   back as read, no merge into a stale
                                   entry, every request answered once.
=================================  =========================================

Their findings, the choices their writer had to make and what each model
leaves out are recorded here when the models have run. Each counterexample
becomes a testbench case.

Testbench runs
~~~~~~~~~~~~~~

The testbench has at most twelve runs, under 40 seconds together.

==============================  ============================================
Run                             Covers
==============================  ============================================
Workload                        Sustained hits to distinct banks, printing
                                ``FIGURE peak_translations_per_cycle`` and
                                ``FIGURE hit_latency_cycles``, also with a
                                miss outstanding. Gives the activity for
                                power. A stream with a random lane-to-bank
                                rotation in every bundle must keep at least
                                7.8 per cycle after an invalidation and
                                after one miss
                                (``FIGURE rotating_translations_per_cycle_*``).
                                The same stream with each lane left empty
                                at 1% and again at 12% must answer what
                                it offers, less 0.05 per cycle, over 4,000
                                cycles before any event and from 600
                                cycles after each
                                (``FIGURE rotating_sparse_*`` and
                                ``FIGURE rotating_masked_*``)
Random traffic                  Mixed hits, misses, faults and invalidations
                                under several seeds against the model
Ordering                        Back-to-back instructions on one element,
                                responses paired by hart, ID and element
Response crossbar               Pairs of hits to an idle bank while other
                                banks answer one busy lane, either seven
                                banks draining a burst of misses or one
                                bank behind after a walk and answering in
                                every cycle. The hit on the busy lane must
                                be answered within 10 cycles plus two
                                rounds of the banks that want that lane
                                (26 with eight, 14 with two), and the hit
                                sent a cycle later on an otherwise quiet
                                lane within 11
Walks                           Every row of the PTE table, superpages,
                                permissions, L2 errors, the walk cache, and
                                two walks of one global page under two ASIDs
                                with the leaf rewritten between their reads,
                                after which every answer is the old or the
                                new PPN
Walk fairness                   One hart on all slots and then another hart
                                missing, the stop rule in every cycle
Faults                          Presented and pending records, acknowledges
                                in the cycle of a new fault, age order
Invalidation                    Stale walks, waiting misses, two harts,
                                ``hart_inv_done`` after old-epoch requests
APB                             Every register, errors, ROOT writes with
                                requests outstanding
Core reset                      ``rst_n`` alone at 128 cycles in mid
                                traffic with eight L2 reads outstanding, an
                                access in the first cycle after it
APB reset                       ``presetn`` alone at 8 cycles, in each cycle
                                of a crossing, an access right after it;
                                ``rst_n`` stepped one ``clk`` cycle at a time
                                across a ROOT write, a read of ID and an
                                unmapped read
Both resets                     Both resets together and apart, from a
                                random start state
==============================  ============================================

Checks beyond the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off runs the testbench on RTL and on both netlists, mutants (26 of 30
caught over all modules, 14 of 20 in control logic) and coverage (90% of
lines and branches over all runs). The project's own scripts add a scan
shift simulation through every chain, a four-state simulation in Icarus in
which no control output is unknown after reset and every hart's
invalidation gets its ``hart_inv_done`` within 100 cycles, flat timing across both
levels at both corners with extracted parasitics, and a check of the
placed design against the floorplan and scan targets. Each runs from
``make own-checks``, and each has a self-test that must fail on a bad
input (``make own-checks-selftest``); their results are in the README and
``runs/``.
