"""Reading of flat gate-level netlists, shared by the own checks."""
import os
import re
import subprocess
from dataclasses import dataclass, field
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
SKIPPED = {"parameter", "localparam", "defparam"}


class NetlistError(Exception):
    pass


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def from_database(database, netlist, timeout=900):
    """Write a netlist from an .odb with openroad and return its path."""
    environment = dict(os.environ, ODB=str(database), NETLIST=str(netlist))
    command = ["openroad", "-no_init", "-exit", "-threads", "2", str(SCRIPTS / "write_netlist.tcl")]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise NetlistError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise NetlistError(f"openroad timed out writing {netlist}")
    if result.returncode != 0 or not Path(netlist).is_file():
        tail = " | ".join(result.stdout.strip().splitlines()[-3:])
        raise NetlistError(f"openroad could not write a netlist from {database}: {tail}")
    return Path(netlist)


def resolve(path, scratch):
    """A netlist path as given, or one written from an .odb into scratch."""
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"{path} is missing")
    if path.suffix == ".odb":
        # Both levels' final databases are called 6_final.odb
        return from_database(path, Path(scratch) / f"{path.resolve().parent.name}_{path.stem}.v")
    return path


def net_name(text):
    """One net reference without spaces; an escaped name keeps its backslash."""
    text = text.strip()
    if text.startswith("\\"):
        return "\\" + text[1:].strip()
    return re.sub(r"\s+", "", text)


def modules(path):
    """Map each module name of a netlist file to a Module."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    result = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(net_name(match.group(1)))
        body = match.group(2)
        statements = body[body.find(";") + 1:].split(";")
        for statement in statements:
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words or words[0] in SKIPPED:
                continue
            if words[0] in DECLARATIONS:
                declared = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, flags=re.S)
                if not declared:
                    raise NetlistError(f"{path}: unparsed declaration in {module.name}: {statement[:80]}")
                kind, msb, lsb, names = declared.groups()
                span = (int(msb), int(lsb)) if msb is not None else None
                for name in re.findall(r"\\\S+|[A-Za-z_]\w*", names):
                    module.widths[net_name(name)] = span
                    if kind in ("input", "output", "inout"):
                        module.ports[net_name(name)] = (kind, span)
                continue
            if words[0] == "assign":
                assigned = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
                if not assigned:
                    raise NetlistError(f"{path}: unparsed assign in {module.name}: {statement[:80]}")
                module.assigns.append((net_name(assigned.group(1)), net_name(assigned.group(2))))
                continue
            if not re.match(r"^[A-Za-z_]\w*$", words[0]) or len(words) < 2:
                raise NetlistError(f"{path}: unparsed statement in {module.name}: {statement[:80]}")
            instance = re.match(r"(\\\S+|\w+)\s*(.*)$", words[1], flags=re.S)
            if not instance:
                raise NetlistError(f"{path}: unparsed instance in {module.name}: {statement[:80]}")
            module.instances.append((words[0], net_name(instance.group(1)), instance.group(2)))
        result[module.name] = module
    if not result:
        raise NetlistError(f"{path}: no module found")
    return result


def bits(text, widths):
    """Expand a connection (net, bit, range or concatenation) into bits, MSB first."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        parts = re.findall(r"\\\S+(?:\s*\[\d+\])?|[^,\s{}][^,{}]*", text[1:-1])
        expanded = []
        for part in parts:
            expanded += bits(part, widths)
        return expanded
    ranged = re.match(r"^(\\\S+|[A-Za-z_]\w*)\s*\[(\d+):(\d+)\]$", text)
    if ranged:
        name, msb, lsb = net_name(ranged.group(1)), int(ranged.group(2)), int(ranged.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    name = net_name(text)
    span = widths.get(name)
    if span and "[" not in name:
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def connections(text, widths=None):
    """Map pin name to the connection text of a named port list .PIN(net)."""
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", text):
        pins[pin] = net.strip()
    return pins
