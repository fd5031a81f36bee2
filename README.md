# Tablan-VTLB

Tablan-VTLB is the banked vector TLB and page-walk sharer of one compute
cluster. It translates up to eight gather or scatter element addresses per
cycle for the eight harts that share the cluster's vector unit, and walks
Sv39 page tables in the cluster L2 when a translation misses. It is built in
ASAP7 for a 1.0 GHz core clock: a spine top level `vtlb` holds the crossbars,
the walk sharer, the walk cache, the fault and invalidation logic and the APB
registers, and eight instances of one hardened bank partition `vtlb_bank`
hold the translations, each in two `fakeram7_64x256` macros.

<img src="runs/t14_final.png" width="200" alt="The routed top level"> <img src="runs/vtlb_bank_place.png" width="240" alt="The placed bank partition">

The routed top level (run T14, with the top's own M7 in blue) and the placed
bank partition (run B5), from [runs/](runs/README.rst). At the top, the
eight partitions stand in four rows either side of the spine, their SRAMs
(hatched) on the outer edges, with the north and south bands and the
keep-out in the south-west corner. In the partition, the logic faces the
spine and the two SRAM macros are stacked on the far edge.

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
| Mutants at the top, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20, one equivalent in each draw | `signoff --only mutants`, 9b8e048 |
| Coverage, lines / branches | 90% / 90% | top 99.3% / 98.9%, partition 99.6% / 99.4%, judged in CI | `signoff --only coverage`, top at 9b8e048, partition at 704e9b0 |
| Partition setup at SS, placed | WNS no worse than -50 ps | +2.6 ps | B5, e3bad6b |
| Partition setup and hold at SS and FF, routed and extracted | 0 ps | +7.7 ps setup, +3.5 ps hold (sign-off) | B7, 6564a3d |
| Top setup at SS, placed | WNS no worse than -50 ps | -7.5 ps, TNS -8.1 ps on B7's abstract | T10 |
| Top setup at SS, after the clock tree | 0 ps | -116.0 ps after hold repair (placement parasitics); -240.0 ps at global route. With the 48 um north band: -222.4 ps, -187.6 ps at global route | T14, 5c91b55 and 1e1e197; T16, 1d433a7 |
| Top setup and hold, routed and extracted | 0 ps | setup -313.2 ps at SS, hold -117.5 ps at SS and -111.5 ps at FF (sign-off, no ECO); flat across both levels -665.3 ps setup and -662.8 ps hold at SS | T14, 751cfce |
| Top setup at SS, placed, frozen RTL | WNS no worse than -50 ps | 0.0 ps, 63,022 cells | T14, 5c91b55 |
| Partition cells | about 24,000 | 20,808 at `QUEUE_DEPTH` 24, the largest allowed | B2, 1e5b95c |
| Top cells without the partitions | about 17,000 | 54,331 with the eight banks; about 48,700 logic cells | T1 |
| SLVT share | at most 32% per level | partition 16.1%, top 13.4% | B3, T7 |
| Partition utilization | 54% | 52.5% in the 124.992 um outline (own check on the final database); 54% gives 121.728 um | B7 |
| Channels between partitions | at most 12 um | 8.04 um | T7 |
| Scan chains, partition | 8, within 10%, lockup latches between clock branches | 8 of 463 or 464 flops, 36 lockup latches | B7 |
| Scan chains, top | 6 through the 64 partition chains, within 10% | 6 of 6,339 to 6,601 flops (4.1% apart), through all 64 partition chains; shift passes on the final netlist (own check) | T14 |
| Skew across both levels | at most 100 ps | 242.3 ps at SS and 186.4 ps at FF, flat across both levels on the routed top (own script); the port registers spread up to 112.1 ps from their mean (sign-off, limit 50) | T14 |
| Static IR drop | 2.0% top, 1.0% partition | partition passed in B7; top 4.59% on VDD and 4.08% on VSS (sign-off) | B7, T14 |
| Full sign-off at either level | SIGNOFF PASS | partition: SIGNOFF PASS, 27 checks (setup +7.7 ps, hold +3.5 ps, 10.6 mW). Top: SIGNOFF FAIL, 15 checks passed, 14 missed (slack, routing, clocks, electrical, ir, drc, lvs, equiv, rtl, structure, crossings, size, macros, levels), every miss in `signoff/pending` | B7 rebuilt at 791e698; T14, 751cfce |
| CI (`make check` in an empty clone) | passes | function checks passed at 37b1ea0 (42 minutes with 4 cores); the flow checks passed at 427f51e | |

## Status

Tablan-VTLB is **not signed off** as a whole. The partition `vtlb_bank` is
signed off: run B7, rebuilt from placement at 791e698, passes the full
`signoff run` (SIGNOFF PASS, 27 checks), and its RTL is frozen at that
revision. The top's RTL is frozen at c5ed094, after the clock gates'
enables were moved onto registers for the misses that the balanced tree
showed (runs T11 and T12). Coverage is judged in CI at both levels.

The top has reached GDS once, dirty, and has had its first full `signoff
run` (run T14). Its detailed routing ended at 53,884 violations, three
quarters of them at one partition's request pins where the north band meets
the spine. The cause is the 24 um north band, whose horizontal tracks cannot
carry the north pins' wires into the spine. With a 48 um band (run T16) the
global route has no overflow, before and after the clock tree, and the
floorplan now uses it. T14's ECO stopped after its hold repair had
legalized every cell and cost most nets their wires, so T14's GDS and
sign-off are of the routed database without the ECO. That repair now
locks the placed cells first. Every miss of T14's sign-off is listed with
its figure in `signoff/pending`, and the run records give the detail.

Open:
- the top's route, ECO and sign-off on the 48 um north band (run T16 has
  reached global route), then flat timing and skew across both levels on
  that layout, and the port budgets rebudgeted from flat timing;
- setup after the tree: the walk cache's gate enables behind the reset
  register `walk_reset_n` (-222 ps in T16), the invalidation unit placed in
  the south band, and hold repair beyond its 5% cap;
- the sign-off configuration's crossing, structure and inserted-scan
  entries for the top, and the register pairing of its RTL check;
- the cell counts: the partition is about 3,300 cells under the plan at the
  largest queue depth, and the top about three times over it.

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
| `make check` | The test command, run by `.ci/run`: function checks of both levels through `signoff` (lock, design, bench, coverage, and mutants at the top), the partition through placement with the flow's guards and the floorplan check (and that check on a broken copy), and `signoff run --early` on both levels |
| `make bank-place`, `make top-place` | Each level through placement; results under `build/vtlb_bank/` and `build/vtlb/` |
| `make model` | The two Murphi models (outside CI, about eight minutes) |
| `make own-checks`, `make own-checks-selftest` | The project's own checks, and each on a bad input |

`build/` is meant to be a link to a folder outside the checkout.
