"""The extracted resistance and capacitance of named nets in a SPEF: each net's total capacitance, its grounded
and coupling parts, its summed resistance, and for each pin the resistance from the net's driver along the
resistor tree with the Elmore delay of that path. Used in run views-9 to compare the top's partition clock nets
of releases 1.0 and 1.1, and the partition's clk port net.

Fails when a net is missing, has no driver, or a pin cannot be reached from the driver.
"""
import argparse
import heapq
import sys


def read_nets(path, names):
    """Each named net's D_NET section as (total, conns, caps, resistors), names resolved through the name map."""
    name_map = {}
    wanted = set(names)
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and head.startswith("*") and len(words) == 2 and head[1:].isdigit():
                name_map[head] = words[1]
                continue
            if head == "*D_NET":
                name = name_map.get(words[1], words[1])
                current = None
                if name in wanted:
                    current = {"total": float(words[2]), "conns": [], "caps": [], "resistors": []}
                    nets[name] = current
                section = "net"
                continue
            if current is None:
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                current = None
            elif section == "*CONN" and head in ("*I", "*P"):
                current["conns"].append((resolve(words[1], name_map), words[2]))
            elif section == "*CAP":
                if len(words) == 3:
                    current["caps"].append((resolve(words[1], name_map), None, float(words[2])))
                else:
                    current["caps"].append((resolve(words[1], name_map), resolve(words[2], name_map), float(words[3])))
            elif section == "*RES":
                current["resistors"].append((resolve(words[1], name_map), resolve(words[2], name_map), float(words[3])))
    return nets


def resolve(node, name_map):
    """A node name with its mapped prefix written out (*12:A becomes inst/A's name:A)."""
    if not node.startswith("*"):
        return node
    prefix, _, suffix = node.partition(":")
    name = name_map.get(prefix, prefix)
    return f"{name}:{suffix}" if suffix else name


def analyse(name, net):
    driver = [node for node, direction in net["conns"] if direction == "O"]
    ports = [node for node, direction in net["conns"] if direction == "I" and ":" not in node]
    if not driver and ports:
        driver = ports
    if len(driver) != 1:
        sys.exit(f"NET_RC FAIL: {name} has {len(driver)} drivers")
    root = driver[0]
    ground = {}
    coupling = 0.0
    grounded = 0.0
    for first, second, value in net["caps"]:
        # Coupling counts as ground on this net's node, as OpenSTA takes it without crosstalk
        ground[first] = ground.get(first, 0.0) + value
        if second is None:
            grounded += value
        else:
            coupling += value
    graph = {}
    for first, second, value in net["resistors"]:
        graph.setdefault(first, []).append((second, value))
        graph.setdefault(second, []).append((first, value))

    # Resistance from the driver to every node, and the tree of the shortest paths
    distance = {root: 0.0}
    parent = {root: None}
    queue = [(0.0, root)]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance[node]:
            continue
        for other, value in graph.get(node, []):
            if here + value < distance.get(other, float("inf")):
                distance[other] = here + value
                parent[other] = node
                heapq.heappush(queue, (here + value, other))

    # Capacitance below each node of that tree, for the Elmore delay
    below = {node: ground.get(node, 0.0) for node in distance}
    for node in sorted(distance, key=lambda item: -distance[item]):
        if parent[node] is not None:
            below[parent[node]] += below[node]

    print(f"NET_RC {name}: total {net['total']:.5f} pF (grounded {grounded:.5f}, coupling {coupling:.5f}), "
          f"resistance {sum(value for _, _, value in net['resistors']):.1f} ohm over {len(net['resistors'])} resistors, "
          f"driver {root}")
    for node, direction in net["conns"]:
        if node == root:
            continue
        if node not in distance:
            sys.exit(f"NET_RC FAIL: {name}: {node} is not reached from {root}")
        elmore = 0.0
        step = node
        while parent[step] is not None:
            resistance = next(value for other, value in graph[step] if other == parent[step])
            elmore += resistance * below[step]
            step = parent[step]
        # ohm times pF is ps
        print(f"NET_RC {name} pin {node}: {distance[node]:.1f} ohm from the driver, Elmore {elmore:.2f} ps, "
              f"{below[node]:.5f} pF at the pin")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--net", action="append", required=True)
    args = parser.parse_args()
    nets = read_nets(args.spef, args.net)
    for name in args.net:
        if name not in nets:
            sys.exit(f"NET_RC FAIL: no net {name} in {args.spef}")
        analyse(name, nets[name])


if __name__ == "__main__":
    main()
