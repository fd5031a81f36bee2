#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist.

Each chain is traced back from scan_out[i] to scan_in[i] to count its scan
flops and inversions (SDFH has only QN). A partition instance on the way is
followed through its own chain, when its netlist is given. Icarus then shifts
1, 0, 0, 1, 1 and random bits into every chain with scan_en high, and checks
each bit at scan_out[i] exactly the chain's length later.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

from netlist import KIT_CELL, NetlistError, bits, connections, modules, resolve

SCRIPTS = Path(__file__).resolve().parent
MACRO_MODEL = "tb/models/fakeram7_64x256.sv"
BALANCE = 0.10
EXTRA_CYCLES = 64
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    print(f"SCAN_SHIFT FAIL: {message}")
    sys.exit(1)


class Tracer:
    def __init__(self, table):
        self.table = table
        self.drivers = {}
        self.chains = {}

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.table[name]
        drivers = {}
        for cell, instance, text in module.instances:
            pins = connections(text)
            kit = KIT_CELL.match(cell)
            for pin, net in pins.items():
                if kit and pin not in OUTPUT_PINS:
                    continue
                if not kit:
                    inner = self.table.get(cell)
                    if inner is None or inner.ports.get(pin, ("",))[0] != "output":
                        continue
                    for index, bit in enumerate(reversed(bits(net, module.widths))):
                        drivers[bit] = (cell, instance, f"{pin}[{index}]" if inner.ports[pin][1] else pin, pins)
                    continue
                for bit in bits(net, module.widths):
                    drivers[bit] = (cell, instance, pin, pins)
        for target, source in module.assigns:
            drivers[target] = ("assign", source, "", {})
        self.drivers[name] = drivers
        return drivers

    def chain(self, name, index):
        """Scan flops and inversions from scan_in[index] to scan_out[index] of a module."""
        key = (name, index)
        if key in self.chains:
            return self.chains[key]
        module = self.table[name]
        drivers = self.driver_map(name)
        net = f"scan_out[{index}]"
        start = f"scan_in[{index}]"
        flops = 0
        inversions = 0
        for _ in range(200000):
            if net == start:
                self.chains[key] = (flops, inversions % 2)
                return self.chains[key]
            if module.ports.get(net.split("[")[0], ("",))[0] == "input":
                raise NetlistError(f"{name} chain {index} starts at {net}, not {start}")
            if net not in drivers:
                raise NetlistError(f"{name} chain {index}: net {net} has no driver")
            cell, instance, pin, pins = drivers[net]
            if cell == "assign":
                net = instance
                continue
            kit = KIT_CELL.match(cell)
            if not kit:
                port = re.match(r"scan_out\[(\d+)\]$", pin)
                if not port:
                    raise NetlistError(f"{name} chain {index} meets {instance} ({cell}) at its pin {pin}")
                inner_flops, inner_inversions = self.chain(cell, int(port.group(1)))
                flops += inner_flops
                inversions += inner_inversions
                inner = self.table[cell]
                connected = bits(pins["scan_in"], module.widths)
                net = list(reversed(connected))[int(port.group(1))] if inner.ports["scan_in"][1] else connected[0]
                continue
            base = kit.group(1)
            if base.startswith(("BUF", "HB")):
                net = bits(pins["A"], module.widths)[0]
            elif base.startswith("INV"):
                net = bits(pins["A"], module.widths)[0]
                inversions += 1
            elif base.startswith(("SDFH", "SDFL")):
                flops += 1
                inversions += 1
                net = bits(pins["SI"], module.widths)[0]
            elif base.startswith(("DLL", "DHL")):
                net = bits(pins["D"], module.widths)[0]
            elif base.startswith("AND2") and "_scan_gate_" in instance:
                net = bits(pins["A"], module.widths)[0]
            else:
                raise NetlistError(f"{name} chain {index} passes {instance} ({cell}), which is not a buffer, inverter, scan flop, lockup latch or scan gate")
        raise NetlistError(f"{name} chain {index} does not end within 200000 steps")


def testbench_files(module, chains, folder, seed):
    ports = module.ports
    lines = [f"  {module.name} dut ("]
    wires = []
    items = []
    for port, (direction, span) in ports.items():
        width = abs(span[0] - span[1]) + 1 if span else 1
        if port in ("scan_in", "scan_out", "scan_en"):
            items.append(f"    .{port} ({port})")
        elif direction == "input" and port in ("clk", "pclk"):
            items.append(f"    .{port} (clk)")
        elif direction == "input" and port in ("rst_n", "presetn"):
            items.append(f"    .{port} (1'b1)")
        elif direction == "input":
            items.append(f"    .{port} ({width}'d0)")
        else:
            wires.append(f"  wire [{width - 1}:0] unused_{port};")
            items.append(f"    .{port} (unused_{port})")
    lines = wires + lines + [",\n".join(items), "  );"]
    (folder / "scan_shift_dut.svh").write_text("\n".join(lines) + "\n")

    cycles = max(length for length, _ in chains) + EXTRA_CYCLES
    lengths = ", ".join(f"32'd{length}" for length, _ in reversed(chains))
    inverts = "".join(str(invert) for _, invert in reversed(chains))
    params = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int CYCLES = {cycles};",
        f"localparam logic [CHAINS*32-1:0] LENGTHS = {{{lengths}}};",
        f"localparam logic [CHAINS-1:0] INVERT = {len(chains)}'b{inverts};",
        f"localparam int SEED = {seed};",
    ]
    (folder / "scan_shift_params.svh").write_text("\n".join(params) + "\n")


def run(command, log, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
    Path(log).write_text(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="module whose chains are shifted")
    parser.add_argument("netlists", nargs="+", help="netlists or .odb files: the level first, then its partitions")
    parser.add_argument("--out", default="build/own_checks/scan")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    table = {}
    files = []
    try:
        for path in arguments.netlists:
            netlist = resolve(path, out)
            files.append(str(netlist))
            table.update(modules(netlist))
        if arguments.top not in table:
            fail(f"no module {arguments.top} in {' '.join(files)}")
        top = table[arguments.top]
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in top.ports:
                fail(f"{arguments.top} has no port {port}")
        span = top.ports["scan_out"][1]
        count = abs(span[0] - span[1]) + 1 if span else 1
        tracer = Tracer(table)
        chains = [tracer.chain(arguments.top, index) for index in range(count)]
    except NetlistError as error:
        fail(str(error))

    lengths = [length for length, _ in chains]
    for index, (length, invert) in enumerate(chains):
        print(f"SCAN_SHIFT chain {index}: {length} scan flops, {'inverting' if invert else 'non-inverting'}")
    if min(lengths) == 0:
        fail(f"a chain of {arguments.top} holds no scan flop")
    spread = (max(lengths) - min(lengths)) / min(lengths)
    balanced = spread <= BALANCE
    print(f"SCAN_SHIFT {arguments.top}: {count} chains, {min(lengths)} to {max(lengths)} flops, spread {spread:.1%} of the shortest (limit {BALANCE:.0%})")

    testbench_files(top, chains, out, arguments.seed)
    cells = out / "asap7_cells.v"
    code, text = run([sys.executable, str(SCRIPTS / "sim_cells.py"), str(cells)], out / "sim_cells.log", 300)
    if code != 0:
        fail(f"cell models not written: {text.strip()}")
    image = out / "scan_shift.vvp"
    sources = [MACRO_MODEL, str(cells)] + files + [str(SCRIPTS / "scan_shift_tb.sv")]
    code, text = run(["iverilog", "-g2012", "-I", str(out), "-o", str(image), "-s", "scan_shift_tb"] + sources,
                     out / "iverilog.log", arguments.timeout)
    if code != 0 or not image.is_file():
        print("\n".join(text.splitlines()[:20]))
        fail(f"Icarus cannot compile the netlist, see {out / 'iverilog.log'}")
    code, text = run(["vvp", "-n", str(image)], out / "vvp.log", arguments.timeout)
    for line in text.splitlines():
        if line.startswith("SCAN_SHIFT"):
            print(line)
    if code != 0 or "SCAN_SHIFT SIMULATION PASS" not in text:
        fail(f"simulation exit {code}, see {out / 'vvp.log'}")
    if not balanced:
        fail(f"chains of {arguments.top} differ by {spread:.1%}, more than {BALANCE:.0%}")
    print(f"SCAN_SHIFT PASS: {count} chains of {arguments.top} shift")


if __name__ == "__main__":
    main()
