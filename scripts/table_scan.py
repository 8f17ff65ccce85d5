"""Writes the table of a level's scan chains from the chain list that the scan flush traced (chains.txt) and
the flush bench's log (run.log)."""
import argparse
import pathlib
import re
import sys

import rst_table

CHAIN = re.compile(r"CHAIN (\d+) length (\d+) inverted (\d+) flops (\d+) (?:through (\S+)|first (\S+) last (\S+))")
FLOPS = re.compile(r"FLOPS scan (\d+) chained (\d+) unchained (\d+) non_scan (\d+)")
FLUSH = re.compile(r"CHAIN (\d+) traced (\d+) measured (\d+) compared (\d+) mismatches (\d+) unknown (\d+) "
                   r"first_mismatch_cycle (-?\d+) (PASS|FAIL)")


def read_chains(path):
    chains = {}
    flops = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        chain = CHAIN.fullmatch(line)
        total = FLOPS.fullmatch(line)
        if chain:
            index, length = int(chain.group(1)), int(chain.group(2))
            if chain.group(5):
                where = f"through ``{chain.group(5)}``"
            else:
                where = f"``{chain.group(6)}`` to ``{chain.group(7)}``"
            chains[index] = (length, int(chain.group(3)), where)
        elif total:
            flops = [int(value) for value in total.groups()]
        else:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
    if not chains or flops is None:
        raise ValueError(f"{path}: no chain or no FLOPS line")
    return chains, flops


def read_flush(path):
    results = {}
    verdict = None
    for line in path.read_text().splitlines():
        match = FLUSH.fullmatch(line.strip())
        if match:
            results[int(match.group(1))] = (int(match.group(3)), int(match.group(5)), int(match.group(6)),
                                            match.group(8))
        elif line.startswith("BENCH "):
            verdict = line.split()[1]
    if verdict is None:
        raise ValueError(f"{path}: no BENCH line")
    return results, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", required=True, type=pathlib.Path)
    parser.add_argument("--flush-log", required=True, type=pathlib.Path)
    parser.add_argument("--shift-period-ns", required=True, type=float)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    try:
        chains, flops = read_chains(args.chains)
        flush, verdict = read_flush(args.flush_log)
    except ValueError as error:
        print(f"TABLE FAIL: {error}")
        return 1

    # Every traced chain must have been flushed; a chain without a result is no pass
    unflushed = sorted(set(chains) - set(flush))
    if unflushed:
        print(f"TABLE FAIL: no flush result for chain {', '.join(map(str, unflushed))} in {args.flush_log}")
        return 1

    rows = []
    for index in sorted(chains):
        length, inverted, where = chains[index]
        measured, mismatches, unknown, result = flush[index]
        rows.append([f"``scan_in[{index}]`` to ``scan_out[{index}]``", f"{length:,}", where, inverted,
                     f"{measured:,} measured, {mismatches} mismatches, {unknown} unknown: {result}"])
    columns = ["chain", "length (flops)", "flops", "inversions", "scan flush"]
    lines = rst_table.header("table_scan.py", [args.chains, args.flush_log], args.run, args.commit)
    longest = max(length for length, _, _ in chains.values())
    lines.append(f"``{args.level}``: {len(chains)} chains, {flops[1]:,} of {flops[0]:,} scan flops chained, "
                 f"{flops[2]} unchained, {flops[3]} flops without scan. The longest chain holds {longest:,} "
                 f"flops, so one load takes {longest:,} shift cycles, {longest * args.shift_period_ns / 1000:.1f} us "
                 f"at a shift period of {args.shift_period_ns:g} ns. Scan flush bench: {verdict}.")
    lines.append("")
    lines += rst_table.list_table(f"Scan chains of ``{args.level}``", columns, rows)
    rst_table.write(args.out, lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
