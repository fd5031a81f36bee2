#!/usr/bin/env python3
"""Power of each SRAM macro in the sign-off power report (instances.tsv)."""
import argparse
import sys
from pathlib import Path

LIMIT_MW = 2.5
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"SRAM_POWER FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?", default="build/signoff/vtlb_bank/power/instances.tsv")
    parser.add_argument("--macro", default="fakeram7_64x256")
    parser.add_argument("--count", type=int, default=2, help="macros expected in the report")
    arguments = parser.parse_args()

    report = Path(arguments.report)
    if not report.is_file():
        fail(f"{report} is missing; it comes from a full signoff run")
    lines = report.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{report} does not start with the header {' '.join(COLUMNS)}")

    misses = 0
    found = 0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{report} line {number} is not {len(COLUMNS)} fields: {line}")
        if fields[1] != arguments.macro:
            continue
        try:
            milliwatts = float(fields[5]) * 1e3
        except ValueError:
            fail(f"{report} line {number} has no number for total_w: {line}")
        found += 1
        verdict = "PASS" if milliwatts >= LIMIT_MW else "FAIL"
        print(f"SRAM_POWER {verdict} {fields[0]}: {milliwatts:.3f} mW (at least {LIMIT_MW} mW)")
        if verdict == "FAIL":
            misses += 1
    if found != arguments.count:
        fail(f"{found} {arguments.macro} instances in {report}, expected {arguments.count}")
    if misses:
        fail(f"{misses} of {found} macros below {LIMIT_MW} mW")
    print(f"SRAM_POWER PASS: {found} macros")


if __name__ == "__main__":
    main()
