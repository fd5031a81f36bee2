#!/usr/bin/env python3
"""SLVT share of the standard cells of each level, from a netlist or an .odb.

Usage: vt_mix.py MODULE=PATH [MODULE=PATH ...]
Tap, fill and decap cells are left out of the count, and so are macros and
partitions, which the level instantiates but does not own.
"""
import argparse
import sys
from collections import Counter

from netlist import KIT_CELL, NetlistError, modules, resolve

SLVT_LIMIT = 0.32
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def level_mix(name, path, scratch):
    netlist = resolve(path, scratch)
    table = modules(netlist)
    if name not in table:
        raise NetlistError(f"{netlist} has no module {name}")
    flavours = Counter()
    others = Counter()
    for cell, _, _ in table[name].instances:
        match = KIT_CELL.match(cell)
        if not match:
            if cell in table:
                raise NetlistError(f"{netlist}: {name} instantiates {cell}, which is defined in the same file; flatten it first")
            others[cell] += 1
            continue
        if match.group(1).startswith(PHYSICAL):
            continue
        flavours[FLAVOURS[match.group(2)]] += 1
    return netlist, flavours, others


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="MODULE=NETLIST or MODULE=DATABASE.odb")
    parser.add_argument("--scratch", default="build/own_checks/vt_mix")
    arguments = parser.parse_args()

    failures = 0
    for level in arguments.levels:
        if "=" not in level:
            print(f"VT_MIX FAIL: {level} is not MODULE=PATH")
            sys.exit(1)
        name, path = level.split("=", 1)
        try:
            netlist, flavours, others = level_mix(name, path, arguments.scratch)
        except NetlistError as error:
            print(f"VT_MIX FAIL {name}: {error}")
            failures += 1
            continue
        total = sum(flavours.values())
        if total == 0:
            print(f"VT_MIX FAIL {name}: no standard cells found in {netlist}")
            failures += 1
            continue
        share = flavours["SLVT"] / total
        counts = " ".join(f"{flavour} {flavours[flavour]}" for flavour in ("SLVT", "LVT", "RVT"))
        blocks = " ".join(f"{cell} {count}" for cell, count in sorted(others.items())) or "none"
        verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
        print(f"VT_MIX {verdict} {name}: {counts}, total {total}, SLVT {share:.1%} (limit {SLVT_LIMIT:.0%}); macros and partitions: {blocks}")
        if verdict == "FAIL":
            failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
