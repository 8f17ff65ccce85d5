"""Access-based SRAM power from a workload run's clock edges by enable state (scripts/sram_access_probe.sv), at the
kit's Liberty energies of A_CLK, beside sign-off's instance power of the same macros.

Each macro's edges are split by the state of (A_MEN, A_WEN, A_REN); each state costs the A_CLK internal_power
group whose 'when' it meets. Two figures come out of the same counts and the same Liberty:
- access: the energy of the states as they occurred, edge by edge, times the clock frequency;
- duty-weighted: each state weighted by the product of the three pins' duties taken one by one, which is how
  sign-off's power weighs a 'when' group (OpenSTA's Power::evalBddDuty treats the pins as independent).
Address, data and mask pin energies and leakage are left out of both; sign-off's column holds everything."""
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

PINS = ("A_MEN", "A_WEN", "A_REN")
STATES = [(men, wen, ren) for men in (0, 1) for wen in (0, 1) for ren in (0, 1)]  # index {men, wen, ren}
READ, WRITE = (1, 0, 1), (1, 1, 0)


def fail(message):
    raise SystemExit(f"SRAM ACCESS FAIL: {message}")


# LIBERTY
def group_body(text, start):
    """The text inside the braces of the group whose header starts at start."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[open_at + 1:position]
    fail("unbalanced braces in the Liberty")


def when_holds(expression, state):
    if not re.fullmatch(r"[\sA-Z_!&|()]+", expression) or set(re.findall(r"A_[A-Z]+", expression)) - set(PINS):
        fail(f"A_CLK power condition '{expression}' names other pins")
    python = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    for pin, value in zip(PINS, state):
        python = python.replace(pin, str(bool(value)))
    return eval(python)


def clock_energies(path, cell):
    """pJ per clock cycle for each enable state, from the A_CLK internal_power groups of cell in path."""
    if not os.path.isfile(path):
        fail(f"{path}: no such Liberty")
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or \
            not re.search(r'voltage_unit\s*:\s*"1V"', text):
        fail(f"{path}: energy unit is not pF x V^2 (pJ)")
    found = re.search(r"cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text)
    if not found:
        fail(f"{path}: no cell {cell}")
    body = group_body(text, found.start())
    pin = re.search(r"pin\s*\(\s*A_CLK\s*\)", body)
    if not pin:
        fail(f"{path}: {cell} has no pin A_CLK")
    groups = re.findall(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]+)"\s*;\s*'
                        r'rise_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE]+)"?\s*\)\s*;\s*\}\s*'
                        r'fall_power\s*\(\s*"scalar"\s*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE]+)"?\s*\)',
                        group_body(body, pin.start()))
    energies = {}
    for state in STATES:
        matching = [float(rise) + float(fall) for when, rise, fall in groups if when_holds(when, state)]
        if len(matching) != 1:
            fail(f"{path}: {cell} A_CLK has {len(matching)} power groups for state {state}")
        energies[state] = matching[0]
    return energies


def signoff_corner(power_dir):
    """The corner of the standard-cell Liberty that sign-off's power read, from its script."""
    script = os.path.join(power_dir, "power.tcl")
    if not os.path.isfile(script):
        fail(f"{script}: no such file")
    corners = re.findall(r"sg13g2_stdcell_([a-z]+_[0-9p]+V_m?[0-9]+C)\.lib", open(script).read())
    if len(set(corners)) != 1:
        fail(f"{script}: names {len(set(corners))} standard-cell corners")
    return corners[0]


def signoff_copy_energies(power_dir, cell):
    """The same A_CLK energies from the Liberty copy that sign-off's power read, where one holds the cell."""
    for name in sorted(os.listdir(power_dir)):
        path = os.path.join(power_dir, name)
        if name.endswith(".lib") and re.search(r"cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", open(path).read()):
            return clock_energies(path, cell), name
    return None, None


# COUNTS AND SIGN-OFF
def read_counts(log):
    if not os.path.isfile(log):
        fail(f"{log}: no such log")
    lines = open(log).read().splitlines()
    verdicts = [line for line in lines if re.match(r"BENCH (PASS|FAIL)", line)]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        fail(f"{log}: the workload run did not end in BENCH PASS")
    macros = {}
    for line in lines:
        if not line.startswith("SRAM_ACCESS"):
            continue
        fields = line.split()
        if len(fields) != 11:
            fail(f"{log}: unparsed line '{line}'")
        path = fields[1].split(".")
        if len(path) < 4 or path[1] != "dut" or path[-1] != "u_access_probe":
            fail(f"{log}: unexpected probe path {fields[1]}")
        try:
            counts = [int(field) for field in fields[3:]]
        except ValueError:
            fail(f"{log}: unparsed line '{line}'")
        if sum(counts) == 0:
            fail(f"{log}: {fields[1]} saw no clock edge")
        macros[".".join(path[2:-1])] = (fields[2], dict(zip(STATES, counts)))
    if not macros:
        fail(f"{log}: no SRAM instance found (no SRAM_ACCESS line)")
    return macros


def read_signoff(tsv):
    if not os.path.isfile(tsv):
        fail(f"{tsv}: no such file")
    srams, partitions = {}, set()
    with open(tsv) as handle:
        for number, row in enumerate(csv.DictReader(handle, delimiter="\t"), 2):
            try:
                cell, total = row["cell"], float(row["total_w"])
            except (KeyError, TypeError, ValueError) as error:
                fail(f"{tsv}:{number}: unparsed row ({error})")
            if cell.startswith("RM_"):
                srams[row["instance"]] = (cell, total * 1e3)
            elif not cell.startswith("sg13g2_"):
                partitions.add(row["instance"])
    if not srams:
        fail(f"{tsv}: no SRAM row")
    return srams, partitions


# POWER
def figures(counts, energies, mhz):
    edges = sum(counts.values())
    access = sum(counts[state] * energies[state] for state in STATES) / edges * mhz * 1e-3
    duty = [sum(counts[state] for state in STATES if state[bit]) / edges for bit in range(3)]
    weighted = 0.0
    for state in STATES:
        weight = 1.0
        for bit in range(3):
            weight *= duty[bit] if state[bit] else 1.0 - duty[bit]
        weighted += weight * energies[state]
    return edges, access, weighted * mhz * 1e-3, duty


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", action="append", required=True, metavar="NAME=LOG:SIGNOFF_DIR",
                        help="a level's workload log and its sign-off folder")
    parser.add_argument("--liberty-dir", required=True, help="the kit's SRAM Liberty folder")
    parser.add_argument("--mhz", type=float, required=True)
    parser.add_argument("--cycles", type=int, default=1400, help="counts are also given per this many cycles")
    arguments = parser.parse_args()

    print(f"{'level':9s} {'macro':40s} {'edges':>6s} {'reads':>6s} {'writes':>6s} {'other':>6s} "
          f"{'rd/' + str(arguments.cycles):>7s} {'wr/' + str(arguments.cycles):>7s} {'access mW':>9s} "
          f"{'duty mW':>8s} {'sign-off mW':>11s}")
    for entry in arguments.level:
        name, _, rest = entry.partition("=")
        log, _, signoff_dir = rest.partition(":")
        if not name or not log or not signoff_dir:
            fail(f"'{entry}' is not NAME=LOG:SIGNOFF_DIR")
        power_dir = os.path.join(signoff_dir, "power")
        corner = signoff_corner(power_dir)
        srams, partitions = read_signoff(os.path.join(power_dir, "instances.tsv"))
        macros = read_counts(log)
        libraries = {}
        groups = defaultdict(lambda: [0.0, 0.0, 0.0, 0, 0, 0])
        for instance in sorted(macros):
            cell, counts = macros[instance]
            if cell not in libraries:
                kit = os.path.join(arguments.liberty_dir, f"{cell}_{corner}.lib")
                libraries[cell] = clock_energies(kit, cell)
                copy, copy_name = signoff_copy_energies(power_dir, cell)
                if copy is not None and copy != libraries[cell]:
                    fail(f"{cell}: sign-off's {copy_name} has other A_CLK energies than {kit}")
                print(f"# {name}: {cell} at {corner}, {os.path.basename(kit)}: read {libraries[cell][READ]:.4f} pJ, "
                      f"write {libraries[cell][WRITE]:.4f} pJ"
                      + (f", as in sign-off's {copy_name}" if copy is not None else ""))
            edges, access, weighted, _ = figures(counts, libraries[cell], arguments.mhz)
            owner = instance.split(".")[0]
            if owner in partitions:
                group, signoff = f"{name} {owner}", None
            elif instance in srams:
                group, signoff = f"{name} own", srams[instance][1]
            else:
                fail(f"{name}: counted macro {instance} has no row in sign-off's instance power")
            reads, writes = counts[READ], counts[WRITE]
            other = edges - reads - writes - counts[(0, 0, 0)] - counts[(1, 0, 0)]
            print(f"{name:9s} {instance:40s} {edges:6d} {reads:6d} {writes:6d} {other:6d} "
                  f"{reads * arguments.cycles / edges:7.1f} {writes * arguments.cycles / edges:7.1f} "
                  f"{access:9.3f} {weighted:8.3f} " + (f"{signoff:11.3f}" if signoff is not None else f"{'-':>11s}"))
            total = groups[group]
            total[0] += access
            total[1] += weighted
            total[2] += signoff or 0.0
            total[3] += 1
            total[4] += reads * arguments.cycles / edges
            total[5] += writes * arguments.cycles / edges
        missing = set(srams) - set(macros)
        if missing:
            fail(f"{name}: sign-off's SRAM rows {sorted(missing)} were not counted in the run")
        for group in sorted(groups):
            access, weighted, signoff, count, reads, writes = groups[group]
            print(f"{'sum':9s} {group + f' ({count} macros)':40s} {'':6s} {'':6s} {'':6s} {'':6s} {reads:7.1f} "
                  f"{writes:7.1f} {access:9.3f} {weighted:8.3f} "
                  + (f"{signoff:11.3f}" if group.endswith(" own") else f"{'-':>11s}"))


if __name__ == "__main__":
    main()
