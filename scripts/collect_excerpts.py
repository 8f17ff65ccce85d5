"""Writes short excerpts of one level's build and sign-off reports into a folder to commit.

For the level's stage metrics, the setup and hold path of least slack in its sign-off reports at the slow and fast corners, its
sign-off summary lines and, where given, the output of the project's own measures. Each excerpt names the file
it came from. A report that is missing or holds no path is an error: the script exits 1 and names it."""
import argparse
import pathlib
import re
import sys


def worst_path(report):
    """The full path of an OpenSTA report with the least slack, from its Startpoint to its slack line."""
    text = report.read_text()
    paths = re.findall(r"^Startpoint:.*?^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)\n", text, re.S | re.M)
    if not paths:
        raise ValueError(f"{report} holds no path")
    blocks = re.findall(r"^Startpoint:.*?slack \((?:MET|VIOLATED)\)\n", text, re.S | re.M)
    slacks = [float(value) for value in paths]
    index = min(range(len(slacks)), key=slacks.__getitem__)
    return blocks[index], len(blocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--stages", nargs="+", required=True, help="stage metrics files to keep, by stage name")
    parser.add_argument("--summary-log", required=True, type=pathlib.Path, help="the sign-off run's printed output")
    parser.add_argument("--measure", nargs="*", default=[], help="logs of the project's own measures")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    missing = []

    lines = []
    for stage in args.stages:
        metrics = args.build / "reports" / f"{stage}.metrics"
        if not metrics.exists():
            missing.append(str(metrics))
            continue
        lines.append(f"# {metrics}")
        lines += metrics.read_text().splitlines()
    (args.out / "stage_metrics.txt").write_text("\n".join(lines) + "\n")

    timing = args.signoff / "timing" / "func"
    for name, corner, kind in (("worst_setup_slow.txt", "slow_1p08V_125C", "setup"),
                               ("worst_hold_fast.txt", "fast_1p32V_m40C", "hold")):
        report = timing / corner / f"{kind}.rpt"
        try:
            path, count = worst_path(report)
            (args.out / name).write_text(f"# {report}, the path with the least slack of its {count}\n" + path)
        except (OSError, ValueError) as error:
            missing.append(str(error))

    if not args.summary_log.exists():
        missing.append(str(args.summary_log))
    else:
        keep = [line for line in args.summary_log.read_text().splitlines()
                if re.match(r"^(PASS|FAIL|OPEN|N/A|SKIP)\s|^\s+fail |^figures:|^SIGNOFF ", line)]
        if not any(line.startswith("SIGNOFF ") for line in keep):
            missing.append(f"{args.summary_log} has no SIGNOFF verdict line")
        (args.out / "signoff_summary.txt").write_text(f"# {args.summary_log}\n" + "\n".join(keep) + "\n")

    for entry in args.measure:
        path = pathlib.Path(entry)
        if not path.exists():
            missing.append(str(path))
            continue
        (args.out / f"measure_{path.stem}.txt").write_text(f"# {path}\n" + path.read_text())

    if missing:
        print("EXCERPTS FAIL: " + "; ".join(missing))
        return 1
    print(f"EXCERPTS {args.level}: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
