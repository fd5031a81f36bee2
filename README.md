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
| Peak throughput, distinct-bank hits | 8 per cycle | 8.0 per cycle | testbench `workload`, 37b1ea0 |
| Hit latency, farthest bank | at most 11 cycles | 10 cycles in every bank | testbench `workload`, 37b1ea0 |
| Testbench, twelve runs | all pass | all pass | `signoff --only lock,design,bench`, 37b1ea0 |
| Mutants at the top, all modules / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20, one equivalent in each draw; the survivor of fb628f1 (`u_apb_reset_sync.meta` never reset) is caught by `reset_apb` | `signoff --only mutants`, bf7ff05 |
| Coverage, lines / branches | 90% / 90% | top 99.3% / 98.9%, partition 99.6% / 99.4%, judged in CI | `signoff --only coverage`, top at 9b8e048, partition at 704e9b0 |
| Partition setup at SS, placed | WNS no worse than -50 ps | +2.6 ps | B5, e3bad6b |
| Partition setup and hold at SS and FF, routed and extracted | 0 ps | +0.1 ps setup, +8.7 ps hold (sign-off) in the 121.728 um outline of RTL freeze; B8 +5.1 ps and +6.2 ps in 124.992 um | B9, 69e0a24; B8, 94d064c |
| Top setup at SS, placed | WNS no worse than -50 ps | -7.5 ps, TNS -8.1 ps on B7's abstract | T10 |
| Top setup at SS, after the clock tree | 0 ps | T23: met after repair (7,021 hold buffers, hold +9.1 ps), -30.2 ps at global route. T22: -68.1 ps after repair, -104.2 ps at global route. T14: -116.0 ps after hold repair (placement parasitics); -240.0 ps at global route | T23, 8b5ac0f; T22, 2d47456; T14, 5c91b55 |
| Top setup and hold, routed and extracted | 0 ps | T26: setup and hold met at SS, TT and FF in both modes, worst hold +2.9 ps at FF (full sign-off, every slack item passing). T25, the same; flat across both levels on the sign-off's parasitics, every slack met in both modes at SS and FF, worst hold +2.9 ps at FF (own check; the slew part, added later, finds 20 pins on T26). T23: hold -4.1 ps at FF on 2 endpoints. T22: setup -133.9 ps at SS | T25, ed88e1b; T23, 8b5ac0f; T22, 5473723 |
| Top setup at SS, placed, frozen RTL | WNS no worse than -50 ps | T23: met, the worst register +53.3 ps with repair to a 50 ps margin (the five lockup latches borrow, and read 0.0 ps), 60,570 cells; T24 (xp cells): +48.9 ps, 59,714 cells. T20: 0.0 ps, 60,474 cells | T23, e5b90c6; T24, 2b4994f; T20, 152fe30 |
| Partition cells | about 24,000 | 20,808 at `QUEUE_DEPTH` 24, the largest allowed | B2, 1e5b95c |
| Top cells without the partitions | about 50,000 (at most 100,000) | 54,038 cells from synthesis on the xp cells, 4,831 of them buffers and 2 ties (49,197 logic cells); 59,762 after placement and 64,281 after the tree and hold repair (T23: 69,791). The planned size was 17,000 until RTL freeze | T25, ed88e1b |
| SLVT share | at most 32% per level | partition 16.4% (B9), top 15.8% (T25; own check on the final databases) | B9, T25 |
| Partition utilization | 54% | 54.03% in the 121.728 um outline, 3.2 um2 of cells over (own check on the final database); B8 52.6% in 124.992 um | B9 |
| Channels between partitions | at most 12 um | 8.04 um | T7 |
| Scan chains, partition | 8, within 10%, lockup latches between clock branches | 8 of 463 or 464 flops, 36 lockup latches | B7 |
| Scan chains, top | 6 through the 64 partition chains, within 10% | 6 of 6,321 to 6,620 flops (4.7% apart), through all 64 partition chains; shift passes through every chain on the final netlists (own check, T25). T23: 6,287 to 6,657 | T25 |
| Skew across both levels | at most 100 ps | T25 on its sign-off's parasitics: 79.7 ps at SS and 76.1 ps at FF. Against the latency budget set from T25's routed tree: registers 397.3 to 477.0 ps (440 +/- 45, met), partition pins 225.3 to 244.3 ps (235 +/- 12, met), insertion inside a partition 186.6 to 225.0 ps (205 +/- 20; u_bank0 over at its upper edge in the printed digit). T23: 92.1 and 101.1 ps | T25, 50be84c; T23 |
| Static IR drop | 2.0% top, 1.0% partition | top 0.95% (sign-off, T26), with 2 um M8 and M9 straps on a 6 um pitch fed under 16 um bump pads; partition 0.28% (sign-off, B9); T14 4.59% | T26, B9 |
| Full sign-off at either level | SIGNOFF PASS | partition: SIGNOFF PASS, 28 checks, in the frozen outline (setup +0.1 ps, hold +8.7 ps, 10.5 mW, 12,226.4 um2); B8 passed 27. Top, T26: SIGNOFF PASS, 29 checks (T25's routed database through the last ECO round: worst slew 0.318 ns at SS, clock slew 54.4 ps at TT). Top, T25: SIGNOFF FAIL, 22 checks passed; size, routing, DRC and LVS failed only for their pending rows, now removed, and crossings for the order of two entries in the configuration (fixed, e6f8016, and passing on the same database); open: electrical (6 slew pins at SS) and clocks (3 clock pins at TT, 62.8 ps against 60). T23: SIGNOFF FAIL, 21 passed | B9, 69e0a24; T26, 9a68961; T25, 50be84c; T23, 8b5ac0f |
| CI (`make check` in an empty clone) | passes | `.ci/run` passed at 8fae81d with an empty HOME in 22 minutes on 4 cores of the shared 15-core build machine (42 minutes on the same 4 cores at e0be33c, where the checks ran in series) | 8fae81d |

## Status

Tablan-VTLB is **not signed off** as a whole, although both levels pass
the sign-off command: two of the own checks miss (the partition's
utilization and one insertion budget), and a clean `make signoff` from an
empty build has not been completed. The partition `vtlb_bank` is
signed off in the outline of RTL freeze: run B9, 121.728 x 100.44 um,
passes the full `signoff run` (SIGNOFF PASS, 28 checks; setup +0.1 ps,
hold +8.7 ps), with its pins cut out of the abstract's obstruction so that
the top's wires can reach them. Its utilization is 54.03% by the own check,
3.2 um2 of cells over the 54% target, which the outline's area limit leaves
no room to widen. Its RTL has changed once since its freeze, for a failing
check: an explicit enum cast in `vtlb_bank_mmt.sv`, without which Icarus
could not compile the RTL for the four-state reset check. The top's RTL is
frozen at c5ed094 and has changed once since, for a report (a0f0e96).
Coverage is judged in CI at both levels.

The top is signed off in run T26 (SIGNOFF PASS, 29 checks), on B9's views and the
284.202 x 505.944 um die of RTL freeze. T26 is T25's routed database (see
[runs/t25_b9.rst](runs/t25_b9.rst)) taken through a last ECO round, which
sized 13 weak drivers on long wires and moved two leaf clock buffers to
their sinks (see [runs/t26_eco_fix.rst](runs/t26_eco_fix.rst)). T25 brought
a fix at the cause of each class of T23's misses: chains stitched clock
branch by clock branch with lockup latches, partition pins and port
registers balanced at both corners on the partition's mean insertion, the
APB unit kept together, the keep-out's stray V7 vias removed, and ECO
rounds on extracted parasitics. Setup and hold are met at SS, TT and FF in
both modes (hold +2.9 ps at FF), flat timing across both levels on the
sign-off's parasitics meets every slack in both modes at both corners, and
the skew across the levels is 79.7 ps at SS and 76.1 ps at FF. Flat timing
now also holds every pin to its slew limit, and on T26 it finds 20 cells
just inside partition pins over 0.32 ns at SS (up to 0.493 ns), which
neither level's sign-off sees, since the partition's view carries no input
slew limit. The top's last ECO round now repairs those pins
([runs/t26_eco_fix.rst](runs/t26_eco_fix.rst)).

T26 and B9 were built stage by stage across several commits, with make
keeping the stages whose inputs had not changed. The clean `make signoff`
from an empty build, run T27, has not yet completed, so release 1.0 is not
marked. Its partition reproduces B9 exactly. Its top's last ECO round left
two M6 shorts at partition pins, which no stage caught: the router stops
after six iterations in each round and the next round cleared what one
left, but the last round has none after it. A routing repair stage now
follows it ([runs/t27_clean.rst](runs/t27_clean.rst)).

Open:
- the clean `make signoff` (T27: the routing repair, finish, both
  sign-offs and the own checks are still to run), `make handoff` on it,
  and release 1.0;
- the slew at partition inputs, over the limit at 20 pins in T26 (flat
  timing at SS), which the last ECO round repairs from T27 on, not yet
  measured on a finished top;
- the insertion delay inside u_bank0, 225.0 ps against the budget's upper
  edge of 225 ps (in the printed digit);
- the top registers' spread grows from about 38 ps at the tree stage to
  80 ps once routed, since the routed clock wires in the north of the
  spine run about a third longer than their estimate;
- the partition's utilization, 54.03%, and its pin access, met only in the
  two orientations that the top places.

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
