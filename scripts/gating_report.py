"""Gating report of one level: per unit, the flops behind a clock gate and those on a root clock; per gate, its
flops and its mean enable duty on the workload run (scripts/gating_duty.sh). Prints the level's section of
runs/gating-RELEASE.txt. A flop or gate that cannot be traced, a gate without a measured enable, a gate whose
test enable rose, or a workload run that did not pass fails."""
import argparse
import re
from collections import Counter, defaultdict

from flop_registers import load

PROBE = re.compile(r"^GATING_PROBE (\S+) (\d+) (\d+) (\d+) (\d+) (\d+)$")


def read_probes(path, bench_top):
    """Enable counts of every probe in the run, keyed by the probed instance's path inside the design."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"GATING FAIL: no workload run: {error}")
    verdicts = [line for line in lines if line and not line.startswith(("- ", "GATING_PROBE "))]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in lines):
        raise SystemExit(f"GATING FAIL: {path}: the workload run did not end in BENCH PASS")
    run = lines[0][len("run: "):] if lines[0].startswith("run: ") else "?"
    prefix = f"{bench_top}.dut."
    probes = {}
    for line in lines:
        if not line.startswith("GATING_PROBE "):
            continue
        match = PROBE.match(line)
        if not match:
            raise SystemExit(f"GATING FAIL: {path}: unparsed probe line: {line}")
        path_in_bench, width, cycles, any_high, bits_high, test_high = match.groups()
        if not path_in_bench.startswith(prefix):
            raise SystemExit(f"GATING FAIL: {path}: probe {path_in_bench} outside {prefix}")
        inside = path_in_bench[len(prefix):]
        instance, probe = inside.rsplit(".", 1) if "." in inside else ("", inside)
        if int(cycles) == 0:
            raise SystemExit(f"GATING FAIL: {path}: probe {path_in_bench} saw no clock edge")
        probes[(instance, probe)] = {"width": int(width), "cycles": int(cycles), "any": int(any_high),
                                     "bits": int(bits_high), "test": int(test_high)}
    if not probes:
        raise SystemExit(f"GATING FAIL: {path}: no probe lines")
    return run, probes


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def top_scope(prefix, path):
    return f"({prefix})" if path == "" else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--words", required=True)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--workload", required=True, help="log of scripts/gating_duty.sh")
    args = parser.parse_args()

    flops, gates = load(args.words, args.flops, args.level)
    run, probes = read_probes(args.workload, args.bench_top)

    # GATES AND THEIR DUTY
    duty = {}
    for path, gate in gates.items():
        probe = probes.get((path, "u_gating_gate"))
        if probe is None:
            raise SystemExit(f"GATING FAIL: no enable measured for gate {path} in {args.workload}")
        if probe["test"] != 0:
            raise SystemExit(f"GATING FAIL: gate {path}: test enable high on {probe['test']} edges of the workload")
        if gate.enable_constant:
            raise SystemExit(f"GATING FAIL: gate {path}: its enable is a constant")
        duty[path] = probe["any"] / probe["cycles"]
    cycles = {probe["cycles"] for probe in probes.values()}

    # FLOPS BY UNIT
    roots = sorted({flop.source for flop in flops if flop.clock == "root"})
    units = defaultdict(Counter)
    per_gate = Counter()
    for flop in flops:
        row = units[flop.unit]
        row["flops"] += 1
        if flop.clock == "gate":
            row["gated"] += 1
            per_gate[flop.source] += 1
        else:
            row[flop.source] += 1
    mapped = Counter(flop.mapped_by for flop in flops)
    gated = sum(per_gate.values())

    # TABLE
    print(f"{args.level}: {len(flops):,} flops; {gated:,} behind {len(gates)} clock gates, "
          + ", ".join(f"{sum(row[root] for row in units.values()):,} on the root clock {root}" for root in roots))
    print(f"workload run: {run}, {max(cycles):,} clock edges (probes saw {min(cycles):,} to {max(cycles):,})")
    print(f"flops named by their register's wire: {mapped['alias']:,}; by their always block's source line: "
          f"{mapped['source line']:,}; by their own name: {mapped['own name']:,}")
    print()
    width = max(len(top_scope(args.level, unit)) for unit in units) + 2
    header = f"{'unit':{width}s}{'flops':>7s}{'gated':>7s}" + "".join(f"{root:>10s}" for root in roots)
    print(header)
    print("-" * len(header))
    for unit in sorted(units, key=natural):
        row = units[unit]
        print(f"{top_scope(args.level, unit):{width}s}{row['flops']:7d}{row['gated']:7d}"
              + "".join(f"{row[root]:10d}" for root in roots))
    print("-" * len(header))
    print(f"{'total':{width}s}{len(flops):7d}{gated:7d}"
          + "".join(f"{sum(row[root] for row in units.values()):10d}" for root in roots))
    print()
    width = max([len(path) for path in gates] + [4]) + 2
    header = f"{'gate':{width}s}{'flops':>7s}{'enable duty':>13s}{'clocked from':>16s}"
    print(header)
    print("-" * len(header))
    for path in sorted(gates, key=natural):
        gate = gates[path]
        print(f"{path:{width}s}{per_gate[path]:7d}{100 * duty[path]:12.2f}%{gate.source:>16s}")
    if gates:
        weighted = sum(per_gate[path] * duty[path] for path in gates) / max(gated, 1)
        print("-" * len(header))
        print(f"{'all gates, weighted by flops':{width}s}{gated:7d}{100 * weighted:12.2f}%")
    else:
        print("(no clock gates)")
    print()


if __name__ == "__main__":
    main()
