"""Power budget of the clock-gating candidates of scripts/gating_groups.tsv, from release 1.1's sign-off instance
power (power/instances.tsv, activity/activity.tcl and layout/final.v of each level's sign-off folder) and the
enable duties that scripts/gating_report.sh measured on 1.1's RTL. Writes the reStructuredText tables that the
specification includes. A missing input, an unparsed row or a candidate flop that 1.1 does not clock from the
root fails."""
import argparse
import csv
import math
import re
import statistics
from collections import Counter, defaultdict

from flop_registers import load, pattern_match
from gating_report import read_probes

LEVELS = ("fta_port", "fta_top")
PARTITIONS = 4                                  # fta_port instances in fta_top
TARGET_CUT = {"fta_port": 0.12, "fta_top": 0.10}
OUTPUTS = {"X", "Y", "GCLK", "Q", "Q_N"}


# INPUTS
def read_instances(path):
    power = {}
    with open(path) as handle:
        for number, row in enumerate(csv.DictReader(handle, delimiter="\t"), 2):
            try:
                power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                          float(row["total_w"]))
            except (KeyError, TypeError, ValueError) as error:
                raise SystemExit(f"BUDGET FAIL: {path}:{number}: unparsed row ({error})")
    if not power:
        raise SystemExit(f"BUDGET FAIL: {path}: no rows")
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # the file ends with the loop that applies the table
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise SystemExit(f"BUDGET FAIL: {path}:{number}: unparsed line")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise SystemExit(f"BUDGET FAIL: {path}: no activity")
    return activity


def read_netlist(path):
    """Instances of a structural Verilog netlist: name to (cell, pin to net)."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "endmodule", "input", "output", "inout", "wire",
                                                     "assign"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise SystemExit(f"BUDGET FAIL: {path}: unparsed statement: {statement[:80]}")
        cell, name, body = match.groups()
        pins = {pin.group(1): pin.group(2).strip().lstrip("\\")
                for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise SystemExit(f"BUDGET FAIL: {path}: no instances")
    return instances


def read_signoff_power(path):
    figures = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["figure"] == "power_mw":
                figures[row["name"]] = float(row["value"])
    for name in ("fta_port", "fta_port-eco", "fta_top", "fta_top-eco"):
        if name not in figures:
            raise SystemExit(f"BUDGET FAIL: {path}: no power_mw of {name}")
    return figures


# CLOCK TREE
def clock_leaves(instances, roots):
    """For every clock sink pin's instance, the clock tree cell that drives it and that cell's sink count; and
    the tree's cells. The tree is every buffer, inverter and clock gate reached from the clock ports."""
    sinks = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                sinks[net].append((name, pin))
    tree = {}
    driver_of_sink = {}
    frontier = list(roots)
    while frontier:
        net = frontier.pop()
        for name, pin in sinks[net]:
            cell, pins = instances[name]
            output = None
            if pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                output = pins.get("X") or pins.get("Y")
            elif pin == "CLK" and cell.startswith("sg13g2_slgcp"):
                output = pins.get("GCLK")
            if output and name not in tree:
                tree[name] = output
                frontier.append(output)
    for name, output in tree.items():
        loads = sinks[output]
        for sink, pin in loads:
            driver_of_sink[(sink, pin)] = (name, len(loads))
    return tree, driver_of_sink


def solve(samples, terms):
    """Least squares of internal power on the transition rates of the given terms (0 CLK, 1 Q, 2 D)."""
    size = len(terms)
    matrix = [[sum(rates[i] * rates[j] for rates, _ in samples) for j in terms] for i in terms]
    vector = [sum(rates[i] * internal for rates, internal in samples) for i in terms]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if matrix[pivot][column] == 0:
            return None
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for row in range(size):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
                vector[row] -= factor * vector[column]
    return {term: vector[index] / matrix[index][index] for index, term in enumerate(terms)}


def fit_energies(samples, what):
    """Energy per CLK, Q and D transition; a term whose energy comes out negative is dropped and the rest
    refitted, since no transition gives energy back."""
    if len(samples) < 10:
        raise SystemExit(f"BUDGET FAIL: {len(samples)} of {what} are too few to fit their energies")
    terms = [0, 1, 2]
    while terms:
        fit = solve(samples, terms)
        if fit is None:
            raise SystemExit(f"BUDGET FAIL: the energies of {what} cannot be told apart")
        negative = [term for term, value in fit.items() if value < 0]
        if not negative:
            return tuple(fit.get(term, 0.0) for term in range(3))
        terms = [term for term in terms if term not in negative]
    raise SystemExit(f"BUDGET FAIL: no energy of {what} fits")


def members_of(flops, instance, registers):
    prefix = f"{instance}." if instance else ""
    matchers = [pattern_match(pattern) for pattern in registers.split()]
    return [flop for flop in flops if flop.register.startswith(prefix)
            and any(match(flop.register[len(prefix):], flop.bit) for match in matchers)]


# BUDGET OF ONE LEVEL
def level_budget(level, rows, netlist_prefix, workload, signoff, strobe_scale):
    flops, gates = load(f"{netlist_prefix}.words.json", f"{netlist_prefix}.flops.json", level)
    _, probes = read_probes(workload, f"{level}_tb")
    power = read_instances(f"{signoff}/power/instances.tsv")
    activity = read_activity(f"{signoff}/activity/activity.tcl")
    instances = read_netlist(f"{signoff}/layout/final.v")
    roots = sorted({flop.source for flop in flops if flop.clock == "root"})
    for root in roots:
        if root not in activity:
            raise SystemExit(f"BUDGET FAIL: no activity of clock {root}")

    # CALIBRATION
    # Internal power = clock x CLK + q x Q + d x D transitions, fitted over the level's flops; a flop's clock pin
    # is its own internal power less its data part, and the quiet flops (clocked at every edge, D and Q still)
    # are the cross-check
    samples = defaultdict(list)
    quiet = defaultdict(list)
    for flop in flops:
        if flop.name not in power:
            raise SystemExit(f"BUDGET FAIL: flop {flop.name} of the RTL is not in {signoff}/power/instances.tsv")
        rates = [activity.get(f"{flop.name}.{pin}") for pin in ("CLK", "Q", "D")]
        if None in rates:
            raise SystemExit(f"BUDGET FAIL: no activity of flop {flop.name}")
        cell, internal = power[flop.name][0], power[flop.name][1]
        samples[cell].append((rates, internal))
        if flop.clock == "root" and rates[0] == activity[flop.source] and rates[1] == 0 and rates[2] == 0:
            quiet[cell].append(internal)
    # the drive-2 flops are too few and too alike to fit alone, so both drives share one fit
    pooled = fit_energies([sample for values in samples.values() for sample in values], "the flops")
    _, per_q, per_d = pooled

    def clock_pin(flop):
        q_rate, d_rate = (activity[f"{flop.name}.{pin}"] for pin in ("Q", "D"))
        internal = power[flop.name][1]
        return min(internal, max(0.0, internal - per_q * q_rate - per_d * d_rate))

    gate_cost = statistics.mean([power[gate.cell][3] for gate in gates.values()]) if gates else None
    if gate_cost is None:
        raise SystemExit(f"BUDGET FAIL: {level} has no clock gate to take a gate's cost from")
    tree, driver_of_sink = clock_leaves(instances, roots)
    mux_of_net = {pins["X"]: name for name, (cell, pins) in instances.items()
                  if cell.startswith("sg13g2_mux2") and "X" in pins}

    # PARTS
    parts = []
    duty_of_flop = {}
    for row in rows:
        probe_name = f"u_gating_{row['group']}_{row['part']}"
        found = sorted((instance, counts) for (instance, probe), counts in probes.items() if probe == probe_name)
        if not found:
            raise SystemExit(f"BUDGET FAIL: no probe {probe_name} in {workload}")
        for instance, counts in found:
            members = members_of(flops, instance, row["registers"])
            if not members:
                raise SystemExit(f"BUDGET FAIL: {row['group']}/{row['part']}: no flop of {row['registers']} "
                                 f"under {instance or level}")
            registers = {flop.register for flop in members}
            per_gate = re.match(r"registers/(\d+)$", row["gates"])
            # registers/N: one gate to about N registers, a remainder of under N/2 joining the last gate
            gate_count = max(1, int(len(registers) / int(per_gate.group(1)) + 0.5)) if per_gate else int(row["gates"])
            if row["duty"] == "any":
                duty = counts["any"] / counts["cycles"]
            elif row["duty"] == "share":
                # loads of all the part's registers, shared out over its gates: at least each gate's duty
                duty = min(1.0, counts["bits"] / counts["cycles"] / gate_count)
            else:
                raise SystemExit(f"BUDGET FAIL: unknown duty rule {row['duty']}")

            pin_mw = leaf_mw = mux_mw = 0.0
            muxes = 0
            for flop in members:
                if flop.clock != "root":
                    raise SystemExit(f"BUDGET FAIL: {flop.name} ({row['group']}/{row['part']}) is behind "
                                     f"{flop.source} in 1.1 already")
                if flop.name in duty_of_flop:
                    raise SystemExit(f"BUDGET FAIL: {flop.name} falls in two candidate parts")
                duty_of_flop[flop.name] = duty
                pin_mw += clock_pin(flop) * 1e3
                leaf, loads = driver_of_sink.get((flop.name, "CLK"), (None, 0))
                if leaf is None:
                    raise SystemExit(f"BUDGET FAIL: no clock tree cell drives {flop.name}")
                leaf_mw += power[leaf][3] / loads * 1e3
                # the enable multiplexer goes: its power is saved, and D now moves with the raw data
                pins = instances[flop.name][1]
                mux = mux_of_net.get(pins.get("D"))
                mux_pins = instances[mux][1] if mux else {}
                if mux and pins.get("Q") in (mux_pins.get("A0"), mux_pins.get("A1")):
                    raw = "A1" if mux_pins.get("A0") == pins.get("Q") else "A0"
                    raw_rate = activity.get(f"{mux}.{raw}")
                    if raw_rate is None:
                        raise SystemExit(f"BUDGET FAIL: no activity of {mux}.{raw}")
                    mux_mw += (power[mux][3] - per_d * (raw_rate - activity[f"{flop.name}.D"])) * 1e3
                    muxes += 1
            cost_mw = gate_count * gate_cost * 1e3
            scale = strobe_scale if row["per_symbol"] == "yes" else 1.0
            parts.append({
                "group": row["group"], "part": row["part"], "instance": instance or f"({level})",
                "enable": row["enable"], "registers": row["registers"], "flops": len(members),
                "gates": gate_count, "duty": duty, "duty_real": duty * scale, "pin_mw": pin_mw,
                "leaf_mw": leaf_mw, "cost_mw": cost_mw, "mux_mw": mux_mw, "muxes": muxes,
                "saving_mw": (1 - duty) * (pin_mw + leaf_mw) - cost_mw,
                "saving_real_mw": (1 - duty * scale) * (pin_mw + leaf_mw) - cost_mw,
            })

    # LEAF BUFFERS SIZED TO THEIR LOAD
    # Internal energy per output transition of each buffer size, the median over this report's buffers; a
    # leaf's internal power is scaled to sg13g2_buf_4 for the share of its loads that the gates leave clocked
    energy = defaultdict(list)
    for name, (cell, internal, switching, total) in power.items():
        size = re.match(r"sg13g2_buf_(\d+)$", cell)
        rate = activity.get(f"{name}.X")
        if size and rate:
            energy[int(size.group(1))].append(internal / rate)
    per_toggle = {size: statistics.median(values) for size, values in energy.items() if len(values) >= 5}
    resize_to = 4
    if resize_to not in per_toggle:
        raise SystemExit(f"BUDGET FAIL: too few sg13g2_buf_{resize_to} in the report for their energy")
    by_name = {flop.name for flop in flops}
    leaves = defaultdict(list)
    for (sink, pin), (leaf, loads) in driver_of_sink.items():
        if sink in by_name and pin == "CLK":
            leaves[leaf].append(sink)
    leaf_cells = Counter(power[leaf][0] for leaf in leaves)
    resize_mw = 0.0
    resized = 0
    for leaf, sinks in leaves.items():
        size = re.match(r"sg13g2_buf_(\d+)$", power[leaf][0])
        if not size or int(size.group(1)) <= resize_to or int(size.group(1)) not in per_toggle:
            continue
        _, loads = driver_of_sink[(sinks[0], "CLK")]
        clocked = (sum(duty_of_flop.get(name, 1.0) for name in sinks) + loads - len(sinks)) / loads
        resize_mw += power[leaf][1] * (1 - per_toggle[resize_to] / per_toggle[int(size.group(1))]) * clocked * 1e3
        resized += 1

    # FLOPS LEFT ON THE ROOT CLOCK, BY UNIT
    room = defaultdict(lambda: [0, 0.0, 0.0])
    for flop in flops:
        if flop.clock != "root" or flop.name in duty_of_flop:
            continue
        leaf, loads = driver_of_sink.get((flop.name, "CLK"), (None, 0))
        if leaf is None:
            raise SystemExit(f"BUDGET FAIL: no clock tree cell drives {flop.name}")
        entry = room[flop.unit or f"({level})"]
        entry[0] += 1
        entry[1] += clock_pin(flop) * 1e3
        entry[2] += power[leaf][3] / loads * 1e3

    return parts, {
        "room": dict(room),
        "flops": len(flops), "gated_flops": sum(1 for flop in flops if flop.clock == "gate"),
        "root_flops": sum(1 for flop in flops if flop.clock == "root"), "gates": len(gates),
        "energies": (pooled[0] * activity[roots[0]] * 1e6, pooled[1] * 1e15, pooled[2] * 1e15),
        "quiet": {cell: (statistics.mean(values) * 1e6, len(values)) for cell, values in quiet.items()},
        "candidate_pin_uw": statistics.mean([clock_pin(flop) for flop in flops if flop.name in duty_of_flop]) * 1e6,
        "gate_cost_uw": gate_cost * 1e6, "tree_cells": len(tree), "leaves": len(leaves),
        "leaf_cells": leaf_cells, "resized": resized, "resize_to": resize_to, "resize_mw": resize_mw,
        "per_toggle_fj": {size: value * 1e15 for size, value in sorted(per_toggle.items())},
        "cycles": max(counts["cycles"] for counts in probes.values()), "probes": probes,
    }


# TABLES
def mw(value):
    return f"{value:.3f}"


def percent(value):
    return f"{100 * value:.1f}%"


def csv_table(title, header, rows, widths=None):
    lines = [f".. csv-table:: {title}", "   :header: " + ", ".join(f'"{cell}"' for cell in header)]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in rows:
        lines.append("   " + ", ".join('"' + str(cell).replace('"', '""') + '"' for cell in row))
    lines.append("")
    return lines


def group_rows(parts):
    groups = {}
    for part in parts:
        group = groups.setdefault(part["group"], Counter())
        for key in ("flops", "gates", "pin_mw", "leaf_mw", "cost_mw", "mux_mw", "saving_mw", "saving_real_mw"):
            group[key] += part[key]
        group["duty_flops"] += part["duty"] * part["flops"]
        group["duty_real_flops"] += part["duty_real"] * part["flops"]
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True)
    parser.add_argument("--signoff-csv", required=True, help="runs/signoff.csv of release 1.1")
    parser.add_argument("--run", required=True)
    parser.add_argument("--source-run", required=True, help="the run whose sign-off folders are read")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--strobe-cycles", type=float, required=True, help="the workload's strobe spacing")
    parser.add_argument("--real-strobe-cycles", type=float, required=True, help="strobe spacing at the real period")
    parser.add_argument("--out", required=True)
    for level in LEVELS:
        parser.add_argument(f"--{level}-netlist", required=True, help="prefix of scripts/gating_netlist.tcl's output")
        parser.add_argument(f"--{level}-workload", required=True, help="workload log with the groups' probes")
        parser.add_argument(f"--{level}-signoff", required=True, help="the level's sign-off folder of 1.1")
    args = parser.parse_args()

    with open(args.groups) as handle:
        table = list(csv.DictReader(handle, delimiter="\t"))
    release = read_signoff_power(args.signoff_csv)
    strobe_scale = args.strobe_cycles / args.real_strobe_cycles
    results = {}
    for level in LEVELS:
        options = vars(args)
        rows = [row for row in table if row["level"] == level]
        if not rows:
            raise SystemExit(f"BUDGET FAIL: {args.groups}: no candidate group of {level}")
        results[level] = level_budget(level, rows, options[f"{level}_netlist"], options[f"{level}_workload"],
                                      options[f"{level}_signoff"], strobe_scale)

    # SUMS
    sums = {}
    for level in LEVELS:
        parts, totals = results[level]
        sums[level] = {key: sum(part[key] for part in parts)
                       for key in ("pin_mw", "leaf_mw", "cost_mw", "mux_mw", "saving_mw", "saving_real_mw")}
        sums[level]["pin_saved"] = sum((1 - part["duty"]) * part["pin_mw"] for part in parts)
        sums[level]["leaf_saved"] = sum((1 - part["duty"]) * part["leaf_mw"] for part in parts)
    port, top = sums["fta_port"], sums["fta_top"]
    own = release["fta_top"] - PARTITIONS * release["fta_port"]

    # WORKLOAD DUTY CYCLES
    port_probes = results["fta_port"][1]["probes"]
    cycles = results["fta_port"][1]["cycles"]

    def probe_duty(instance, probe):
        counts = port_probes.get((instance, probe))
        if counts is None:
            raise SystemExit(f"BUDGET FAIL: no probe {probe} under {instance} for the workload's duty cycles")
        return counts["any"] / counts["cycles"], counts["any"]

    ingress, beats = probe_duty("u_parse", "u_gating_rx_parse_edge")
    busy, busy_cycles = probe_duty("u_release", "u_gating_release_data_field")
    strobes = sum(probe_duty("u_align", f"u_gating_realign_strobe{carrier}")[1] for carrier in (0, 1))

    out = [f".. Generated by scripts/power_budget.py (make budget), run {args.run}, from the sign-off folders of run",
           f"   {args.source_run} (release 1.1, commit {args.commit}) and the workload run of "
           "scripts/gating_report.sh on that",
           "   commit's RTL. Edit the generator or its groups table and renew the tables; do not edit this file.",
           "",
           f"*Generated by run {args.run} from run {args.source_run}, commit {args.commit}.*",
           ""]
    out += [
        f"The workload run ({cycles:,} cycles of ``clk`` in the partition's bench) carries {strobes} strobes. "
        f"The ingress takes a beat in {percent(ingress)} of its cycles ({beats:,} beats, "
        f"{percent(beats / strobes / args.strobe_cycles)} of {strobes} strobe spacings of "
        f"{args.strobe_cycles:,.0f} cycles), and the release pipeline is busy in {percent(busy)} "
        f"({busy_cycles:,} cycles, {percent(busy_cycles / strobes / args.strobe_cycles)} of the spacings). At the "
        f"real period the strobes come every {args.real_strobe_cycles:,.0f} cycles, so every enable that follows "
        f"the symbols is scaled by {args.strobe_cycles:,.0f} / {args.real_strobe_cycles:,.0f} = "
        f"{strobe_scale:.3f}: the ingress to {percent(beats / strobes / args.real_strobe_cycles)} and the "
        f"release to {percent(busy_cycles / strobes / args.real_strobe_cycles)}.",
        ""]
    for level in LEVELS:
        totals = results[level][1]
        clock, per_q, per_d = totals["energies"]
        quiet = ", ".join(f"``{cell}`` {value:.2f} uW ({count:,} flops)"
                          for cell, (value, count) in sorted(totals["quiet"].items()))

        def term(value, name):
            return f"{value:.1f} fJ per {name}" if value > 0 else f"no term for {name} (it fitted below 0)"

        fits = (f"{clock:.2f} uW at every edge of ``clk``, {term(per_q, 'Q transition')} and "
                f"{term(per_d, 'D transition')}, against {quiet} for the flops whose D and Q never move")
        out += [f"``{level}`` (1.1): {totals['flops']:,} flops, {totals['gated_flops']:,} of them behind "
                f"{totals['gates']} clock gates. The flops' internal power, fitted on their clock, Q and D "
                f"transitions over all {totals['flops']:,}: {fits}. A candidate flop's clock pin is its own internal power less its data "
                f"part: {totals['candidate_pin_uw']:.2f} uW on average. One ``sg13g2_slgcp_1`` costs "
                f"{totals['gate_cost_uw']:.2f} uW, the mean of the {totals['gates']} gates in the report. The clock "
                f"tree has {totals['tree_cells']:,} cells, {totals['leaves']:,} of them leaves that drive flops.",
                ""]

    # groups
    rows = []
    for level in LEVELS:
        for name, group in group_rows(results[level][0]).items():
            rows.append([f"``{level}``", name.replace("_", " "), f"{group['flops']:,.0f}", f"{group['gates']:.0f}",
                         percent(group["duty_flops"] / group["flops"]), mw(group["pin_mw"]), mw(group["leaf_mw"]),
                         mw(group["cost_mw"]), mw(group["saving_mw"]),
                         percent(group["duty_real_flops"] / group["flops"]), mw(group["saving_real_mw"])])
    out += csv_table(
        f"Candidate groups: expected saving = (1 - duty) x (clock pins + leaf share) - gates' cost (run {args.run})",
        ["level", "group", "flops", "gates", "enable duty, workload", "clock pins (mW)", "leaf share (mW)",
         "gates' cost (mW)", "saving, workload (mW)", "enable duty, real period", "saving, real period (mW)"], rows)

    # sums
    def line(label, port_value, top_value):
        return [label, port_value, top_value]

    frozen_port = release["fta_port"] - port["saving_mw"]
    frozen_top = release["fta_top"] - top["saving_mw"] - PARTITIONS * port["saving_mw"]
    eco_port = release["fta_port-eco"] - port["saving_mw"]
    eco_top = release["fta_top-eco"] - top["saving_mw"] - PARTITIONS * port["saving_mw"]
    # a target is at least the cut below 1.1, so its limit is rounded down to 10 uW
    limit = {name: math.floor(release[name] * (1 - TARGET_CUT[name.split("-")[0]]) * 100) / 100 for name in release}
    further_port = port["mux_mw"] + results["fta_port"][1]["resize_mw"]
    further_top = top["mux_mw"] + results["fta_top"][1]["resize_mw"] + PARTITIONS * further_port

    def verdict(value, name):
        return f"{value:.2f} mW against {limit[name]:.2f}: {'met' if value <= limit[name] else 'missed'}"

    rows = [
        line("1.1 sign-off ``power_mw``, frozen / ECO", f"{release['fta_port']:.2f} / {release['fta_port-eco']:.2f}",
             f"{release['fta_top']:.2f} / {release['fta_top-eco']:.2f} ({own:.2f} own)"),
        line("flops' clock pins behind the gates, saved", mw(port["pin_saved"]), mw(top["pin_saved"])),
        line("clock tree: leaves below the gates, saved", mw(port["leaf_saved"]), mw(top["leaf_saved"])),
        line("gates' own cost", mw(-port["cost_mw"]), mw(-top["cost_mw"])),
        line("four partitions' saving", "", mw(PARTITIONS * port["saving_mw"])),
        line("**planned gates, saving**", f"{mw(port['saving_mw'])} ({percent(port['saving_mw'] / release['fta_port'])})",
             f"{mw(top['saving_mw'] + PARTITIONS * port['saving_mw'])} "
             f"({percent((top['saving_mw'] + PARTITIONS * port['saving_mw']) / release['fta_top'])})"),
        line("**expected, frozen** (target at least 12% / 10% below 1.1)", verdict(frozen_port, "fta_port"),
             verdict(frozen_top, "fta_top")),
        line("**expected, ECO** (the same saving)", verdict(eco_port, "fta_port-eco"),
             verdict(eco_top, "fta_top-eco")),
        line("enable multiplexers removed (mux2 on D with Q fed back), less the D transitions that they held back "
             "at the fitted D energy, not in the sums above",
             f"{mw(port['mux_mw'])} ({sum(part['muxes'] for part in results['fta_port'][0]):,} cells)",
             f"{mw(top['mux_mw'])} ({sum(part['muxes'] for part in results['fta_top'][0]):,} cells)"),
        line(f"clock tree: leaf buffers above ``sg13g2_buf_{results['fta_port'][1]['resize_to']}`` sized down to it, "
             "estimate, not in the sums above",
             f"{mw(results['fta_port'][1]['resize_mw'])} ({results['fta_port'][1]['resized']} leaves)",
             f"{mw(results['fta_top'][1]['resize_mw'])} ({results['fta_top'][1]['resized']} leaves)"),
        line("expected with both, frozen", f"{frozen_port - further_port:.2f} mW", f"{frozen_top - further_top:.2f} mW"),
        line("planned gates, saving at the real period", mw(port["saving_real_mw"]),
             mw(top["saving_real_mw"] + PARTITIONS * port["saving_real_mw"])),
    ]
    out += csv_table(f"Sum against the targets, mW (run {args.run})", ["line", "``fta_port``", "``fta_top``"], rows)

    energies = ", ".join(f"``sg13g2_buf_{size}`` {value:.1f} fJ"
                         for size, value in results["fta_port"][1]["per_toggle_fj"].items())
    out += [f"The leaf estimate takes each buffer size's internal energy per output transition from the "
            f"partition's report (median over its buffers: {energies}).", ""]

    # parts
    rows = []
    for level in LEVELS:
        for part in results[level][0]:
            rows.append([f"``{level}``", part["group"].replace("_", " "), part["instance"],
                         " ".join(f"``{register}``" for register in part["registers"].split()),
                         f"``{part['enable']}``", part["flops"], part["gates"], percent(part["duty"]),
                         mw(part["saving_mw"])])
    out += csv_table(f"Gated registers and their enables, by unit instance (run {args.run})",
                     ["level", "group", "instance", "registers", "enable (1.1 names)", "flops", "gates",
                      "duty, workload", "saving (mW)"], rows)
    # room for further groups
    rows = []
    for level in LEVELS:
        for unit, (count, pins, leaf) in sorted(results[level][1]["room"].items(), key=lambda item: -item[1][1]):
            rows.append([f"``{level}``", unit, count, mw(pins), mw(leaf)])
    out += csv_table(f"Flops that the candidates leave on the root clock, by unit: clock pins and leaf share at "
                     f"every edge (run {args.run})", ["level", "unit", "flops", "clock pins (mW)",
                                                      "leaf share (mW)"], rows)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"BUDGET fta_port saving {port['saving_mw']:.3f} mW: {frozen_port:.2f} mW frozen against "
          f"{limit['fta_port']:.2f}; fta_top {top['saving_mw'] + PARTITIONS * port['saving_mw']:.3f} mW: "
          f"{frozen_top:.2f} mW against {limit['fta_top']:.2f}")


if __name__ == "__main__":
    main()
