# Tablan-VTLB

Tablan-VTLB is the banked vector TLB and page-walk sharer of one compute
cluster. It translates up to eight gather or scatter element addresses per
cycle for the eight harts that share the cluster's vector unit, and walks
Sv39 page tables in the cluster L2 when a translation misses. It is built in
ASAP7 for a 1.0 GHz core clock: a spine top level `vtlb` holds the crossbars,
the walk sharer, the walk cache, the fault and invalidation logic and the APB
registers, and eight instances of one hardened bank partition `vtlb_bank`
hold the translations, each in two `fakeram7_64x256` macros.

<img src="runs/t22_final.png" width="200" alt="The routed top level"> <img src="runs/vtlb_bank_place.png" width="240" alt="The placed bank partition">

The routed top level (run T22, with the top's own M7 in blue) and the placed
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
| Mutants at the top, all modules / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20, one equivalent in each draw; the survivor of fb628f1 (`u_apb_reset_sync.meta` never reset) is caught by `reset_apb` | `signoff --only mutants`, bf7ff05 |
| Coverage, lines / branches | 90% / 90% | top 99.3% / 98.9%, partition 99.6% / 99.4%, judged in CI | `signoff --only coverage`, top at 9b8e048, partition at 704e9b0 |
| Partition setup at SS, placed | WNS no worse than -50 ps | +2.6 ps | B5, e3bad6b |
| Partition setup and hold at SS and FF, routed and extracted | 0 ps | +5.1 ps setup, +6.2 ps hold (sign-off) at the 770 ps input budget; B7 +7.7 ps and +3.5 ps | B8, 94d064c; B7, 6564a3d |
| Top setup at SS, placed | WNS no worse than -50 ps | -7.5 ps, TNS -8.1 ps on B7's abstract | T10 |
| Top setup at SS, after the clock tree | 0 ps | -116.0 ps after hold repair (placement parasitics); -240.0 ps at global route. With the 48 um north band: -222.4 ps, -187.6 ps at global route. T22: -68.1 ps after repair, -104.2 ps at global route | T14, 5c91b55 and 1e1e197; T16, 1d433a7; T22, 2d47456 |
| Top setup and hold, routed and extracted | 0 ps | T22 (from synthesis on B8): setup -133.9 ps at SS (337 endpoints), hold -14.3 ps at SS and -13.6 ps at FF in both modes (sign-off, after the ECO over both modes). T20: setup -50.2 ps, hold -5.0 ps, shift-mode hold -53.7 ps | T22, 5473723; T20, d6b1a56 |
| Top setup at SS, placed, frozen RTL | WNS no worse than -50 ps | 0.0 ps, 63,022 cells (T14); 0.0 ps, 60,474 cells, with the pins pulling their registers (T20) | T14, 5c91b55; T20, 152fe30 |
| Partition cells | about 24,000 | 20,808 at `QUEUE_DEPTH` 24, the largest allowed | B2, 1e5b95c |
| Top cells without the partitions | about 17,000 | 54,331 with the eight banks; about 48,700 logic cells | T1 |
| SLVT share | at most 32% per level | partition 16.7%, top 10.0% (own check on the final databases) | B8, T22 |
| Partition utilization | 54% | 52.6% in the 124.992 um outline (own check on the final database); 54% gives 121.728 um | B8 |
| Channels between partitions | at most 12 um | 8.04 um | T7 |
| Scan chains, partition | 8, within 10%, lockup latches between clock branches | 8 of 463 or 464 flops, 36 lockup latches | B7 |
| Scan chains, top | 6 through the 64 partition chains, within 10% | 6 of 6,311 to 6,652 flops (5.4% apart), through all 64 partition chains; shift passes through every chain on the final netlist (own check, 6,311 to 6,652 cycles) | T22 |
| Skew across both levels | at most 100 ps | 97.2 ps at SS and 83.5 ps at FF, flat across both levels on the routed top in both modes (own script; T20 121.9 ps). Clock latency misses its budget: registers 500.5 to 597.7 ps against 360 +/- 30 ps, partition clk pins 309.7 to 362.3 ps against 180 +/- 10 | T22 |
| Static IR drop | 2.0% top, 1.0% partition | partition passes (B8); top 0.98% on VDD and 0.93% on VSS (sign-off), with 2 um M8 and M9 straps on a 6 um pitch fed under 16 um bump pads; T14 4.59% | B8, T20 |
| Full sign-off at either level | SIGNOFF PASS | partition: SIGNOFF PASS, 27 checks (setup +5.1 ps, hold +6.2 ps, 10.5 mW). Top, T22: SIGNOFF OPEN, 22 checks passed, among them equivalence, crossings, clocks, levels, IR drop and power; seven open with their figures in `signoff/pending` (slack, routing, drc, lvs, electrical, size, macros). T20: 16 passed, seven failed | B8, 94d064c; T22, 5473723; T20, d6b1a56 |
| CI (`make check` in an empty clone) | passes | `.ci/run` passed at 7cfb6c5 with an empty HOME (33 minutes with 4 cores, beside a routing run) | 7cfb6c5 |

## Status

Tablan-VTLB is **not signed off** as a whole. The partition `vtlb_bank` is
signed off: run B8, at the port budgets that the top's flat timing gave
(inputs 770 ps on the spine's side), passes the full `signoff run`
(SIGNOFF PASS, 27 checks). Its RTL has changed once since its freeze, for a
failing check: an explicit enum cast in `vtlb_bank_mmt.sv`, without which
Icarus could not compile the RTL for the four-state reset check. The top's
RTL is frozen at c5ed094 and has changed once since, for a report: the rtl
check of T14's sign-off could not pair registers that synthesis had merged
or re-encoded (a0f0e96). Coverage is judged in CI at both levels.

The top's third full `signoff run` is run T22's, the top built from
synthesis on B8 with the ECO that repairs hold in both modes. It ends
SIGNOFF OPEN: 22 checks pass, and every item that fails is in
`signoff/pending` with its figure: setup -133.9 ps at SS
(337 endpoints), hold -14.3 ps at SS and -13.6 ps at FF; routing, DRC and
LVS (109 shorts), which follow from the ECO's detailed routing (9,701
violations at its end, 9,507 of them in the north band among the hold
buffers of the north ports) and from 12 APB pins placed on an M6 supply
pair; 26 slew misses at SS; 52,104 cells against 51,000; and the
partition's abstract, which the partial make of T22 left at B8's version
from before 57980c2. T20's shift-mode hold misses and its tie net are gone.
The route stage itself ended at 56 violations after seven passes.

Open:
- setup at the top. T22's worst paths run from the lane inputs into the
  request crossbar with about 990 ps of data path and a launch clock 51 ps
  late, and the walk cache holds 252 of the 337 failing endpoints;
- the clock latency. A tree of SLVT f-buffers (dd1400b) brought T21's
  placement from 503 to 389 ps at the registers and the partition pins to
  180 to 199 ps, before repair and routing; no build carries it yet;
- the north band. The ECO's hold buffers for the north inputs crowd it, and
  its pins sat on consecutive tracks; the floorplan of 7aa499b spreads them,
  keeps the APB pins off the M6 supply pair and puts the rail-stack pads on
  the tracks, and the ECO now routes six rounds; not yet built;
- the top's cell count (52,104 against 51,000);
- hold across the hierarchy: flat timing on T22 reads -24.1 ps at SS and
  -23.6 ps at FF, about 10 ps worse than the top's own sign-off.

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
