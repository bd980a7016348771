#!/usr/bin/env python3
"""Net-by-net comparison of two SPEF files of the same layout."""
import argparse
import heapq
import sys

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    return name.replace("\\", "")


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.ground = {}
        self.coupling = {}
        self.resistors = []

    def elmore(self, source, sink):
        """Driver-to-sink resistance and Elmore delay on the tree of least resistance from the driver."""
        edges = {}
        for a, b, ohms in self.resistors:
            edges.setdefault(a, []).append((b, ohms))
            edges.setdefault(b, []).append((a, ohms))
        distance, parent, order = {source: 0.0}, {source: None}, []
        queue = [(0.0, source)]
        while queue:
            far, node = heapq.heappop(queue)
            if far > distance[node]:
                continue
            order.append(node)
            for other, ohms in edges.get(node, []):
                if other not in distance or far + ohms < distance[other]:
                    distance[other], parent[other] = far + ohms, (node, ohms)
                    heapq.heappush(queue, (far + ohms, other))
        if sink not in distance:
            return None, None
        below = {node: self.ground.get(node, 0.0) + self.coupling.get(node, 0.0) for node in order}
        for node in reversed(order):
            if parent[node]:
                below[parent[node][0]] += below[node]
        delay, node = 0.0, sink
        while parent[node]:
            up, ohms = parent[node]
            delay += ohms * below[node]
            node = up
        return distance[sink], delay * 1e-3


def read_spef(path, wanted_pins, wanted_nets):
    """Nets of the file that hold a wanted pin or carry a wanted name."""
    names, found = {}, {}
    cap_scale = res_scale = 1.0
    section, net = None, None

    def node(token):
        if ":" in token:
            owner, _, tail = token.partition(":")
            return names.get(owner, owner) + ":" + tail
        return names.get(token, token)

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                cap_scale = float(words[1]) * UNITS[words[2].upper()]
            elif head == "*R_UNIT":
                res_scale = float(words[1]) * UNITS[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*PORTS":
                section = None
            elif head == "*D_NET":
                section, net = "net", Net(plain(node(words[1])))
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                if net.name in wanted_nets or any(pin.replace(":", "/") in wanted_pins for pin in net.pins):
                    found[net.name] = net
                section, net = None, None
            elif section == "map" and head.startswith("*") and len(words) == 2:
                names[head] = plain(words[1])
            elif section == "*CONN" and head in ("*P", "*I"):
                net.pins[node(words[1])] = words[2]
            elif section == "*CAP":
                farads = float(words[-1]) * cap_scale
                own = node(words[1])
                if len(words) == 3:
                    net.ground[own] = net.ground.get(own, 0.0) + farads
                else:
                    # Either node of a coupling capacitor can be this net's
                    if not (own.startswith(net.name + ":") or own in net.pins):
                        own = node(words[2])
                    net.coupling[own] = net.coupling.get(own, 0.0) + farads
            elif section == "*RES":
                net.resistors.append((node(words[1]), node(words[2]), float(words[3]) * res_scale))
    return found


def stages(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                lines.append((words[0], words[1] if len(words) > 1 else None))
    return lines


def describe(nets, first, second):
    """The net of a stage and the Elmore figures for its sink."""
    if second is None:
        net = nets.get(first)
        return net, (None, None)
    for net in nets.values():
        pins = {pin.replace(":", "/"): pin for pin in net.pins}
        if first in pins and second in pins:
            return net, net.elmore(pins[first], pins[second])
    return None, (None, None)


def coupling_cap(net):
    return sum(net.coupling.values())


def ground_cap(net):
    return sum(net.ground.values())


def total_cap(net):
    return coupling_cap(net) + ground_cap(net)


def resistance(net):
    return sum(ohms for _, _, ohms in net.resistors)


def number(value, digits):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Capacitance in fF, resistance in ohm, "
                                     "and the Elmore delay from driver to sink in ps with coupling taken as grounded.")
    parser.add_argument("first", metavar="A.spef")
    parser.add_argument("second", metavar="B.spef")
    parser.add_argument("nets", metavar="NETS", help="one stage a line: a driver pin and a sink pin (inst/pin, "
                        "or a port), or a net name alone")
    parser.add_argument("--names", nargs=2, default=("A", "B"), help="column labels of the two files")
    args = parser.parse_args()

    wanted = stages(args.nets)
    pins = {pin for stage in wanted for pin in stage if pin and stage[1]}
    names = {stage[0] for stage in wanted if stage[1] is None}
    sides = [read_spef(path, pins, names) for path in (args.first, args.second)]

    a, b = args.names
    columns = ["net", "sink", f"C_{a}", f"C_{b}", f"Cc_{a}", f"Cc_{b}", f"Cg_{a}", f"Cg_{b}",
               f"R_{a}", f"R_{b}", f"Rds_{a}", f"Rds_{b}", f"elm_{a}", f"elm_{b}"]
    print("\t".join(columns))
    for first, second in wanted:
        found = [describe(nets, first, second) for nets in sides]
        if not all(net for net, _ in found):
            print(f"{first}: not found in both files", file=sys.stderr)
            continue
        row = [found[0][0].name, second or "-"]
        for figure, digits in ((total_cap, 3), (coupling_cap, 3), (ground_cap, 3), (resistance, 1)):
            row += [number(figure(net), digits) for net, _ in found]
        row += [number(elmore[0], 1) for _, elmore in found]
        row += [number(elmore[1], 3) for _, elmore in found]
        print("\t".join(row))


if __name__ == "__main__":
    main()
