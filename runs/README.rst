Runs
====

Each row is one run of a level's flow. Timing is setup at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 30 ps of uncertainty. Up to placement
the clock is ideal and wires are estimated, so hold, overflow and DRC are not
measured there (a dash). The commit is the one whose RTL and scripts the run
used. Area is the standard-cell area without fill, taps or macros.

======  ==========  =========  ==========  ========  ==========  ======  ========  ======  ======  ==========  =====
Run     Level       Commit     Stage       WNS (ps)  TNS (ps)    Hold    Overflow  DRC     Cells   Area (um2)  Util
======  ==========  =========  ==========  ========  ==========  ======  ========  ======  ======  ==========  =====
B1      vtlb_bank   66a2103    placement   +5.6      0           --      --        --      17,645  2,585       54.8%
B2      vtlb_bank   1e5b95c    placement   +1.4      0           --      --        --      21,978  3,174       60.5%
B3      vtlb_bank   86194c9    placement   +3.1      0           --      --        --      22,079  3,196       55.8%
B4      vtlb_bank   b3e2062    GDS         +32.6     0           +0.56   0         0       23,264  3,317       56.9%
B5      vtlb_bank   e3bad6b    placement   +2.6      0           --      --        --      22,151  3,205       55.9%
B6      vtlb_bank   0457d18    GDS         +1.6      0           +4.9    0         0       24,904  3,468       58.2%
B7      vtlb_bank   791e698    GDS         +7.7      0           +3.5    0         0       21,964  3,261       52.2%
B8      vtlb_bank   94d064c    GDS         +5.1      0           +6.2    0         0       22,024  3,263       52.6%
B9      vtlb_bank   69e0a24    GDS         +0.1      0           +8.7    0         0       21,989  3,268       54.0%
T1      vtlb        b60931c    placement   -428.8    -4,710      --      --        --      81,177  11,760      --
T2      vtlb        1394a29    placement   -133.7    -382.9      --      --        --      80,075  11,769      --
T3      vtlb        69eb0bd    placement   -208.5    -699.3      --      --        --      79,622  11,777      --
T4      vtlb        86b0e93    stopped     --        --          --      --        --      --      --          --
T5      vtlb        b24a919    placement   -79.0     -477.9      --      --        --      58,458  8,696       --
T6      vtlb        56185ed    placement   -60.2     -635.4      --      --        --      59,103  8,779       --
T7      vtlb        7ab32f7    placement   -9.0      -17.5       --      --        --      58,504  8,775       --
T8      vtlb        2d3c142    tree        -335.9    -79,589     -303.5  --        --      59,894  --          --
T9      vtlb        16ec139    tree        -231.7    -18,130     -56.6   stopped   --      60,952  --          --
T10     vtlb        804a0d7    placement   -7.5      -8.1        --      --        --      58,360  8,738       --
T11     vtlb        d10820b    tree        -196.8    -18,935     -54.3   --        --      --      --          --
T12     vtlb        f2545fc    stopped     -213.9    -38,467     -54.2   30,555    64,573  64,422  --          --
T13     vtlb        3b35391    placement   -7.5      -8.2        --      19,281    --      --      --          --
T14     vtlb        751cfce    GDS         -313.2    -144,200    -117.5  7,561     53,884  63,022  9,215       --
T15     vtlb        3f09e13    placement   0.0       0           --      9,569     --      63,189  9,296       --
T16     vtlb        1d433a7    gl. route   -187.6    -86,189     -37.9   0         --      69,211  9,795       --
T17     vtlb        faab948    placement   -113.4    -743.5      --      0         --      62,743  9,126       --
T18     vtlb        8994394    route       -187.6    -86,189     -37.9   0         3,123   69,211  9,795       --
T19     vtlb        a0f0e96    placement   -280.1    -3,881      --      --        --      63,276  9,091       --
T20     vtlb        d6b1a56    GDS         -50.2     -2,495      -53.7   0         2,678   67,778  9,293       --
T21     vtlb        101b34d    route       -57.5     -11,845     -29.2   0         1,828   66,133  9,223       --
T22     vtlb        5473723    GDS         -133.9    -7,481      -14.3   0         9,701   70,130  9,510       --
T23     vtlb        8b5ac0f    GDS         +0.3      0           -4.1    0         5       72,746  9,827       --
T24     vtlb        2b4994f    tree        -33.6     -33.8       +5.5    --        --      68,641  8,653       --
T25     vtlb        ed88e1b    GDS         0.0       0           +2.9    0         0       65,538  8,422       --
T26     vtlb        a355f59    GDS         0.0       0           +2.9    0         0       65,538  8,423       --
T27     vtlb        af2eb21    repair      0.0       0           +4.5    0         2       65,448  8,418       --
T28     vtlb        f874503    stopped     --        --          --      --        --      --      --          --
B10     vtlb_bank   5801dad    GDS         +0.7      0           +4.4    0         0       22,840  3,351       54.7%
T29     vtlb        d5e2519    gl. route   -326.7    -11,403     -59.3   880       --      75,223  9,389       --
B11     vtlb_bank   1c95b2c    GDS         +0.7      0           +4.4    0         0       22,839  3,351       54.4%
T30     vtlb        6b235ba    ECO 1       -11.3     -96.8       -20.8   10        3       72,274  9,185       --
T31     vtlb        f95b554    placement   -369.9    -6,078      --      --        --      78,845  9,970       --
T32     vtlb        be43452    tree        -184.0    -4,760      -43.8   34        --      78,794  9,943       --
T33     vtlb        acffebf    route       -237.6    -20,351     -28.2   31        1       84,578  10,873      --
B12     vtlb_bank   ea68802    GDS         +0.7      0           +4.4    0         0       22,839  3,351       54.4%
T34     vtlb        529c75e    route       -169.0    -13,589     -33.7   51        18      84,717  10,887      --
T35     vtlb        fbbef28    stopped     --        --          --      --        --      --      --          --
B13     vtlb_bank   693a632    GDS         --        --          --      0         --      22,839  3,351       --
T36     vtlb        693a632    route       -134.4    -10,863     -19.4   47        42      84,718  10,887      --
======  ==========  =========  ==========  ========  ==========  ======  ========  ======  ======  ==========  =====

B6 and B7 are sign-off's figures, setup at SS and hold at FF: B6's from the
full run on its first ECO, which had left three nets open, and B7's from
its rebuild at 791e698, which passed. T8 and T9 are after the clock tree and before repair,
with placement parasitics, hold at either corner. T9's global route was
stopped after 17 rounds of overflow removal. T10 is the top placed again on
B7's abstract (die 290.898 x 481.944 um), at the commit that brings the
bump sites to that die; the floorplan check passes, with chains of 6,070 to
6,663 flops.

T12 takes T11's tree through repair and routing. Its timing and overflow
are at global route, after three rounds of congestion removal, with hold
repaired after the tree up to the 5% cap (the cell count is after that
repair). It was stopped after the detailed router's first pass, whose
violation count is in the DRC column. T13
is a placement trial of two pin changes on T10's netlist, judged by two
rounds of global routing on the placed database. T14 places the frozen RTL
(the clock gates' enables on registers) with the APB pins in the channel
between rows 2 and 3. Its cells and area are at placement. Timing and
overflow are from global routing with M7 free over the partitions, after
ten rounds (commit 1e1e197), and the DRC column is the detailed router's
count after its first pass, resumed from the saved global route after the
stage stopped on DRT-0509. The stage at 20f204d then ended at 53,884
violations after three passes (the DRC column), and T14 went to GDS and its
full sign-off without its ECO, which had stopped (see its record). Its
timing is the sign-off's, setup at SS and hold at SS (-111.5 ps at FF),
placed at 5c91b55.

T15 to T17 are floorplan trials on T14's netlist, judged by three rounds of
global routing on the placed database (T14's own placement gives 6,519
there). T15 spreads the north pins over 200 um, T16 makes the north band
48 um high, and T17 does both. T16 was taken on through the tree (its cells
and area are after the tree and hold repair) and the route stage's global
route, where its timing and overflow are read. Its detailed routing was
started beside T14's ECO and again beside its sign-off, and stopped both
times in its first pass to leave them memory.

T18 routes T16's database with the flow of 8994394, whose route stage
differs from T16's by comments. Its timing is at global route (as T16's),
its DRC column the detailed router's count after three passes, and it was
stopped before the ECO. T19 is synthesized with the changes for the rtl
check and placed without its pins' pull (``-skip_io``), T20 the same with
it. T19's figures are at placement. T20's cells and area are after the tree
and hold repair, its overflow at the route stage's global route, its timing
from the routed and extracted database before the ECO (hold at FF), and its
DRC count after the ECO's routing. The ECO was run again at d6b1a56, whose
only change moves the resized cells in detailed placement, and T20 went to
GDS and its full sign-off. Its timing is the sign-off's, setup at SS and the
worst hold of both modes (shift mode at FF; -5.0 ps in the functional mode).

B8 is the partition at the 770 ps input budget, from synthesis; its first
try at 818c678 stopped in the route stage on congestion after the repair,
and the stage at 94d064c routed it. Its figures are the sign-off's. T21 takes
T20's placed database through the merged clock tree on B8's views, with
more capacity kept back on M2 and M3 at global route. Its timing and
overflow are at global route (hold at FF), its cells and area after the
tree and hold repair, and its DRC count after the route stage's three
passes. T22 is the top from synthesis on B8 at 2d47456, with its ECO at
5473723. Its timing is the sign-off's (setup at SS, the worst hold of both
modes and corners), its DRC count the router's after the ECO (the route
stage had left 56), and its cells and area after the ECO.

T23 is the top from placement on T22's netlist at 8b5ac0f, with setup
repaired to a 50 ps margin at placement, the SLVT tree, hold repaired at
the tree stage up to 12% more cells, and setup sizing in the ECO. Its
timing is the sign-off's: setup at SS on the worst register (the five
scan lockup latches borrow, at 0.0 ps), and the worst hold of both modes
and corners (at FF). Its DRC count is the router's after the ECO (the
route stage also left 5), its cells and area after the ECO. T24 is the top
synthesized on the xp cells, through the tree stage on 3 threads beside
T23: timing after the tree's repair with placement parasitics (hold at FF),
cells and area after that repair.

T25 is the top on B9's views and the die of RTL freeze, from synthesis on
the xp cells (kept from its first try at the same RTL). Its timing is the
sign-off's on the final database (setup at SS, hold at FF; the second ECO
round had read +1.5 ps of hold on the first round's result), its DRC
count the router's after the second round, and its cells and area from the
final database. Its full sign-off failed on size, routing, DRC and LVS only
for their pending rows, which it asked to remove, and on crossings for the
order of two entries in the configuration; the slew misses at SS and the
clock slew at TT stayed open.

T26 is T25's routed database through a last ECO round for the electrical
misses (``5_5_eco``), then finish and GDS. Its figures are the sign-off's,
which passes (SIGNOFF PASS, 29 checks) once the two pending rows that the
round made stale are removed.

T27 is the clean build from an empty build folder (``make -j2 NUM_CORES=8
TOP_THREADS=14 signoff``), in legs; see its record. Its partition
reproduces B9 exactly. Its top was placed on 14 threads where T25's was
placed on 6, and it differs from T25 from there on (setup at global route
-111.1 ps, T25 -67.7 ps). Its row gives the second ECO round's result on
extracted parasitics (setup at SS, hold at FF), as the last round read it,
and the last round's router count (two M6 shorts at partition pins), which
the routing repair stage added for them (``5_6_reroute``) did not mend:
three versions failed, and its commit is the one whose fourth version was
running when the working period ended. The machine was replaced before the
next, and T27's build folder with it, so T27 ends at the last ECO round.

T28 began the clean build again with M7 closed over the partitions' M6 pin
holes from the top's clock tree stage on. It was stopped by hand after the
top's placement so that four faults of the RTL could be repaired first; see
its record.

B10 and T29 lay both levels out again after four repairs of the RTL (an
APB transfer across ``rst_n``, throughput after a miss, a global page filled
twice, and a signed round-robin index), in one clean ``make signoff``; see
their record. B10's figures are those of ``signoff run`` on its databases,
run by hand outside ``make signoff`` (every check but the record of figures
passes), and its utilization is the own check's. T29's row is its global
route (hold at FF); the top's first placement with the two-offer response
crossbar missed setup by 119.2 ps, and the crossbar was reworked before T29
went on. T29 placed at -1.2 ps, but its global route overflowed in the
crossbar's nets, and its detailed route's first pass ended at 35,789
violations (T27: 3,309) before the working period ended.

B11 is B10's partition rebuilt from an empty build on a new machine, from
the same files. ``signoff run`` on its databases, by hand, gave B10's
figures to the digit (every check but ``record`` passes); its utilization
here is the flow's figure. T30 is the top with the response crossbar that sends
one response per bank per cycle from a bank-side R4. Its row is the first ECO
round's database, extracted by the flow (hold at FF); the second round
finished as the working period ended, and was not extracted. See its record.

T31 is the top of f95b554, whose response crossbar grants in bundle order.
Its placement missed by 369.9 ps on the path into the crossbar's pairwise
age comparison, and it was stopped in its clock tree stage. Its area is the
sum of the standard cells on the placed database. T32 reads each bank's
next bundle number a cycle early (be43452); its placement meets setup (the
lockup latches borrow and read 0.0 ps, the worst register +19.7 ps), and
the landing stopped it in its clock tree stage. Started again from that
stage, it read -184.0 ps after the tree (its row; hold before repair at
FF, overflow from its global route, cells and area from placement),
because the top's placement had read the partition's outputs about 180 ps
early from the early view. T33 is be43452 from the floorplan on with the
view read as the tree will clock it (acffebf); its row is the routed
database extracted by the flow, as its first ECO round read it (hold over
both modes and corners, scan enable free). See `T32 and T33 <t32_t33.rst>`_.

B12 is the partition rebuilt again from an empty build on a new machine
(no partition file has changed since 5801dad); its figures are those of
its recorded sign-off, which passes (``signoff run`` with ``--record``, the
command of ``make bank-signoff``, by hand beside the top). T34 is T33's
top from its route stage on, with a buffer after each weak driver on a
long wire of a failing path at global route (529c75e); its row is the
routed database extracted by the flow, as its first ECO round read it
(hold over both modes and corners, scan enable free; overflow from its last
global route). See `B12 and T34 <b12_t34.rst>`_.

T35 routed T34's tree with fbbef28 and ended with the working period
before any figure was recorded. B13 and T36 are a clean build of both
levels at 693a632 (the files of fbbef28) on a new machine. B13 is B12 to
the cell, and its sign-off was not run again; its row gives the flow's
figures. T36's row is the routed database extracted by the flow, as its
first ECO round read it. See `B13 and T36 <b13_t36.rst>`_.

B9 is the partition in the outline of RTL freeze (121.728 um), from B8's
netlist; make kept the synthesis. Its figures are the sign-off's. Its ECO
found nothing to repair and the routed database was kept (69e0a24 makes
that the flow's rule). The utilization is the own check's, 54.03%.

Records of the runs that decided something:

- `B1 and B2: first synthesis and the queue depth <b1_b2_queue_depth.rst>`_
- `B3: partition outline from 54% utilization <b3_outline.rst>`_
- `B4: first pass of the partition to GDS <b4_backend_trial.rst>`_
- `T1: first placed top level <t1_top_place.rst>`_
- `T2 and T3: the invalidation broadcast <t2_t3_broadcast.rst>`_
- `T5 to T7: the top placed within the setup target <t5_t7_top_place.rst>`_
- `B6 and B7: the partition routed, its ECO and the freeze candidate <b6_b7_bank_route.rst>`_
- `T8, T9 and T11: the top's clock tree <t8_t9_top_clock.rst>`_
- `T12 to T14: the top's first route <t12_t13_top_route.rst>`_
- `T14 to T17: the top's first pass to GDS, and the north band <t14_t17_first_pass.rst>`_
- `T18 to T20: the 48 um north band routed, and the top placed within target <t18_t20.rst>`_
- `T20 signed off, B8 at the new port budget, and T21's clock tree <t20_b8_t21.rst>`_
- `T21 read again, and T22: the top from synthesis on B8 <t21_t22.rst>`_
- `T23: the top with margin at placement, and T24: the top on xp cells <t23_t24.rst>`_
- `T23's hold buffers by class and cause <hold_buffers_t23.rst>`_
- `T23's flat hold, named and explained <flat_hold_t23.rst>`_
- `Pin access at the partition's edge <pin_access.rst>`_
- `B9 and T25: both levels in the outlines of RTL freeze <t25_b9.rst>`_
- `T26: a last ECO round for the electrical misses <t26_eco_fix.rst>`_
- `T27: the clean build from an empty build folder <t27_clean.rst>`_
- `T28: the clean build begun again, with M7 closed over the pin holes <t28_clean.rst>`_
- `B10 and T29: both levels laid out again after four RTL repairs <b10_t29.rst>`_
- `B11 and T30: the clean build with the response crossbar's R4 at the banks <t30_clean.rst>`_
- `T31 and T32: the response crossbar in bundle order <t31_bundle_order.rst>`_
- `T32 and T33: the partition's early view read as the tree will clock it <t32_t33.rst>`_
- `B12 and T34: the partition signed off again, and the top's weak drivers buffered at global route <b12_t34.rst>`_
- `B13 and T36: a clean build with the route stage of fbbef28, and the ECO round's parasitics <b13_t36.rst>`_
