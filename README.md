# Tablan-VTLB

Tablan-VTLB is the banked vector TLB and page-walk sharer of one compute
cluster. It translates up to eight gather or scatter element addresses per
cycle for the eight harts that share the cluster's vector unit, and walks
Sv39 page tables in the cluster L2 when a translation misses. It is built in
ASAP7 for a 1.0 GHz core clock: a spine top level `vtlb` holds the crossbars,
the walk sharer, the walk cache, the fault and invalidation logic and the APB
registers, and eight instances of one hardened bank partition `vtlb_bank`
hold the translations, each in two `fakeram7_64x256` macros.

<img src="runs/vtlb_bank_place.png" width="240" alt="The placed bank partition">

The placed bank partition (run B3 in [runs/](runs/README.rst)): logic on the
west, facing the spine, and the two SRAM macros stacked on the east edge.

## Targets and results

Figures are from the runs named; see [runs/README.rst](runs/README.rst).
Timing before the clock tree uses ideal clocks and estimated wires, and the
SRAM has only a typical-corner view, so every timing figure here is an
estimate until routing and extraction.

TARGETS_TABLE

## Status

STATUS_TEXT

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
| `make check` | The test command, run by `.ci/run`: function checks of both levels through `signoff` (lock, design, bench, mutants), the partition through placement with the flow's guards and the floorplan check (and that check on a broken copy), and `signoff run --early` on both levels |
| `make bank-place`, `make top-place` | Each level through placement; results under `build/vtlb_bank/` and `build/vtlb/` |
| `make model` | The two Murphi models (outside CI, about eight minutes) |
| `make own-checks`, `make own-checks-selftest` | The project's own checks, and each on a bad input |

`build/` is meant to be a link to a folder outside the checkout.
