"""Flops of a generic netlist (scripts/gating_netlist.tcl) with the register and unit that each one belongs to,
and the clock gate or clock port that clocks it. Any flop whose clock or register cannot be found fails."""
import json
import re
from dataclasses import dataclass

FLOP_TYPE = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|ALDFFE|DFFSR|DFFSRE)_")
GATE_CELL = "sg13g2_slgcp_1"


@dataclass
class Flop:
    name: str           # as the final netlist names the instance
    register: str       # hierarchical register path, as declared in the RTL
    bit: int
    unit: str           # instance path of the register's scope, "" at the level's top
    clock: str          # "gate" or "root"
    source: str         # gate instance path, or clock port
    mapped_by: str      # alias, source line or own name


@dataclass
class Gate:
    path: str           # instance path of the clock_gate wrapper
    cell: str
    clock: str          # "gate" or "root"
    source: str
    enable_constant: bool


def scope(path):
    return path.rsplit(".", 1)[0] if "." in path else ""


def unit_of(register):
    """The module instance that holds a register: its scope without trailing generate blocks, which the RTL
    names g_*"""
    parts = scope(register).split(".") if scope(register) else []
    while parts and parts[-1].startswith("g_"):
        parts.pop()
    return ".".join(parts)


def base_name(flop_name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", flop_name)


def word_registers(words):
    """Register and bit of every flop output bit at word level, and every wire name that aliases it."""
    owner = {}
    by_source = {}
    for name, cell in words["cells"].items():
        if "dff" not in cell["type"]:
            continue
        if name.startswith("$driver$"):
            register = name[len("$driver$"):]
        elif name.startswith("$memory\\"):
            register = re.sub(r"\[\d+\]\$\d+$", "", name[len("$memory\\"):])
        else:
            raise SystemExit(f"GATING FAIL: word-level flop {name} names no register")
        for index, bit in enumerate(cell["connections"]["Q"]):
            if isinstance(bit, int):
                owner[bit] = (register, index)
        source = cell["attributes"].get("src", "")
        if source:
            by_source.setdefault(source, set()).add(register)
    alias = {}
    for name, net in words["netnames"].items():
        bits = net["bits"]
        offset = net.get("offset", 0)
        for index, bit in enumerate(bits):
            if isinstance(bit, int) and bit in owner:
                number = offset + (len(bits) - 1 - index if net.get("upto") else index)
                alias[name if len(bits) == 1 else f"{name}[{number}]"] = owner[bit]
    return alias, by_source


def load(words_path, flops_path, top):
    with open(words_path) as handle:
        words = json.load(handle)["modules"][top]
    with open(flops_path) as handle:
        netlist = json.load(handle)["modules"][top]
    alias, by_source = word_registers(words)

    # drivers of every bit: clock ports and gate outputs
    root = {}
    for port, info in netlist["ports"].items():
        if info["direction"] == "input":
            for bit in info["bits"]:
                if isinstance(bit, int):
                    root[bit] = port
    driver = {}
    for name, cell in netlist["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, cell["type"], pin)

    def clock_of(bit, what):
        if bit in root:
            return "root", root[bit]
        if bit in driver and driver[bit][1] == GATE_CELL and driver[bit][2] == "GCLK":
            return "gate", scope(driver[bit][0])
        found = driver.get(bit, ("nothing", "", ""))
        raise SystemExit(f"GATING FAIL: the clock of {what} comes from {found[0]} ({found[1]}), "
                         "neither a clock port nor a clock gate")

    gates = {}
    flops = []
    for name, cell in sorted(netlist["cells"].items()):
        if cell["type"] == GATE_CELL:
            clock, source = clock_of(cell["connections"]["CLK"][0], f"gate {name}")
            enable = cell["connections"]["GATE"][0]
            gates[scope(name)] = Gate(scope(name), name, clock, source, not isinstance(enable, int))
            continue
        if not FLOP_TYPE.match(cell["type"]):
            if "DFF" in cell["type"] or "DLATCH" in cell["type"]:
                raise SystemExit(f"GATING FAIL: {name}: storage cell {cell['type']} not counted")
            continue
        clock, source = clock_of(cell["connections"]["C"][0], f"flop {name}")
        base = base_name(name)
        if base in alias:
            register, bit = alias[base]
            mapped_by = "alias"
        else:
            # flops renamed by synthesis (recoded states, merged bits) keep their always block's source line
            candidates = by_source.get(cell["attributes"].get("src", ""), set())
            scopes = {scope(candidate) for candidate in candidates}
            if len(scopes) == 1:
                register, bit, mapped_by = sorted(candidates)[0], -1, "source line"
            else:
                register, bit, mapped_by = re.sub(r"\[\d+\]$", "", base), -1, "own name"
        flops.append(Flop(name, register, bit, unit_of(register), clock, source, mapped_by))
    if not flops:
        raise SystemExit(f"GATING FAIL: {flops_path}: no flops")
    return flops, gates


def pattern_match(pattern):
    """A register pattern: * matches any text; a trailing [a:b] selects bits a to b."""
    ranged = re.match(r"^(.*)\[(\d+):(\d+)\]$", pattern)
    if ranged:
        text, low, high = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        expression = re.compile(re.escape(text).replace(r"\*", ".*") + "$")
        return lambda register, bit: bool(expression.match(register)) and low <= bit <= high
    expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
    return lambda register, bit: bool(expression.match(register) or expression.match(f"{register}[{bit}]"))
