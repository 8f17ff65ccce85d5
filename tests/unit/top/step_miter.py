"""Writes the one-cycle miter of a design and its mutant, both read by Yosys into flattened JSON.

Every flip-flop is cut into an input (its present value) and an output (its value after the next clock edge), with
an asynchronous load taking effect at once on both. Every macro and clock gate cell is cut too: its outputs become
inputs and its inputs outputs. The miter then holds both cut netlists on shared inputs, apart from the present
values of the mutated registers, which each side gets on its own. Its output ok is 1 when, under the condition
(the probed reset net asserted, or the mutated registers equal on both sides), every output of the two sides is
equal: the top's outputs, every flip-flop's next value and every macro and clock gate input. Its output ok_running
is the same with the reset net released instead, which must fail wherever the mutated registers are read at all.

Usage: python3 step_miter.py GOLD.json GATE.json OUT_DIR --top fta_top --pair REGISTER [--pair ...]
       --probe NET --probe-active 0 [--unreset REGISTER ...]
"""

import argparse
import json
import os


def cut(design, top, probe):
    """Cuts one flattened module in place and returns its input and output port names and widths."""
    module = design["modules"][top]
    cells = module["cells"]
    ports = module["ports"]
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def fresh(width):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + width))
        next_bit += width
        return bits

    def mux(name, select, when_low, when_high, out):
        cells[name] = {
            "hide_name": 1, "type": "$mux",
            "parameters": {"WIDTH": format(len(out), "032b")},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": when_low, "B": when_high, "S": select, "Y": out},
        }

    for name, cell in list(cells.items()):
        kind = cell["type"]
        connections = cell["connections"]
        label = name[len("$driver$"):] if name.startswith("$driver$") else name
        if kind == "$dff":
            del cells[name]
            ports["state:" + label] = {"direction": "input", "bits": connections["Q"]}
            ports["next:" + label] = {"direction": "output", "bits": connections["D"]}
        elif kind == "$aldff":
            # the load shows on the output at once and is the value after the edge
            del cells[name]
            present = fresh(len(connections["Q"]))
            after = fresh(len(connections["Q"]))
            ports["state:" + label] = {"direction": "input", "bits": present}
            ports["next:" + label] = {"direction": "output", "bits": after}
            active_high = int(cell["parameters"]["ALOAD_POLARITY"], 2) == 1
            load = connections["AD"]
            for suffix, otherwise, out in (("q", present, connections["Q"]), ("d", connections["D"], after)):
                if active_high:
                    mux(name + "$cut_" + suffix, connections["ALOAD"], otherwise, load, out)
                else:
                    mux(name + "$cut_" + suffix, connections["ALOAD"], load, otherwise, out)
        elif kind.startswith("$") and kind not in ("$scopeinfo",) and ("Q" in connections and "CLK" in connections
                                                                         or kind.startswith("$dlatch")):
            raise SystemExit("step_miter: no cut for cell %s of type %s" % (name, kind))
        elif not kind.startswith("$"):
            del cells[name]
            for pin, bits in connections.items():
                direction = cell["port_directions"][pin]
                if direction == "output":
                    ports["macro_out:%s.%s" % (name, pin)] = {"direction": "input", "bits": bits}
                else:
                    ports["macro_in:%s.%s" % (name, pin)] = {"direction": "output", "bits": bits}

    net = module["netnames"].get(probe)
    if net is None:
        raise SystemExit("step_miter: no net %s" % probe)
    ports["probe"] = {"direction": "output", "bits": net["bits"]}
    return {name: (port["direction"], len(port["bits"])) for name, port in ports.items()}


def unreset(design, top, name):
    """Takes the asynchronous load off one register, as a mutant of a lost reset does: it then loads D on every edge."""
    cell = design["modules"][top]["cells"].get("$driver$" + name)
    if cell is None or cell["type"] != "$aldff":
        raise SystemExit("step_miter: no register %s with a reset" % name)
    cell["type"] = "$dff"
    cell["parameters"] = {"CLK_POLARITY": cell["parameters"]["CLK_POLARITY"], "WIDTH": cell["parameters"]["WIDTH"]}
    for pin in ("AD", "ALOAD"):
        del cell["connections"][pin]
        del cell["port_directions"][pin]
    return cell["attributes"].get("src", "")


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gold")
    parser.add_argument("gate")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--pair", action="append", required=True)
    parser.add_argument("--probe", required=True)
    parser.add_argument("--probe-active", type=int, choices=(0, 1), required=True)
    parser.add_argument("--unreset", action="append", default=[], help="a register of GATE to take the reset off")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    sides = {}
    for side, path in (("gold", options.gold), ("gate", options.gate)):
        design = json.load(open(path))
        if side == "gate":
            for name in options.unreset:
                print("step_miter: reset taken off %s (%s)" % (name, unreset(design, options.top, name)))
        sides[side] = cut(design, options.top, options.probe)
        design["modules"] = {"%s_%s" % (options.top, side): design["modules"][options.top]}
        with open(os.path.join(options.out, side + "_cut.json"), "w") as handle:
            json.dump(design, handle)

    if sides["gold"] != sides["gate"]:
        only = sorted(set(sides["gold"].items()) ^ set(sides["gate"].items()))
        raise SystemExit("step_miter: the two sides' cut ports differ: %s" % only[:10])
    ports = sides["gold"]
    pairs = ["state:" + name for name in options.pair]
    for pair in pairs:
        if pair not in ports:
            raise SystemExit("step_miter: no register %s" % pair)

    lines = ["module step_miter ("]
    declarations = []
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input":
            continue
        copies = [("gold_" + name, width), ("gate_" + name, width)] if name in pairs else [(name, width)]
        for port, port_width in copies:
            declarations.append("  input [%d:0] %s" % (port_width - 1, escaped(port)))
    declarations.append("  output ok")
    declarations.append("  output ok_running")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for side in ("gold", "gate"):
        for name, (direction, width) in sorted(ports.items()):
            if direction == "output":
                lines.append("  wire [%d:0] %s;" % (width - 1, escaped(side + "_out_" + name)))
        connections = []
        for name, (direction, width) in sorted(ports.items()):
            if direction == "input":
                source = side + "_" + name if name in pairs else name
            else:
                source = side + "_out_" + name
            connections.append("    .%s(%s)" % (escaped(name), escaped(source)))
        lines.append("  %s_%s u_%s (\n%s\n  );" % (options.top, side, side, ",\n".join(connections)))
    compared = [name for name, (direction, width) in sorted(ports.items()) if direction == "output" and name != "probe"]
    lines.append("  wire [%d:0] equal;" % (len(compared) - 1))
    for index, name in enumerate(compared):
        lines.append("  assign equal[%d] = %s == %s;" % (index, escaped("gold_out_" + name),
                                                      escaped("gate_out_" + name)))
    same = ["(%s == %s)" % (escaped("gold_" + pair), escaped("gate_" + pair)) for pair in pairs]
    lines.append("  wire condition = (%s == 1'b%d) | (%s);" % (escaped("gold_out_probe"), options.probe_active,
                                                                " & ".join(same)))
    lines.append("  wire outputs_equal = &equal;")
    lines.append("  wire running = (%s != 1'b%d) | (%s);" % (escaped("gold_out_probe"), options.probe_active,
                                                              " & ".join(same)))
    lines.append("  assign ok = !condition | outputs_equal;")
    lines.append("  assign ok_running = !running | outputs_equal;")
    lines.append("endmodule")
    with open(os.path.join(options.out, "step_miter.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("step_miter: %d inputs, %d outputs compared, mutated registers %d" % (
        sum(1 for d, _ in ports.values() if d == "input"), len(compared), len(pairs)))


if __name__ == "__main__":
    main()
