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
| Mutants at the top, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20, one equivalent in each draw; the one survivor (`u_apb_reset_sync.meta` never reset) still wants a test | `signoff --only mutants`, fb628f1 |
| Coverage, lines / branches | 90% / 90% | top 99.3% / 98.9%, partition 99.6% / 99.4%, judged in CI | `signoff --only coverage`, top at 9b8e048, partition at 704e9b0 |
| Partition setup at SS, placed | WNS no worse than -50 ps | +2.6 ps | B5, e3bad6b |
| Partition setup and hold at SS and FF, routed and extracted | 0 ps | +7.7 ps setup, +3.5 ps hold (sign-off) | B7, 6564a3d |
| Top setup at SS, placed | WNS no worse than -50 ps | -7.5 ps, TNS -8.1 ps on B7's abstract | T10 |
| Top setup at SS, after the clock tree | 0 ps | -116.0 ps after hold repair (placement parasitics); -240.0 ps at global route. With the 48 um north band: -222.4 ps, -187.6 ps at global route | T14, 5c91b55 and 1e1e197; T16, 1d433a7 |
| Top setup and hold, routed and extracted | 0 ps | setup -313.2 ps at SS, hold -117.5 ps at SS and -111.5 ps at FF (sign-off, no ECO); flat across both levels the same. T20 before its ECO (extracted, flow's own figures): setup -50.1 ps at SS, hold -33.5 ps at SS and -39.2 ps at FF | T14, 751cfce; T20, 152fe30 |
| Top setup at SS, placed, frozen RTL | WNS no worse than -50 ps | 0.0 ps, 63,022 cells (T14); 0.0 ps, 60,474 cells, with the pins pulling their registers (T20) | T14, 5c91b55; T20, 152fe30 |
| Partition cells | about 24,000 | 20,808 at `QUEUE_DEPTH` 24, the largest allowed | B2, 1e5b95c |
| Top cells without the partitions | about 17,000 | 54,331 with the eight banks; about 48,700 logic cells | T1 |
| SLVT share | at most 32% per level | partition 16.1%, top 13.4% | B3, T7 |
| Partition utilization | 54% | 52.5% in the 124.992 um outline (own check on the final database); 54% gives 121.728 um | B7 |
| Channels between partitions | at most 12 um | 8.04 um | T7 |
| Scan chains, partition | 8, within 10%, lockup latches between clock branches | 8 of 463 or 464 flops, 36 lockup latches | B7 |
| Scan chains, top | 6 through the 64 partition chains, within 10% | 6 of 6,339 to 6,601 flops (4.1% apart), through all 64 partition chains; shift passes on the final netlist (own check) | T14 |
| Skew across both levels | at most 100 ps | 242.3 ps at SS and 186.4 ps at FF, flat across both levels on the routed top (own script); the port registers spread up to 112.1 ps from their mean (sign-off, limit 50) | T14 |
| Static IR drop | 2.0% top, 1.0% partition | partition passed in B7; top 4.59% on VDD and 4.08% on VSS (sign-off). The mesh is now 2 um M8 and M9 straps on a 6 um pitch fed under 16 um bump pads (a trial on T14's database read 1.28% with equivalent metal); not yet signed off | B7, T14; cd82c5b |
| Full sign-off at either level | SIGNOFF PASS | partition: SIGNOFF PASS, 27 checks (setup +7.7 ps, hold +3.5 ps, 10.6 mW), run again at the top's current RTL (fb628f1). Top: SIGNOFF FAIL, 15 checks passed, 14 missed (slack, routing, clocks, electrical, ir, drc, lvs, equiv, rtl, structure, crossings, size, macros, levels), every miss in `signoff/pending`; structure and crossings pass on T14 with the entries of 5c5fa3f (`signoff --only`) | B7 rebuilt at 791e698; T14, 751cfce |
| CI (`make check` in an empty clone) | passes | function checks passed at 37b1ea0 (42 minutes with 4 cores); the flow checks passed at 427f51e | |

## Status

Tablan-VTLB is **not signed off** as a whole. The partition `vtlb_bank` is
signed off: run B7, rebuilt from placement at 791e698, passes the full
`signoff run` (SIGNOFF PASS, 27 checks), and its RTL is frozen at that
revision. The top's RTL is frozen at c5ed094, after the clock gates'
enables were moved onto registers for the misses that the balanced tree
showed (runs T11 and T12). Since the freeze it has changed once, for a
report: the rtl check of T14's sign-off could not pair registers that
synthesis had merged or re-encoded (a0f0e96). Coverage is judged in CI at
both levels.

The top has reached GDS once, dirty, and has had its first full `signoff
run` (run T14). Every miss of that sign-off is listed with its figure in
`signoff/pending`, and the run records give the detail. Since then the
north band is 48 um, which took the detailed router's first three passes
from 53,884 to 3,123 violations on the same netlist (run T18). Run T20
carries the fixes that T14's sign-off called for: placement that lets the
fixed pins pull their registers (setup met at placement, -58.0 ps at global
route against T16's -187.6 ps), a supply mesh of 2 um M8 and M9 straps fed
under the bump pads, the partitions' scan inputs gated by `scan_en`, RTL
and synthesis changes so that the rtl check can pair registers, a slew
repair in the ECO, and the sign-off entries for crossings, constant outputs
and unread inputs.

Open:
- T20's ECO, GDS and full sign-off (the partition's sign-off at the same RTL
  has passed), then flat timing and skew on that layout. T20's ECO repaired
  slew and hold with the cells locked, then stopped at its placement check
  on two resized cells, which now move with the new buffers;
- detailed routing that converges: T20 left 2,521 violations after three
  passes, in the spine beside rows 0 and 1 on M2 and M3 and in the north
  band;
- the top's clock tree: clock-pin slew (128 ps at TT against 60) and the
  spread of the port registers' clock (112 ps against 50), and the clock
  latency against its budget of 360 +/- 30 ps (about 570 ps at SS);
- the partition's constraints at the new input budget (770 ps spine,
  200 ps partition), taken at its next run, and the RTL four-state check,
  which Icarus cannot compile (`vtlb_bank_mmt.sv:199`);
- the cell counts: the top is over the 1.5-times allowance (51,500 logic
  cells in T14 against 51,000).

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
