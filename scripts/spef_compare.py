#!/usr/bin/env python3
"""Net-by-net comparison of SPEF files of one routed layout, with the wire
lengths and via counts of each net taken from the layout's DEF."""

import argparse
import collections
import re
import sys

CUT_OF_VIA = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}
METALS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUTS = ["mcon", "via", "via2", "via3", "via4"]


def fail(message):
    sys.exit(f"spef_compare: {message}")


def read_def_routes(path):
    """Per net: wire length by layer (um) and via count by cut layer."""
    routes = {}
    units = None
    cut_of = {}
    in_vias = in_nets = False
    net = None
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("VIAS "):
                in_vias = True
            elif line.startswith("END VIAS"):
                in_vias = False
            elif in_vias and line.lstrip().startswith("- "):
                name = line.split()[1]
                layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", line)
                if layers:
                    cut_of[name] = layers.group(1)
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                text = line.strip()
                if text.startswith("- "):
                    name = text.split()[1]
                    net = routes[name] = {"length": collections.Counter(), "vias": collections.Counter(),
                                          "clock": "+ USE CLOCK" in text}
                    text = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                    if not text:
                        continue
                    text = "NEW" + text
                if "+ USE CLOCK" in text and net is not None:
                    net["clock"] = True
                if text.startswith("+ ROUTED"):
                    text = "NEW" + text[len("+ ROUTED"):]
                if not text.startswith("NEW"):
                    continue
                add_statement(net, text[3:].split(), units, cut_of)
    if units is None:
        fail(f"{path} has no UNITS line")
    if not in_nets:
        fail(f"{path} has no NETS section")
    return routes


def add_statement(net, tokens, units, cut_of):
    layer = tokens[0]
    at = 1
    previous = None
    while at < len(tokens):
        token = tokens[at]
        if token in (";", "+"):
            break
        if token == "RECT":
            at += 7
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", at)
            values = tokens[at + 2:close]
            previous = (previous[0] if values[0] == "*" else float(values[0]),
                        previous[1] if values[1] == "*" else float(values[1]))
            at = close + 1
            continue
        if token in ("TAPER", "SHIELD", "NOSHIELD"):
            at += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            at += 2
            continue
        if token == "(":
            close = tokens.index(")", at)
            values = tokens[at + 1:close]
            x = previous[0] if values[0] == "*" else float(values[0])
            y = previous[1] if values[1] == "*" else float(values[1])
            if previous is not None:
                net["length"][layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units
            previous = (x, y)
            at = close + 1
            continue
        if re.match(r"^-?\d+$", token):
            at += 1
            continue
        cut = cut_of.get(token) or CUT_OF_VIA.get(token[:4])
        if cut is None:
            fail(f"via {token} has no known cut layer")
        net["vias"][cut] += 1
        at += 1


def read_spef(path, wanted):
    """Per net: total, grounded and coupling capacitance (fF), resistors, and
    the resistance from the driver to each load."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = parts[1].replace("\\", "")
                elif parts:
                    section = None
            if line.startswith("*D_NET"):
                if c_scale is None or r_scale is None:
                    fail(f"{path} has no *C_UNIT or *R_UNIT line ahead of its nets")
                _, ref, total = line.split()[:3]
                name = names.get(ref, ref).replace("\\", "")
                net = None
                if name in wanted:
                    net = nets[name] = {"total": float(total) * c_scale, "ground": 0.0,
                                        "coupling": 0.0, "couplings": 0, "res": [],
                                        "driver": None, "loads": [], "node_cap": collections.Counter()}
                section = None
            elif net is None:
                continue
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "conn" and line[:2] in ("*I", "*P"):
                parts = line.split()
                node = resolve(parts[1], names)
                direction = parts[2]
                is_driver = (direction == "O") if parts[0] == "*I" else (direction == "I")
                if is_driver:
                    net["driver"] = node
                else:
                    net["loads"].append(node)
            elif section == "cap" and line.strip():
                parts = line.split()
                if len(parts) == 3:
                    net["ground"] += float(parts[2]) * c_scale
                    net["node_cap"][resolve(parts[1], names)] += float(parts[2]) * c_scale
                else:
                    net["coupling"] += float(parts[3]) * c_scale
                    net["couplings"] += 1
                    net.setdefault("coupled", []).append(
                        (resolve(parts[1], names), resolve(parts[2], names), float(parts[3]) * c_scale))
            elif section == "res" and line.strip():
                parts = line.split()
                net["res"].append((resolve(parts[1], names), resolve(parts[2], names),
                                   float(parts[3]) * r_scale))
    for name, net in nets.items():
        net.update(tree_figures(net))
    return nets


def resolve(token, names):
    if ":" in token:
        ref, rest = token.split(":", 1)
        return names.get(ref, ref).replace("\\", "") + ":" + rest
    return names.get(token, token).replace("\\", "")


def tree_figures(net):
    """Sum of resistors, and per load the resistance from the driver."""
    graph = collections.defaultdict(list)
    for first, second, ohms in net["res"]:
        graph[first].append((second, ohms))
        graph[second].append((first, ohms))
    figures = {"res_total": sum(ohms for _, _, ohms in net["res"]), "resistors": len(net["res"]),
               "to_load": {}, "elmore": {}}
    # A coupling counts as grounded on the node of this net, as both timers take it
    for first, second, cap in net.get("coupled", []):
        net["node_cap"][first if first in graph or second not in graph else second] += cap
    root = net["driver"]
    if root is None or root not in graph:
        return figures
    path_r = {root: 0.0}
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, ohms in graph[node]:
            if other not in path_r:
                path_r[other] = path_r[node] + ohms
                parent[other] = (node, ohms)
                order.append(other)
    # Elmore delay from the driver to each load, on the wire's own capacitance (pin loads left out)
    below = collections.Counter(net["node_cap"])
    for node in reversed(order[1:]):
        below[parent[node][0]] += below[node]
    delay = {root: 0.0}
    for node in order[1:]:
        up, ohms = parent[node]
        delay[node] = delay[up] + ohms * below[node] * 1e-3  # ohm * fF = 1e-3 ps
    for load in net["loads"]:
        if load in path_r:
            figures["to_load"][load] = path_r[load]
            figures["elmore"][load] = delay[load]
    return figures


OUTPUT_PINS = ("X", "Y", "GCLK", "Q")
# Pin of a clock tree cell that the clock enters by, by cell type
CLOCK_INPUTS = (("dlclkp", "CLK"), ("sdlclkp", "CLK"), ("", "A"))


def read_def_connections(path):
    """Cell types, and the pins of each net, from the layout's DEF (names without escapes)."""
    masters, pins_of = {}, {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components" and line.lstrip().startswith("- "):
                parts = line.split()
                masters[parts[1].replace("\\", "")] = parts[2]
            elif section == "nets":
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    pins_of[net] = []
                if net is None:
                    continue
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0] if text.startswith("- ") else text):
                    if inst != "PIN" and not re.match(r"^-?\d+$", inst):
                        pins_of[net].append((inst.replace("\\", ""), pin))
                if "+ " in text or text.endswith(";"):
                    net = None if text.endswith(";") else net
    return masters, pins_of


def trace_clock_path(sink, masters, pins_of, root):
    """Nets from the root cell's output to a sink pin (INST/PIN), each with the pin it leads to."""
    net_of = {}
    for net, pins in pins_of.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    inst, pin = sink.rsplit("/", 1)
    path = []
    while True:
        net = net_of.get((inst, pin))
        if net is None:
            fail(f"{inst}/{pin} is on no net of the DEF")
        path.append((net, f"{inst}:{pin}"))
        drivers = [(cell, name) for cell, name in pins_of[net] if name in OUTPUT_PINS]
        if len(drivers) != 1:
            fail(f"net {net} has {len(drivers)} drivers")
        inst = drivers[0][0]
        if inst == root:
            return list(reversed(path))
        master = masters.get(inst, "")
        pin = next(name for kind, name in CLOCK_INPUTS if kind in master)
        if len(path) > 40:
            fail(f"no way from {sink} back to {root}")


def longest_nets(routes, count):
    ranked = sorted(routes, key=lambda name: -sum(routes[name]["length"].values()))
    return ranked[:count]


def fit_per_layer(routes, nets, key):
    """Least squares of a net figure over its layer lengths and via counts."""
    import numpy
    columns = [("length", layer) for layer in METALS] + [("vias", cut) for cut in CUTS]
    rows, values = [], []
    for name, net in nets.items():
        if name not in routes:
            continue
        row = [routes[name][kind][what] for kind, what in columns]
        if sum(row[:len(METALS)]) < 50:
            continue
        rows.append(row)
        values.append(net[key])
    matrix = numpy.array(rows)
    used = matrix.any(axis=0)
    solution, *_ = numpy.linalg.lstsq(matrix[:, used], numpy.array(values), rcond=None)
    result = {}
    for (kind, what), coefficient in zip([c for c, u in zip(columns, used) if u], solution):
        result[what] = coefficient
    return result, len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", nargs=2, action="append", metavar=("LABEL", "FILE"), required=True)
    parser.add_argument("--nets", nargs="*", default=[], help="nets to show besides the longest")
    parser.add_argument("--longest", type=int, default=20)
    parser.add_argument("--fit", type=float, default=0, help="fit per-layer R and C over nets longer than this (um)")
    parser.add_argument("--tsv", help="write every figure of the shown nets here")
    parser.add_argument("--clock-only", action="store_true", help="fit over clock nets (USE CLOCK) alone")
    parser.add_argument("--sinks", nargs="*", default=[],
                        help="clock pins (INST/PIN): compare each net from the root cell to them")
    parser.add_argument("--root", default="u_clocks.u_combine.u_cell", help="cell that the clock paths start at")
    args = parser.parse_args()

    routes = read_def_routes(args.def_file)
    routes = {name.replace("\\", ""): route for name, route in routes.items()}
    if args.sinks:
        masters, pins_of = read_def_connections(args.def_file)
        paths = {sink: trace_clock_path(sink, masters, pins_of, args.root) for sink in args.sinks}
        args.nets += [net for path in paths.values() for net, _ in path]
        args.nets = list(dict.fromkeys(args.nets))
    for name in args.nets:
        if name not in routes:
            fail(f"net {name} is not in {args.def_file}")
    shown = list(dict.fromkeys(args.nets + longest_nets(routes, args.longest)))
    wanted = set(shown)
    if args.fit:
        wanted |= {name for name, route in routes.items() if sum(route["length"].values()) >= args.fit
                   and (route["clock"] or not args.clock_only)}

    readings = {}
    for label, path in args.spef:
        readings[label] = read_spef(path, wanted)
        missing = [name for name in shown if name not in readings[label]]
        if missing:
            fail(f"{path} lacks {len(missing)} shown nets, such as {missing[0]}")

    labels = [label for label, _ in args.spef]
    header = ["net", "um"] + [f"{what}_{label}" for what in ("cap_fF", "ground_fF", "coupling_fF", "res_ohm", "far_ohm") for label in labels]
    rows = []
    for name in shown:
        route = routes[name]
        row = [name, f"{sum(route['length'].values()):.0f}"]
        for what in ("total", "ground", "coupling", "res_total"):
            row += [f"{readings[label][name][what]:.1f}" for label in labels]
        for label in labels:
            loads = readings[label][name]["to_load"]
            row.append(f"{max(loads.values(), default=float('nan')):.1f}")
        rows.append(row)
    print("\t".join(header))
    for row in rows:
        print("\t".join(row))

    print("\nper-layer length (um) and vias of the shown nets")
    print("\t".join(["net"] + METALS + CUTS))
    for name in shown:
        route = routes[name]
        print("\t".join([name] + [f"{route['length'][layer]:.0f}" for layer in METALS]
                        + [str(route["vias"][cut]) for cut in CUTS]))

    if args.fit:
        print(f"\nper-layer fit over nets of {args.fit:.0f} um or more: ohm/um, fF/um, ohm and fF per via")
        for key in ("res_total", "total", "ground", "coupling"):
            for label in labels:
                fitted, count = fit_per_layer(routes, readings[label], key)
                print(f"{key}\t{label}\t{count} nets\t" + "\t".join(f"{what}={value:.4g}" for what, value in fitted.items()))

    if args.sinks:
        print("\nclock paths: per net the length (um), metal by layer, vias, total capacitance (fF), and the")
        print("Elmore delay of the wire alone to the next pin of the path (ps), on each extraction")
        for sink, path in paths.items():
            print(f"\n{sink}")
            print("\t".join(["net", "to", "um", "layers", "vias"] + [f"cap_{label}" for label in labels]
                            + [f"wire_ps_{label}" for label in labels]))
            sums = collections.Counter()
            for net, node in path:
                route = routes[net]
                layers = " ".join(f"{layer}={route['length'][layer]:.0f}" for layer in METALS if route["length"][layer] >= 0.5)
                vias = sum(route["vias"].values())
                caps = [readings[label][net]["total"] for label in labels]
                wires = [readings[label][net]["elmore"].get(node, float("nan")) for label in labels]
                for label, cap, wire in zip(labels, caps, wires):
                    sums[f"cap_{label}"] += cap
                    sums[f"wire_{label}"] += wire
                print("\t".join([net, node, f"{sum(route['length'].values()):.0f}", layers, str(vias)]
                                + [f"{cap:.1f}" for cap in caps] + [f"{wire:.1f}" for wire in wires]))
            print("\t".join(["total", "", "", "", ""] + [f"{sums['cap_' + label]:.1f}" for label in labels]
                            + [f"{sums['wire_' + label]:.1f}" for label in labels]))

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("net\tlabel\tload\tpath_ohm\n")
            for name in shown:
                for label in labels:
                    for load, ohms in sorted(readings[label][name]["to_load"].items()):
                        out.write(f"{name}\t{label}\t{load}\t{ohms:.1f}\n")


if __name__ == "__main__":
    main()
