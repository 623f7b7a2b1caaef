#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from eco_netlist import Netlist, clock_root, def_locations, liberty_cells

REGIONS = ["west", "slices 0 to 3", "centre", "slices 4 to 7", "east"]

# Synthesis of the patch uses the cluster's kinds, with the plain flop that
# the spare scan flop stands for.
KIND_OF_MASTER = {
    "DFFHQNx1": "sdfhx1",
    "INVx1": "invx1",
    "NAND2x1": "nand2x1",
    "NOR2x1": "nor2x1",
    "AOI22x1": "aoi22x1",
    "OAI22x1": "oai22x1",
    "XOR2x2": "xor2x2",
    "HB1xp67": "hb1xp67",
}

SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)")


# EDITS OF THE PATCH

def tcl_words(line):
    """The words of one command line, braces taken off one level."""
    words, depth, current = [], 0, []
    for char in line.strip():
        if char == "{":
            if depth:
                current.append(char)
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current.append(char)
        elif char.isspace() and depth == 0:
            if current:
                words.append("".join(current))
                current = []
        else:
            current.append(char)
    if current:
        words.append("".join(current))
    return words


def read_edits(path):
    edits = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            words = tcl_words(line)
            edits[words[0]].append(words[1:])
    unknown = set(edits) - {"eco_net", "eco_register", "eco_gate", "eco_connect", "eco_remove"}
    if unknown:
        raise ValueError(f"edits: unknown commands {sorted(unknown)}")
    return edits


def main():
    parser = argparse.ArgumentParser(description="Maps the cells of a netlist patch onto spare cells.")
    parser.add_argument("--edits", required=True, help="edits of the patch (eco_netlist.py)")
    parser.add_argument("--layout-netlist", required=True)
    parser.add_argument("--layout-def", required=True)
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--clusters", required=True, help="cluster report of the spare stage")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tie-fanout", type=int, required=True)
    parser.add_argument("--hold-pins", help="register pins that take a delay cell in front")
    parser.add_argument("--out", required=True, help="Tcl file of the mapped edits")
    parser.add_argument("--taken", required=True, help="list of spares taken and inputs tied")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = liberty_cells(args.liberty)
    layout = Netlist(args.layout_netlist, library)
    patched = Netlist(args.patched, library)
    places = def_locations(args.layout_def)
    edits = read_edits(args.edits)

    # CLUSTERS
    region_of_cluster = {}
    with open(args.clusters) as handle:
        next(handle)
        for index, line in enumerate(handle):
            region_of_cluster[index] = int(line.split()[0])

    spares = defaultdict(list)
    for instance, (master, pins) in sorted(layout.cells.items()):
        match = SPARE.fullmatch(instance)
        if not match or match.group(2).startswith("tie"):
            continue
        kind = match.group(2)
        if kind == "sdfhx1":
            root = clock_root(layout, pins["CLK"])
            if root not in ("clk", "s_axi_aclk"):
                raise ValueError(f"spare flop {instance} is clocked by {root}")
            kind = f"sdfhx1:{root}"
        spares[kind].append(instance)

    tie_loads = {}
    for net, loads in layout.loads.items():
        if re.fullmatch(r"spare_\d+_low_\d+", net):
            tie_loads[net] = len(loads)

    def um(point):
        return (point[0] / 1000.0, point[1] / 1000.0)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # CELLS OF THE PATCH
    # A register keeps its name, a gate the name that the edits give it.
    cells = {}
    for name, master, neighbour, data, output in edits["eco_register"]:
        patched_instance = name
        if patched_instance not in patched.cells:
            raise ValueError(f"register {name} is not in the patched netlist")
        patched_master, patched_pins = patched.cells[patched_instance]
        kind = KIND_OF_MASTER.get(patched_master.split("_ASAP7")[0])
        if kind != "sdfhx1":
            raise ValueError(f"register {name} is a {patched_master}, not a plain flop of the cluster")
        root = clock_root(patched, patched_pins["CLK"])
        if root not in ("clk", "s_axi_aclk"):
            raise ValueError(f"register {name} is clocked by {root}; an enabled register needs a hold multiplexer")
        cells[name] = {"kind": f"sdfhx1:{root}", "pins": {"D": data, "QN": output}, "register": True}
    for name, master, x, y, pins in edits["eco_gate"]:
        kind = KIND_OF_MASTER.get(master.split("_ASAP7")[0])
        if kind is None or kind == "sdfhx1":
            raise ValueError(f"gate {name} is a {master}, which no cluster holds")
        words = tcl_words(pins)
        cells[name] = {"kind": kind, "pins": dict(zip(words[0::2], words[1::2])), "register": False}

    # DELAY CELLS FOR HOLD
    # A register pin named here gets a delay cell of the clusters in front
    # of it, on a net of its own.
    hold_pins = []
    if args.hold_pins:
        with open(args.hold_pins) as handle:
            hold_pins = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    connects = [list(entry) for entry in edits["eco_connect"]]
    for count, pin_name in enumerate(hold_pins, 1):
        instance, pin = pin_name.rsplit("/", 1)
        net = f"eco_hold_net_{count}"
        if instance in cells and cells[instance]["register"] and pin == "D":
            source = cells[instance]["pins"]["D"]
            cells[instance]["pins"]["D"] = net
        else:
            entry = next((e for e in connects if e[0] == instance and e[1] == pin), None)
            if entry is None:
                raise ValueError(f"hold pin {pin_name} is no pin of the patch")
            source = entry[2]
            entry[2] = net
        cells[f"eco_hold_{count}"] = {"kind": "hb1xp67", "pins": {"A": source, "Y": net}, "register": False}
        edits["eco_net"].append([net])

    # PLACES
    # Every cell goes to the nearest free spare of its kind and clock. Its
    # place is the mean of the layout cells on its nets and of the other new
    # cells, taken again once every cell has a spare.
    net_cells = defaultdict(list)
    for name, cell in cells.items():
        for net in cell["pins"].values():
            net_cells[net].append(name)
    anchors = defaultdict(list)
    for net in net_cells:
        driver = layout.drivers.get(net)
        if driver and driver[0] != "port" and driver[0] in places:
            anchors[net].append(um(places[driver[0]]))
        for instance, _ in layout.loads.get(net, []):
            if instance != "port" and instance in places:
                anchors[net].append(um(places[instance]))
    for instance, pin, net in connects:
        anchors[net].append(um(places[instance]))

    position = {name: None for name in cells}

    def wanted_place(name):
        points = []
        for net in cells[name]["pins"].values():
            points += anchors.get(net, [])
            points += [position[other] for other in net_cells[net] if other != name and position[other]]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    for sweep in range(20):
        for name in cells:
            place = wanted_place(name)
            if place:
                position[name] = place
    if any(p is None for p in position.values()):
        raise ValueError(f"cells with no place: {[n for n, p in position.items() if p is None]}")

    order = sorted(cells, key=lambda n: (not cells[n]["register"], n))
    assigned = {}
    for round_index in range(2):
        assigned = {}
        taken = set()
        for name in order:
            kind = cells[name]["kind"]
            free = [s for s in spares[kind] if s not in taken]
            if not free:
                raise ValueError(f"no free spare of kind {kind} for {name}")
            choice = min(free, key=lambda s: (distance(um(places[s]), position[name]), s))
            assigned[name] = choice
            taken.add(choice)
        for name in cells:
            position[name] = um(places[assigned[name]])
        for name in cells:
            place = wanted_place(name)
            if place and round_index == 0:
                position[name] = place

    # NETS
    # A taken flop keeps its output net, which stays on the scan chain, so
    # the register's new net is that one.
    rename = {}
    for name, cell in cells.items():
        if cell["register"]:
            rename[cell["pins"]["QN"]] = layout.cells[assigned[name]][1]["QN"]

    def net_of(net):
        return rename.get(net, net)

    # FREED TIE INPUTS
    for name, cell in cells.items():
        spare = assigned[name]
        for pin, net in layout.cells[spare][1].items():
            if net in tie_loads and pin != "SI":
                tie_loads[net] -= 1

    # DEAD GATES
    # A metal-only change cannot remove a cell, so each gate that the patch
    # leaves without a load keeps its place, and its inputs go to the
    # nearest low tie that has room.
    ties = []
    for name, in edits["eco_remove"]:
        master, pins = layout.cells[name]
        inputs = sorted(p for p in pins if p in library[master][1])
        for pin in inputs:
            nets = sorted(tie_loads, key=lambda n: (distance(um(places[layout.drivers[n][0]]), um(places[name])), n))
            net = next((n for n in nets if tie_loads[n] < args.tie_fanout), None)
            if net is None:
                raise ValueError("no low tie with room left")
            tie_loads[net] += 1
            ties.append((name, pin, net))

    # EDITS
    def braced(text):
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write("# Generated by eco/spare_map.py from the edits of the patch and the layout's spare cells.\n")
        for net, in edits["eco_net"]:
            if net not in rename:
                out.write(f"eco_net {net}\n")
        for name in order:
            cell = cells[name]
            spare = assigned[name]
            if cell["register"]:
                out.write(f"spare_flop {spare} {braced(name)} {braced(net_of(cell['pins']['D']))}\n")
            else:
                pins = " ".join(f"{pin} {braced(net_of(net))}" for pin, net in sorted(cell["pins"].items()))
                out.write(f"spare_gate {spare} {{{pins}}}\n")
        for instance, pin, net in connects:
            out.write(f"eco_connect {braced(instance)} {pin} {braced(net_of(net))}\n")
        for instance, pin, net in ties:
            out.write(f"spare_tie {braced(instance)} {pin} {net}\n")

    with open(args.taken, "w") as out:
        out.write("# Generated by eco/spare_map.py: spares taken (spare, new name) and dead gate inputs tied.\n")
        for name in order:
            out.write(f"taken {assigned[name]} {name if cells[name]['register'] else assigned[name]}\n")
        for instance, pin, net in ties:
            out.write(f"tied {instance}/{pin} {net}\n")

    # REPORT
    cluster_of = {s: int(SPARE.fullmatch(s).group(1)) for kind in spares for s in spares[kind]}
    with open(args.report, "w") as report:
        longest = max(distance(um(places[assigned[n]]), wanted) for n, wanted in
                      ((n, wanted_place(n) or um(places[assigned[n]])) for n in cells))
        report.write(f"Spare mapping: {len(cells)} spares taken "
                     f"({sum(1 for c in cells.values() if c['register'])} flops), no cell added, "
                     f"{len(ties)} inputs of {len(edits['eco_remove'])} dead gates tied, "
                     f"farthest spare {longest:.1f} um from its place\n\n")
        report.write(f"{'cell':40s} {'kind':18s} {'spare':22s} {'region':14s} distance (um)\n")
        for name in order:
            spare = assigned[name]
            wanted = wanted_place(name) or um(places[spare])
            region = REGIONS[region_of_cluster[cluster_of[spare]]]
            report.write(f"{name:40s} {cells[name]['kind']:18s} {spare:22s} {region:14s} "
                         f"{distance(um(places[spare]), wanted):.1f}\n")
        report.write("\nDead gates tied:\n")
        for instance, pin, net in ties:
            report.write(f"  {instance}/{pin} {layout.cells[instance][0]} to {net}\n")
        report.write("\nSpares left by region:\n")
        taken = set(assigned.values())
        for index, region in enumerate(REGIONS):
            left = []
            for kind in sorted(spares):
                count = sum(1 for s in spares[kind] if s not in taken and region_of_cluster[cluster_of[s]] == index)
                total = sum(1 for s in spares[kind] if region_of_cluster[cluster_of[s]] == index)
                left.append(f"{kind} {count}/{total}")
            report.write(f"  {region}: {', '.join(left)}\n")
    print(open(args.report).readline().strip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
