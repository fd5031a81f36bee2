#!/usr/bin/env python3
"""Four-state reset simulation of vtlb in Icarus, on the RTL or on netlists.

Without --netlist the sources are design.json's files. With --netlist the
given netlists (top and partition) replace them, and the kit's cell models
are read from the platform at run time.
"""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
MACRO_MODEL = "tb/models/fakeram7_64x256.sv"
PACKAGE = "rtl/vtlb_pkg.sv"


def fail(message):
    print(f"RESET_XCHECK FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def compile_errors(text):
    """Distinct error lines, with the line number kept for the first of each kind."""
    seen = {}
    for line in text.splitlines():
        if not re.search(r"\b(error|sorry|assert)\b", line, re.I):
            continue
        key = re.sub(r":\d+:", ":", line)
        key = re.sub(r"'[^']*'|`[^`]*`", "'...'", key)
        seen.setdefault(key, [line, 0])
        seen[key][1] += 1
    return [f"{first} ({count}x)" if count > 1 else first for first, count in seen.values()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], help="gate-level netlist, repeatable")
    parser.add_argument("--out", default="build/own_checks/reset_rtl")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = out / "asap7_cells.v"
    code, text = run([sys.executable, str(SCRIPTS / "sim_cells.py"), str(cells)], out / "sim_cells.log", 300)
    if code != 0:
        fail(f"cell models not written: {text.strip()}")

    if arguments.netlist:
        sources = [PACKAGE] + arguments.netlist
        level = "netlist " + " ".join(arguments.netlist)
    else:
        design = Path("design.json")
        if not design.is_file():
            fail("design.json is missing")
        sources = json.loads(design.read_text()).get("files") or []
        if not sources:
            fail("design.json lists no files")
        level = "RTL of design.json"
    sources += [MACRO_MODEL, str(cells), str(SCRIPTS / "reset_xcheck_tb.sv")]
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        fail(f"missing source {' '.join(missing)}")

    print(f"RESET_XCHECK compiling the {level}")
    image = out / "reset_xcheck.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_xcheck_tb"] + sources
    code, text = run(command, out / "iverilog.log", arguments.timeout)
    if code != 0 or not image.is_file():
        print(f"RESET_XCHECK iverilog exit {code}; distinct errors (full log {out / 'iverilog.log'}):")
        for line in compile_errors(text)[:30]:
            print(f"  {line}")
        fail("Icarus cannot compile the design")

    code, text = run(["vvp", "-n", str(image)], out / "vvp.log", arguments.timeout)
    for line in text.splitlines():
        if line.startswith("RESET_XCHECK"):
            print(line)
    if code != 0 or "RESET_XCHECK PASS" not in text:
        fail(f"simulation exit {code}, see {out / 'vvp.log'}")


if __name__ == "__main__":
    main()
