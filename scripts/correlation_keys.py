"""Merges the worst paths that each reading found (correlate_paths.tcl without KEYS) into one list of
paths for every reading to time, by class, start, crossed pin and end."""
import argparse
import csv


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("found", nargs="+", help="TSVs of worst paths, one per reading")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    keys = []
    for name in args.found:
        with open(name) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                key = (row["class"], row["start"], row["pin"], row["end"])
                if key not in keys:
                    keys.append(key)
    if not keys:
        raise SystemExit("correlation_keys: no paths in " + ", ".join(args.found))
    with open(args.out, "w") as handle:
        for key in keys:
            handle.write("\t".join(key) + "\n")
    print("KEYS %d paths into %s" % (len(keys), args.out))


if __name__ == "__main__":
    main()
