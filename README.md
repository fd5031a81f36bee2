# Tablan-VTLB

Tablan-VTLB is the banked vector TLB and page-walk sharer of one compute
cluster. It translates up to eight gather or scatter element addresses per
cycle for the eight harts that share the cluster's vector unit, and walks
Sv39 page tables in the cluster L2 when a translation misses. It is built in
ASAP7 for a 1.0 GHz core clock: a spine top level `vtlb` holds the crossbars,
the walk sharer, the walk cache, the fault and invalidation logic and the APB
registers, and eight instances of one hardened bank partition `vtlb_bank`
hold the translations, each in two `fakeram7_64x256` macros.

<img src="runs/vtlb_place.png" width="200" alt="The placed top level"> <img src="runs/vtlb_bank_place.png" width="240" alt="The placed bank partition">

The placed top level (run T7) and bank partition (run B5), from
[runs/](runs/README.rst). At the top, the eight partitions stand in four rows
either side of the spine, their SRAMs (hatched) on the outer edges, with the
north and south bands and the keep-out in the south-west corner. In the
partition, the logic faces the spine and the two SRAM macros are stacked on
the far edge.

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
| Top setup at SS, after the clock tree | 0 ps | -116.0 ps after hold repair (placement parasitics), the clock gates' enables no longer worst; -240.0 ps at global route | T14, 5c91b55 and 1e1e197 |
| Top setup at SS, placed, frozen RTL | WNS no worse than -50 ps | 0.0 ps, 63,022 cells | T14, 5c91b55 |
| Partition cells | about 24,000 | 20,808 at `QUEUE_DEPTH` 24, the largest allowed | B2, 1e5b95c |
| Top cells without the partitions | about 17,000 | 54,331 with the eight banks; about 48,700 logic cells | T1 |
| SLVT share | at most 32% per level | partition 16.1%, top 13.4% | B3, T7 |
| Partition utilization | 54% | 52.5% in the 124.992 um outline (own check on the final database); 54% gives 121.728 um | B7 |
| Channels between partitions | at most 12 um | 8.04 um | T7 |
| Scan chains, partition | 8, within 10%, lockup latches between clock branches | 8 of 463 or 464 flops, 36 lockup latches | B7 |
| Scan chains, top | 6 through the 64 partition chains, within 10% | 6 of 6,348 to 6,613 flops (4.2% apart), through all 64 partition chains | T14 |
| Skew across both levels | at most 100 ps | estimate 105 ps at SS, 65 ps at FF (placement parasitics, not routed); top registers alone 113 ps at SS | T9, T12 |
| Static IR drop | 2.0% top, 1.0% partition | partition passed in B4's partial sign-off; top not measured | B4 |
| Full sign-off at either level | SIGNOFF PASS | partition: SIGNOFF PASS, 27 checks (setup +7.7 ps, hold +3.5 ps, 10.6 mW). Top: not run | B7 rebuilt at 791e698 |
| CI (`make check` in an empty clone) | passes | function checks passed at 37b1ea0 (42 minutes with 4 cores); the flow checks passed at 427f51e | |

## Status

Tablan-VTLB is **not signed off** as a whole. The partition `vtlb_bank` is
signed off: run B7, rebuilt from placement at 791e698, passes the full
`signoff run` (SIGNOFF PASS, 27 checks), and its RTL is frozen at that
revision. The top's RTL is frozen at c5ed094, after the clock gates'
enables were moved onto registers for the misses that the balanced tree
showed (runs T11 and T12). Coverage is judged in CI at both levels.

The top has no GDS or sign-off yet. Run T12 took the last pre-freeze
netlist to detailed routing, which ended its first pass at 64,573
violations. Its global route had counted M7 as blocked over every
partition, because the router blocks the top layer of its range over a
macro whose obstructions reach the layer below. With M8 in the range at no
capacity, run T14, on the frozen RTL with the APB pins moved to the south
channel, ends global routing at 7,561 overflow, but its detailed router's
first pass ends at 98,362 violations, so the top's congestion is not yet
solved. Every open item is listed with its figure in `signoff/pending` or
in the run records.

Open:
- the top's route, ECO, GDS and sign-off, flat timing and skew across both
  levels, scan shift through the top's chains, and the port budgets
  rebudgeted from flat timing;
- setup after the tree on about 600 register inputs that the tree's spread
  leaves 30 to 85 ps short, and hold repair beyond its cap;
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
