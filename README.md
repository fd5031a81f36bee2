# Tablan-VTLB

Tablan-VTLB is the banked vector TLB and page-walk sharer of one compute
cluster. It translates up to eight gather or scatter element addresses per
cycle for the eight harts that share the cluster's vector unit, and walks
Sv39 page tables in the cluster L2 when a translation misses. It is built in
ASAP7 for a 1.0 GHz core clock: a spine top level `vtlb` holds the crossbars,
the walk sharer, the walk cache, the fault and invalidation logic and the APB
registers, and eight instances of one hardened bank partition `vtlb_bank`
hold the translations, each in two `fakeram7_64x256` macros.

<img src="runs/t26_final.png" width="200" alt="The routed top level"> <img src="runs/b9_final.png" width="240" alt="The routed bank partition">

The routed top level (run T26, with the top's own M7 in blue) and the routed
bank partition (run B9, M2 to M6), from [runs/](runs/README.rst). At the top, the
eight partitions stand in four rows either side of the spine, their SRAMs
(hatched) on the outer edges, with the north and south bands and the
keep-out in the south-west corner. In the partition, the logic faces the
spine (west) and the two SRAM macros are stacked on the far edge (east).

## Targets and results

Figures are from the runs named; see [runs/README.rst](runs/README.rst).
Timing before the clock tree uses ideal clocks and estimated wires, and the
SRAM has only a typical-corner view, so every timing figure here is an
estimate until routing and extraction.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Peak throughput, distinct-bank hits | 8 per cycle | 8.0 per cycle from idle (`workload`); 8.000 after one miss and after an invalidation in a stream with a random lane-to-bank rotation in every bundle (`latency`), where the RTL before the crossbar's repair gave 5.07 after the miss. With 1% of lanes empty the same stream answers 7.920 of 7.920 offered after an invalidation and 7.918 of 7.919 after a miss, where the RTL before 4797fe4 gave 6.54 to 6.80 (three seeds). With 12% empty it answers 7.016 of 7.047 and 7.045 of 7.059, where 4797fe4 gave 6.75 | `signoff --only design,bench`, be43452 |
| Hit latency, farthest bank | at most 11 cycles | 10 cycles in every bank | testbench `workload`, a2bb542 |
| Testbench, twelve runs | all pass | all pass at both levels | `signoff --only lock,design,bench`, d5e2519 |
| Mutants at the top, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 caught (1 proved equivalent) / 20 of 20 caught (2 proved equivalent). The survivor, the test enable of `u_rsp_xbar.g_bank[5].u_r3_gate` stuck at 1, cannot change a response: that gate closes only while its bank has spent every credit, and the partition then holds its response outputs, so R3 reloads the response it holds. A survivor that kept bank 0's count of lost cycles at zero is caught by the busy-lane probes of every bank added in 2824013 | `signoff --only coverage,mutants`, be43452 |
| Coverage, lines / branches | 90% / 90% | top 99.1% / 98.9% (be43452), partition 99.6% / 99.4% (d5e2519), judged in CI | `signoff --only coverage` |
| Partition setup at SS, placed | WNS no worse than -50 ps | +2.6 ps | B5, e3bad6b |
| Partition setup and hold at SS and FF, routed and extracted | 0 ps | B12 (the current RTL): +0.7 ps setup, +4.4 ps hold (sign-off). B9, before the repairs: +0.1 ps and +8.7 ps | B12, ea68802; B9, 69e0a24 |
| Top setup at SS, placed | WNS no worse than -50 ps | -7.5 ps, TNS -8.1 ps on B7's abstract | T10 |
| Top setup at SS, after the clock tree | 0 ps | T34 and T36 (the current RTL): -39.6 ps after repair (hold +22.1 ps at SS, -3.0 ps at FF), -187.6 ps at global route, -152.8 ps at global route with fbbef28 (T36), -134.4 ps extracted after detailed route (T36; T34, before fbbef28, -169.0 ps). T23: met after repair, -30.2 ps at global route | T36, 693a632; T34, 529c75e; T23, 8b5ac0f |
| Top setup and hold, routed and extracted | 0 ps | T36 (the current RTL): setup -134.4 ps at SS, hold -19.4 ps, before its ECO rounds; T34, before fbbef28: -169.0 ps and -33.7 ps. T26 (before the repairs): setup and hold met at SS, TT and FF in both modes, worst hold +2.9 ps at FF (full sign-off); T25, the same, and flat across both levels on the sign-off's parasitics (own check) | T36, 693a632; T34, 529c75e; T26, 9a68961; T25, ed88e1b |
| Top setup at SS, placed, frozen RTL | WNS no worse than -50 ps | T33 and T34 (the current RTL): 0.0 ps (the lockup latches borrow; worst register +13.3 ps), 78,794 cells, with the partition's outputs read as the tree will clock them. T23: met, the worst register +53.3 ps with repair to a 50 ps margin, 60,570 cells | T33, acffebf; T23, e5b90c6 |
| Partition cells | about 24,000 | 20,808 at `QUEUE_DEPTH` 24, the largest allowed | B2, 1e5b95c |
| Top cells without the partitions | about 50,000 (at most 100,000) | 54,038 cells from synthesis on the xp cells, 4,831 of them buffers and 2 ties (49,197 logic cells); 59,762 after placement and 64,281 after the tree and hold repair (T23: 69,791). The planned size was 17,000 until RTL freeze | T25, ed88e1b |
| SLVT share | at most 32% per level | partition 16.0% (B12), top 15.8% (T25, before the repairs; own check on the final databases) | B12, T25 |
| Partition utilization | 54% | 54.72%, about 86 um2 of cells over (own check on B10's final database, run by hand; B12 has the same cells); B9 54.03% before the fill repair | B10, B9 |
| Channels between partitions | at most 12 um | 8.04 um | T7 |
| Scan chains, partition | 8, within 10%, lockup latches between clock branches | 8 of 463 or 464 flops, 36 lockup latches | B7 |
| Scan chains, top | 6 through the 64 partition chains, within 10% | 6 of 6,321 to 6,620 flops (4.7% apart), through all 64 partition chains; shift passes through every chain on the final netlists (own check, T25). T23: 6,287 to 6,657 | T25 |
| Skew across both levels | at most 100 ps | T25 on its sign-off's parasitics: 79.7 ps at SS and 76.1 ps at FF. Against the latency budget set from T25's routed tree: registers 397.3 to 477.0 ps (440 +/- 45, met), partition pins 225.3 to 244.3 ps (235 +/- 12, met), insertion inside a partition 186.6 to 225.0 ps (205 +/- 20; u_bank0 over at its upper edge in the printed digit). T23: 92.1 and 101.1 ps | T25, 50be84c; T23 |
| Static IR drop | 2.0% top, 1.0% partition | top 0.95% (sign-off, T26), with 2 um M8 and M9 straps on a 6 um pitch fed under 16 um bump pads; partition 0.28% (sign-off, B9); T14 4.59% | T26, B9 |
| Full sign-off at either level | SIGNOFF PASS | partition B12 (the current RTL): SIGNOFF PASS, 28 checks, by the command of `make bank-signoff` run by hand. Top: none of the current RTL. Before the repairs: B9 SIGNOFF PASS, 28 checks, and top T26 SIGNOFF PASS, 29 checks | B12, ea68802; B9, 69e0a24; T26, 9a68961 |
| CI (`make check` in an empty clone) | passes | `.ci/run` passed at 8fae81d with an empty HOME in 22 minutes on 4 cores of the shared 15-core build machine (42 minutes on the same 4 cores at e0be33c, where the checks ran in series) | 8fae81d |

## Status

Tablan-VTLB is **not signed off**. The last layouts that passed the
sign-off command at both levels, the top T26 (9a68961) with the partition
B9 (69e0a24), are of the RTL before the five repairs below, so their GDS
and views still have every one of these faults. The partition of the
current RTL, B12 (ea68802), passes the sign-off command (SIGNOFF PASS, 28
checks, setup +0.7 ps, hold +4.4 ps), so it holds the repair of the
global-page fill, but no top assembles it yet. The other repairs lie in the
top, and no top of the current RTL has been signed off.

| Fault | Repair | Test |
|---|---|---|
| An APB transfer that `rst_n` cut after the `clk` side's acknowledge completed inside the reset with cleared data | d613936: a `pclk` synchronizer of `rst_n` that asserts at once holds completion, and the transfer is carried out after the reset | bench run `reset_apb` |
| Throughput on distinct banks fell to 5.07 per cycle after one miss and stayed there (head-of-line blocking in the response crossbar) | 5801dad, 574f389, e0dac90 and 6b235ba: every bank offers its two oldest responses, registered a cycle ahead, and each bank has five response credits. Each lane grants one bank, older offers first, and the bank sends the offer it accepts from its own R4, so one bus per bank crosses the spine | bench run `latency` (8.000 per cycle after a miss and after an invalidation) |
| With 1% of lanes empty, throughput after one miss or one invalidation fell to about 6.7 per cycle and stayed there, because the lanes ordered the banks by requests outstanding | 4797fe4: each request carries a bundle number, and among the older offers each lane grants the oldest bundle's first. f95b554: an older offer that lost its lane three cycles running goes first. be43452: each bank's next bundle number is registered a cycle early | bench run `latency`, its streams with 1% (e92ac69) and 12% (4bac0f7) of lanes empty |
| A global page walked under two ASIDs was filled twice into one set, and lookups returned the OR of two PPNs | 67f6cce: a fill takes the way that already holds its page and clears any other | bench run `walks`, at both levels |
| The invalidation round robin's signed index left harts 4 to 7 without `hart_inv_done` in a four-state simulation | 8450a7f: an unsigned index | four-state reset simulation (`make reset-xcheck`) |

The top of the current RTL has reached its first ECO round. T36, a clean
build of both levels at 693a632 whose partition B13 is B12 to the cell,
reads setup -134.4 ps at SS and hold -19.4 ps after detailed routing,
extracted. Its first ECO round's detailed route ended with 8,624
violations, and extracted it read -233.3 ps at SS and -66.9 ps at FF; the
second round was stopped.
T36's worst paths run along the north band, where the placement's density of
0.30 spreads the port, fault and request logic over the whole 284 um width
although the pins span 175 um, and through xp cells that no repair may
size ([runs/b13_t36.rst](runs/b13_t36.rst)).

From the clock tree stage on, the top closes M7 over every M6 pin hole of
the partitions, the cause of the two shorts that ended T27
([runs/t28_clean.rst](runs/t28_clean.rst)).

Open:
- setup and hold of the current RTL's top, both sign-offs and the own
  checks of one clean run, `make handoff` on it, and release 1.0;
- the north band's placement, spread over the die's width at the
  placement's density of 0.30, and the xp cells on its paths, which the
  flow's repairs may not size;
- the ECO round's timing of the buffers it inserts, whose split nets keep
  the extracted wire on the driver's side and none after the buffer;
- the slew at partition inputs, which the last ECO round repairs, not yet
  measured on a top of the current RTL;
- the insertion delay inside a partition against its budget (u_bank0 at
  225.0 ps on T25, the budget's upper edge), not yet measured on a top of
  the current RTL;
- the partition's utilization, 54.72% by the own check (run by hand on
  B10's final database, whose cells B12 repeats), and its pin access, met
  only in the two orientations that the top places;
- the crossbar's bound on a response's wait, which the bench checks, rests
  on the specification's description of the grant and not on the interface
  specification.

`signoff` is the project's sign-off command; the project's own scripts in
`scripts/` cover only what it does not measure (scan shift, four-state reset
simulation, flat timing and skew across the levels, Vt mix, utilization,
channels, SRAM power, clock-pin slew). Debian's `rumur` was installed for the
Murphi models.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file (`vtlb.sv` is the top, `vtlb_bank.sv` the partition) |
| `tb/` | The self-checking testbench, its L2 model, and the SRAM's simulation model |
| `model/` | The reference model used by the testbench, and the two Murphi protocol models |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Synthesis settings for OpenROAD-flow-scripts and the Tcl stages from floorplan on |
| `scripts/` | The project's own checks beyond `signoff` |
| `signoff/` | `signoff` configurations, the locked limits and the pending list |
| `designs/`, `design.json` | Design descriptions of the partition and the top for `signoff` |
| `doc/` | Specification, interface, design review, protocol models and integration notes |
| `runs/` | The table of runs, run records and layout pictures |

## Building and testing

The tools are those installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, and the sign-off command
`signoff`, which the project needs and does not provide. `make model` needs
Debian's `rumur`.

| Command | What it does |
|---|---|
| `make check` | The test command, run by `.ci/run`: function checks of both levels through `signoff` (lock, design, bench, coverage, and mutants at the top), the partition through placement with the flow's guards and the floorplan check (and that check on a broken copy), and `signoff run --early` on both levels. The function checks run beside the flow, and each `signoff run` takes its cores from `nproc` (or `CI_CORES`). 22 minutes on 4 cores at 8fae81d |
| `make -j2 NUM_CORES=8 TOP_THREADS=14 signoff` | Both levels from synthesis to GDS, then `signoff run` on each beside the own checks that read only the databases (the top's scan shift among them), then the own checks that read the sign-off's parasitics and power. `NUM_CORES` sets the partition's threads and the sign-off's jobs, `TOP_THREADS` the top's. The router's result depends on its thread count, so a run repeats exactly only at the same counts; B9 was built at 8 and T25's routing at 14. The top took 3 h 43 min from the clock tree to GDS in T25, most of it in routing and the ECO rounds, and `make` picks up where a stopped run left off |
| `make bank-place`, `make top-place` | Each level through placement; results under `build/vtlb_bank/` and `build/vtlb/` |
| `make model` | The two Murphi models (outside CI, about eight minutes) |
| `make own-checks`, `make own-checks-selftest` | The project's own checks, and each on a bad input |
| `make bank-pin-order` | The partition's final abstract against the committed pin table `flow/bank/vtlb_bank.pins`, line for line. `make bank-views` runs the same check, and `make bank-pin-order-broken` is its self-test on a table with two pins swapped |
| `make bank-pin-access` | Pin access of the partition's final abstract in each of the eight orientations, one session each, with a table of results under `build/flow_bank/pin_access/`. Access is met in R0 and MY, the two orientations the top places, and not in the other six (see `signoff/pending`). `make bank-pin-access-broken` is its self-test on a covered pin |
| `make handoff` | The views for the cluster in `build/handoff/`, from a finished `make signoff`: both levels' GDS, abstract, netlist, Liberty and SPEF at SS, TT and FF and SDC of each mode, the partition's pin table, and flat timing of both levels in each mode at SS and FF (worst setup and hold paths, and a table of every partition copy's port groups split at the partition edge), with a `MANIFEST` of sizes and SHA-256 sums that fails on a missing or empty view |

`build/` is meant to be a link to a folder outside the checkout.
