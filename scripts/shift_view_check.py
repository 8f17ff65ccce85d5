"""Writes a copy of a Liberty view with the setup or hold checks of one pin moved, as the planted fault of the
boundary comparison (scripts/view_boundary.tcl).

Adds a number of nanoseconds to every value of the pin's check tables of the given type, and fails unless at
least one table was moved.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--check", choices=["setup", "hold"], required=True)
    parser.add_argument("--by", type=float, required=True, help="ns added to every value")
    args = parser.parse_args()

    with open(args.view) as handle:
        text = handle.read()
    pin = re.search(r'\n    pin\("%s"\) \{\n.*?\n    \}\n' % re.escape(args.pin), text, re.S)
    if not pin:
        sys.exit(f"SHIFT FAIL: no pin {args.pin} in {args.view}")
    moved = []

    def shift_values(match):
        values = re.sub(r"[-+0-9.eE]+", lambda number: "%.5f" % (float(number.group(0)) + args.by), match.group(2))
        moved.append(match.group(0))
        return match.group(1) + values + match.group(3)

    def shift_group(match):
        return re.sub(r'(values\()(.*?)(\);)', shift_values, match.group(0), flags=re.S)

    group = r'timing\(\) \{\s*related_pin : "[^"]+";\s*timing_type : %s_rising;.*?\n      \}' % args.check
    block = re.sub(group, shift_group, pin.group(0), flags=re.S)
    if not moved:
        sys.exit(f"SHIFT FAIL: no {args.check} check on {args.pin} in {args.view}")
    with open(args.out, "w") as handle:
        handle.write(text[:pin.start()] + block + text[pin.end():])
    print(f"SHIFT {args.out}: {len(moved)} {args.check} tables of {args.pin} moved by {args.by:+.3f} ns")


if __name__ == "__main__":
    main()
