import argparse
import json
import os
import re
import sys

BANNED = ["sg13g2_xor2_1", "sg13g2_xnor2_1", "sg13g2_mux4_1", "sg13g2_dlygate4sd1_1", "sg13g2_sdfbbp_1"]
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SCALE = 1.12
ALL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Sign-off extracts the kit's slow corner at maximum RC and its fast corner at minimum RC, every capacitance
# times 1.12 and 0.88 (the C_UNIT of its SPEFs of the frozen levels). Given rules of its own for a corner, it
# takes them as they are, so the updated rules would be timed at nominal RC at slow and fast alike (C_UNIT 1,
# run eco-corr-port-1). Each corner therefore gets its own copy of the updated rules, with every capacitance
# of every layer scaled as sign-off scales the kit's.
CORNER_SCALES = {"max": 1.12, "min": 0.88}

# Capacitance tables of a wire on a layer; RESOVER tables hold only resistance
CAP_TABLES = ["OVER", "UNDER", "DIAGUNDER", "OVERUNDER"]


class KitError(Exception):
    pass


def scaled(value, factor=SCALE):
    return "%g" % (float(value) * factor)


# LAYER RC OF THE FLOW
# set_layer_rc lines of Metal2 to Metal5 get 1.12 times their capacitance. The average signal
# and clock wire figures, used by placement estimates, are also scaled: every signal wire of
# the partition, and nearly every one of the top, lies on these four layers.
def update_set_rc(text):
    found = {layer: 0 for layer in LAYERS}
    wires = {"-signal": 0, "-clock": 0}
    lines = []
    for line in text.splitlines():
        layer = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s", line)
        wire = re.match(r"\s*set_wire_rc\s+(-signal|-clock)\s", line)
        if (layer and layer.group(1) in found) or wire:
            new, count = re.subn(r"(-capacitance\s+)(\S+)",
                                 lambda match: match.group(1) + scaled(match.group(2)), line)
            if count != 1:
                raise KitError("setRC.tcl: no capacitance in: " + line)
            if layer:
                found[layer.group(1)] += 1
            else:
                wires[wire.group(1)] += 1
            line = new
        lines.append(line)
    missing = [name for name, count in {**found, **wires}.items() if count != 1]
    if missing:
        raise KitError("setRC.tcl: expected one capacitance line each for %s" % ", ".join(missing))
    return "\n".join(lines) + "\n", {"layers": found, "wires": wires}


# EXTRACTION RULES
# Rows of a DIST table are: distance, coupling capacitance, fringe capacitance, resistance.
# Both capacitance columns of every capacitance table of the given layers (Metal2 to Metal5 for the
# update) are scaled by the factor. Layer numbers count from Metal1. The update needs rows in every
# capacitance table of its layers; a corner's copy needs rows on every layer, since Metal1 and TopMetal2 lack
# some tables.
def update_rules(text, layers=LAYERS, factor=SCALE, every_table=True):
    numbers = {str(ALL_LAYERS.index(name) + 1): name for name in layers}
    rows = {(layer, table): 0 for layer in layers for table in CAP_TABLES}
    lines = text.splitlines()
    section = None
    in_dist = False
    for index, line in enumerate(lines):
        header = re.match(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*$", line)
        if header:
            layer = numbers.get(header.group(1))
            section = (layer, header.group(2)) if layer and header.group(2) in CAP_TABLES else None
            continue
        if line.startswith("DIST count"):
            in_dist = True
            continue
        if line.startswith("END DIST"):
            in_dist = False
            continue
        if in_dist and section:
            fields = line.split()
            if len(fields) != 4:
                raise KitError("extraction rules line %d: expected 4 fields: %s" % (index + 1, line))
            fields[1] = scaled(fields[1], factor)
            fields[2] = scaled(fields[2], factor)
            lines[index] = " ".join(fields)
            rows[section] += 1
    if every_table:
        empty = ["%s %s" % key for key, count in rows.items() if count == 0]
    else:
        empty = [layer for layer in layers if not any(rows[(layer, table)] for table in CAP_TABLES)]
    if empty:
        raise KitError("extraction rules: no rows in " + ", ".join(empty))
    return "\n".join(lines) + "\n", {"%s %s" % key: count for key, count in rows.items() if count}


# DONT-USE LIST
def platform_dont_use(config):
    match = re.search(r"export DONT_USE_CELLS \+= ((?:[^\n]*\\\n)*[^\n]*)\n", config)
    if not match:
        raise KitError("config.mk: no DONT_USE_CELLS")
    return match.group(1).replace("\\", " ").split(), match


def update_config(config, cells):
    base, match = platform_dont_use(config)
    new = "export DONT_USE_CELLS += " + " \\\n".join(cells) + "\n"
    return config[:match.start()] + new + config[match.end():]


def check_cells_exist(liberty_text, cells):
    missing = [cell for cell in cells if not re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % cell, liberty_text)]
    if missing:
        raise KitError("Liberty: banned cells not in the kit: " + ", ".join(missing))


# CELL LEF FOR SIGN-OFF
# Without the banned cells, so that a database that still holds one is not that LEF's
def update_cell_lef(text):
    removed = []
    for cell in BANNED:
        pattern = re.compile(r"^MACRO %s\n.*?^END %s\n\n?" % (cell, cell), re.M | re.S)
        text, count = pattern.subn("", text)
        if count != 1:
            raise KitError("cell LEF: MACRO %s found %d times" % (cell, count))
        removed.append(cell)
    return text, removed


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="installed platform folder")
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform_out = os.path.join(args.out, "platforms", "ihp-sg13g2")
    os.makedirs(platform_out, exist_ok=True)
    summary = {"banned": BANNED, "capacitance_scale": SCALE, "layers": LAYERS}

    with open(os.path.join(args.platform, "setRC.tcl")) as handle:
        set_rc, summary["set_rc"] = update_set_rc(handle.read())
    rules_path = os.path.realpath(os.path.join(args.platform, "rcx_patterns.rules"))
    with open(rules_path) as handle:
        rules, summary["rules_rows"] = update_rules(handle.read())
    with open(os.path.join(args.platform, "config.mk")) as handle:
        config = handle.read()
    base, _ = platform_dont_use(config)
    dont_use = base + [cell for cell in BANNED if cell not in base]
    for corner in ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]:
        with open(os.path.join(args.kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_%s.lib" % corner)) as handle:
            check_cells_exist(handle.read(), BANNED)
    with open(os.path.join(args.kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")) as handle:
        cell_lef, summary["lef_removed"] = update_cell_lef(handle.read())

    # Every other platform file is the installed one; both names of the rules get the new table
    rewritten = {"setRC.tcl": set_rc, "config.mk": update_config(config, dont_use),
                 "rcx_patterns.rules": rules, "IHP_rcx_patterns.rules": rules}

    # One copy of the updated rules for each RC corner of sign-off
    summary["corner_rules"] = {}
    for rc, factor in CORNER_SCALES.items():
        corner_rules, rows = update_rules(rules, ALL_LAYERS, factor, every_table=False)
        write(os.path.join(args.out, "rcx_patterns_%s.rules" % rc), corner_rules)
        summary["corner_rules"][rc] = {"capacitance_scale": factor, "rows": sum(rows.values())}
    for name in sorted(os.listdir(args.platform)):
        target = os.path.join(platform_out, name)
        if os.path.lexists(target):
            os.remove(target)
        if name in rewritten:
            write(target, rewritten[name])
        else:
            os.symlink(os.path.realpath(os.path.join(args.platform, name)), target)
    missing = [name for name in rewritten if not os.path.exists(os.path.join(args.platform, name))]
    if missing:
        raise KitError("platform files not found: " + ", ".join(missing))

    write(os.path.join(args.out, "dont_use.txt"), "\n".join(dont_use) + "\n")
    write(os.path.join(args.out, "sg13g2_stdcell.lef"), cell_lef)
    summary["dont_use"] = dont_use
    write(os.path.join(args.out, "kit.json"), json.dumps(summary, indent=2) + "\n")
    print("KIT dont-use %d cells, %d banned" % (len(dont_use), len(BANNED)))
    print("KIT setRC.tcl: capacitance x%.2f on %s, and on the signal and clock wire averages"
          % (SCALE, ", ".join(LAYERS)))
    print("KIT extraction rules: %d rows scaled in %d tables"
          % (sum(summary["rules_rows"].values()), len(summary["rules_rows"])))
    print("KIT cell LEF without %s" % ", ".join(summary["lef_removed"]))
    for rc, corner in summary["corner_rules"].items():
        print("KIT rules for %s RC: every capacitance x%.2f, %d rows" % (rc, corner["capacitance_scale"], corner["rows"]))


if __name__ == "__main__":
    try:
        main()
    except (KitError, OSError) as error:
        print("KIT FAIL: %s" % error)
        sys.exit(1)
