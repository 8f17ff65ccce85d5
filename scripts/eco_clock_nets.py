#!/usr/bin/env python3
"""Clock nets of a level's ECO build against its frozen build, from the two final DEFs.

A clock net is a net that the DEF marks USE CLOCK. For each one the script compares the pins and the routed
length (the sum of the wire segments' lengths; vias and patches add none). The ECO keeps every clock net's pins
and wires (flow/lib/eco.tcl: its repairs leave every cell with a clock pin on its master, and a round stops
before routing if a clock net would lose its wire), so only the detailed router's repairs beside the ECO's cells
may move a clock wire. It fails where:
- a frozen clock net is missing from the ECO build, or the ECO build has a clock net that the frozen one lacks;
- a clock net's pins differ (a sink added, removed or moved to another net);
- a clock net's routed length grew by more than --max-growth-um. In run make-signoff-12 the detailed router's
  repairs moved no clock wire by more than 13.6 um, and the one clock net that the top ECO's global route took
  again grew by 875.9 um;
- a DEF holds no clock net, or a routing item that the script does not parse.
"""
import argparse
import re
import sys

POINT = r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)'
# A layer, then any of TAPER, TAPERRULE name, STYLE n, MASK n (the tree's nets carry TAPER beside their pins)
LAYER = r'^(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+|\s+MASK\s+\d+)*'
SEGMENT = re.compile(LAYER + r'\s+' + POINT + r'\s*' + POINT + r'(?:\s+\S+)?$')
VIA = re.compile(LAYER + r'\s+' + POINT + r'\s+[A-Za-z_][\w]*$')
PATCH = re.compile(LAYER + r'\s+' + POINT + r'\s+RECT\s+\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)$')
PIN = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def route_length(text, net, errors):
    """Sum of segment lengths in DEF units of the ROUTED part of one net statement."""
    length = 0
    items = re.split(r'\s(?:ROUTED|NEW)\s', ' ' + text)[1:]
    for item in items:
        item = item.strip()
        # The last item ends the statement's routing: drop what follows it (another '+' keyword or ';')
        item = re.split(r'\s+\+\s|\s*;$', item)[0].strip()
        match = SEGMENT.match(item)
        if match:
            _, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == '*' else int(x2)
            y2 = y1 if y2 == '*' else int(y2)
            length += abs(x2 - x1) + abs(y2 - y1)
        elif not (VIA.match(item) or PATCH.match(item)):
            errors.append(f'{net}: unparsed routing item "{item[:80]}"')
    return length


def clock_nets(path, errors):
    """Clock nets of a DEF: name to (sorted pins, routed length in DEF units), and the DEF's units per micron."""
    nets = {}
    units = None
    statement = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            if statement is None and line.lstrip().startswith('- '):
                statement = []
            if statement is not None:
                statement.append(line.strip())
                if line.rstrip().endswith(';'):
                    text = ' '.join(statement)
                    statement = None
                    if not re.search(r'\+ USE CLOCK\b', text):
                        continue
                    name = text.split()[1]
                    head = text.split(' + ')[0]
                    pins = sorted(PIN.findall(head))
                    routed = text.split('+ ROUTED', 1)
                    length = route_length('ROUTED' + routed[1], name, errors) if len(routed) == 2 else 0
                    nets[name] = (pins, length)
    if units is None:
        errors.append(f'{path}: no UNITS DISTANCE MICRONS')
        units = 1000
    if not nets:
        errors.append(f'{path}: no clock net')
    return nets, units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--level', required=True)
    parser.add_argument('--frozen', required=True, help="the frozen build's final DEF")
    parser.add_argument('--eco', required=True, help="the ECO build's final DEF")
    parser.add_argument('--max-growth-um', type=float, default=50.0)
    parser.add_argument('--show', type=int, default=10, help='clock nets listed by growth')
    args = parser.parse_args()

    errors = []
    frozen, units = clock_nets(args.frozen, errors)
    eco, eco_units = clock_nets(args.eco, errors)
    if eco_units != units:
        errors.append(f'units differ: {units} and {eco_units} per micron')
    fails = []
    for name in sorted(set(frozen) - set(eco)):
        fails.append(f'{name}: a frozen clock net missing from the ECO build')
    for name in sorted(set(eco) - set(frozen)):
        fails.append(f'{name}: a clock net of the ECO build that the frozen build lacks')
    rows = []
    for name in sorted(set(frozen) & set(eco)):
        (pins_frozen, length_frozen), (pins_eco, length_eco) = frozen[name], eco[name]
        if pins_frozen != pins_eco:
            fails.append(f'{name}: pins differ ({len(pins_frozen)} frozen, {len(pins_eco)} ECO)')
        growth = (length_eco - length_frozen) / units
        rows.append((growth, name, length_frozen / units, length_eco / units))
        if growth > args.max_growth_um:
            fails.append(f'{name}: routed length {length_frozen / units:.1f} to {length_eco / units:.1f} um, '
                         f'{growth:.1f} um more than frozen (at most {args.max_growth_um:.1f})')
    rows.sort(key=lambda row: (-row[0], row[1]))
    changed = [row for row in rows if abs(row[0]) > 0]
    grown = [row for row in rows if row[0] > 0]

    print(f'# Generated by scripts/eco_clock_nets.py; do not edit. Level {args.level}.')
    print(f'# Frozen DEF {args.frozen}; ECO DEF {args.eco}. Clock nets: DEF USE CLOCK.')
    print(f'clock_nets_frozen {len(frozen)}')
    print(f'clock_nets_eco {len(eco)}')
    print(f'clock_nets_compared {len(rows)}')
    print(f'clock_nets_wire_changed {len(changed)}')
    print(f'clock_nets_wire_grown {len(grown)}')
    print(f'clock_wire_growth_max_um {rows[0][0]:.1f}' if rows else 'clock_wire_growth_max_um none')
    print(f'clock_wire_total_frozen_um {sum(row[2] for row in rows):.1f}')
    print(f'clock_wire_total_eco_um {sum(row[3] for row in rows):.1f}')
    print(f'# The {min(args.show, len(grown))} clock nets that grew most: growth, frozen and ECO length (um), net')
    for growth, name, length_frozen, length_eco in grown[:args.show]:
        print(f'{growth:8.1f} {length_frozen:9.1f} {length_eco:9.1f}  {name}')
    for line in errors:
        print(f'ECO CLOCK NETS ERROR {line}')
    for line in fails:
        print(f'ECO CLOCK NETS FAIL {line}')
    if errors or fails:
        print(f'ECO CLOCK NETS FAIL {args.level}: {len(fails)} faults, {len(errors)} unread items')
        return 1
    print(f'ECO CLOCK NETS PASS {args.level}: {len(rows)} clock nets, pins unchanged, '
          f'growth at most {args.max_growth_um:.1f} um')
    return 0


if __name__ == '__main__':
    sys.exit(main())
