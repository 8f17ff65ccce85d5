"""Prices the clock gates of a later RTL (a scripts/gating_report.sh folder) with the model of scripts/power_budget.py
on release 1.1's sign-off power: each flop behind a gate that 1.1 did not have saves (1 - its gate's duty) x (clock
pin + leaf share), found by its name in 1.1's netlist, and each new gate costs the mean of 1.1's gates. Flops that
1.1 does not have are counted and left out."""
import argparse
import statistics

from flop_registers import base_name, load
from gating_report import read_probes
from power_budget import (LEVELS, PARTITIONS, clock_leaves, fit_energies, read_activity, read_instances,
                          read_netlist, read_signoff_power)


def level_saving(level, old_prefix, new_prefix, workload, signoff):
    old_flops, old_gates = load(f"{old_prefix}.words.json", f"{old_prefix}.flops.json", level)
    new_flops, new_gates = load(f"{new_prefix}.words.json", f"{new_prefix}.flops.json", level)
    _, probes = read_probes(workload, f"{level}_tb")
    power = read_instances(f"{signoff}/power/instances.tsv")
    activity = read_activity(f"{signoff}/activity/activity.tcl")
    instances = read_netlist(f"{signoff}/layout/final.v")
    roots = sorted({flop.source for flop in old_flops if flop.clock == "root"})
    for flop in old_flops:
        if flop.name not in power:
            raise SystemExit(f"BUDGET FAIL: flop {flop.name} of 1.1's RTL is not in {signoff}/power/instances.tsv")
    _, per_q, per_d = fit_energies([([activity[f"{flop.name}.{pin}"] for pin in ("CLK", "Q", "D")],
                                     power[flop.name][1]) for flop in old_flops], "the flops")
    _, driver_of_sink = clock_leaves(instances, roots)
    gate_cost = statistics.mean(power[gate.cell][3] for gate in old_gates.values())

    # a gated flop keeps its name but for the cell type that synthesis appends
    old_by_name = {base_name(flop.name): flop for flop in old_flops}
    new = [path for path in new_gates if path not in old_gates]
    saving = 0.0
    priced = missing = 0
    for flop in new_flops:
        if flop.clock != "gate" or flop.source in old_gates:
            continue
        probe = probes.get((flop.source, "u_gating_gate"))
        if probe is None:
            raise SystemExit(f"BUDGET FAIL: no enable measured for gate {flop.source} in {workload}")
        old = old_by_name.get(base_name(flop.name))
        if old is None:
            missing += 1
            continue
        if old.clock != "root":
            raise SystemExit(f"BUDGET FAIL: {old.name} was behind {old.source} in 1.1 already")
        internal = power[old.name][1]
        pin = min(internal, max(0.0, internal - per_q * activity[f"{old.name}.Q"] - per_d * activity[f"{old.name}.D"]))
        leaf, loads = driver_of_sink[(old.name, "CLK")]
        saving += (1 - probe["any"] / probe["cycles"]) * (pin + power[leaf][3] / loads)
        priced += 1
    return (saving - len(new) * gate_cost) * 1e3, len(new), priced, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-csv", required=True, help="runs/signoff.csv of release 1.1")
    parser.add_argument("--old", required=True, help="scripts/gating_report.sh folder of release 1.1")
    parser.add_argument("--new", required=True, help="scripts/gating_report.sh folder of the later RTL")
    for level in LEVELS:
        parser.add_argument(f"--{level}-signoff", required=True, help="the level's sign-off folder of 1.1")
    args = parser.parse_args()

    release = read_signoff_power(args.signoff_csv)
    saving = {}
    for level in LEVELS:
        saving[level], gates, priced, missing = level_saving(
            level, f"{args.old}/{level}/netlist", f"{args.new}/{level}/netlist", f"{args.new}/{level}/workload.log",
            vars(args)[f"{level}_signoff"])
        print(f"BUDGET {level}: {gates} new gates, {priced:,} flops priced, {missing:,} flops not in 1.1's netlist, "
              f"own saving {saving[level]:.3f} mW")
    port = release["fta_port"] - saving["fta_port"]
    top = release["fta_top"] - saving["fta_top"] - PARTITIONS * saving["fta_port"]
    print(f"BUDGET expected frozen power: fta_port {port:.2f} mW (1.1 {release['fta_port']:.2f}), "
          f"fta_top {top:.2f} mW (1.1 {release['fta_top']:.2f})")


if __name__ == "__main__":
    main()
