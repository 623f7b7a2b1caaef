#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# TARGETS
UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.01
ASPECT = 5.0
ASPECT_TOLERANCE = 0.25
MIN_CORE_HEIGHT = 96.0
SLICES = 8
SLICE_PITCH = 45.5
SLICE_GAP = 2.0
HALO = 2.0
CHAINS = 16
AXI_CHAIN = 15
TOP_LAYER = "M7"
# Spare edits need no M1 wire
BOTTOM_LAYER = "M2"
SUPPLY_LAYER = "M7"
EDGE_LAYERS = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
UNSCANNED = {"DFFASRHQNx1_ASAP7_75t_L": 2}
TOLERANCE = 0.06
ROW_HEIGHT = 0.27

CELL_BANK = "fakeram_256x128"
MAGNITUDE_BANK = "fakeram_256x64"
LUMA_BUFFER = "fakeram7_256x32"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

# DEF orientation names of R0, MY, MX and R180
ORIENT = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}


class Results:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed += 1


def layer_rank(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else 99


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as config:
        text = re.sub(r"\\\n", " ", config.read())
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = re.sub(r"\s+", " ", match.group(2))
    return settings


def read_lef(paths):
    sizes = {}
    pin_x = defaultdict(list)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                    pin = None
                elif words[0] == "RECT" and pin and macro:
                    pin_x[macro].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pin_x


def netlist_masters(path):
    masters = []
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "assign", "wire", "input", "output"):
                masters.append(match.group(1))
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [],
              "special_layers": set(), "units": None, "die": None}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers
                elif words[0] == "ROW":
                    design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                words = text.split()
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                placed = (float(match.group(1)), float(match.group(2)), match.group(3)) if match else None
                design["components"][unescape(words[1])] = (words[2], placed)
            elif section == "PINS":
                words = text.split()
                net = re.search(r"\+ NET (\S+)", text)
                layer = re.search(r"\+ LAYER (\w+)", text)
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
                use = re.search(r"\+ USE (\w+)", text)
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                design["pins"][unescape(words[1])] = {
                    "net": unescape(net.group(1)) if net else None,
                    "layer": layer.group(1) if layer else None,
                    "at": (float(match.group(1)), float(match.group(2))) if match else None,
                    "use": use.group(1) if use else "SIGNAL",
                    "direction": direction.group(1) if direction else None,
                }
            elif section == "NETS":
                words = text.split()
                connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                design["nets"][unescape(words[1])] = [(unescape(a), unescape(b)) for a, b in connections]
            elif section == "BLOCKAGES":
                corners = re.findall(r"\( (-?\d+) (-?\d+) \)", text)
                if "PLACEMENT" in text and len(corners) == 2:
                    design["blockages"].append([float(n) for corner in corners for n in corner])
            elif section == "SPECIALNETS":
                design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", text))
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", nargs="+", required=True, help="flow settings, later files override earlier ones")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares-taken", help="spares that a metal-only change took, and gate inputs it tied")
    parser.add_argument("--chain-spread", type=int, default=1,
                        help="most flops by which the clk chains may differ")
    args = parser.parse_args()

    results = Results()
    settings = {}
    for config in args.config:
        settings.update(read_settings(config))
    sizes, pin_x = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    if not units or not design["rows"] or not design["components"] or not design["pins"] or not design["nets"]:
        results.check("def", False, f"{args.def_file} lacks units, rows, components, pins or nets")
        return 1

    def um(value):
        return value / units

    components = design["components"]
    pins = design["pins"]

    # UTILIZATION
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] * r[3] for r in design["rows"]), max(r[1] for r in design["rows"]))
    core = tuple(um(v) for v in core[:3]) + (um(core[3]) + ROW_HEIGHT,)
    macros = {name: (master, placed) for name, (master, placed) in components.items()
              if master in (CELL_BANK, MAGNITUDE_BANK, LUMA_BUFFER)}
    # The top row may stop below a macro that is set flush with the core edge.
    for master, placed in macros.values():
        if placed:
            core = core[:3] + (max(core[3], um(placed[1]) + sizes[master][1]),)
    width = core[2] - core[0]
    height = core[3] - core[1]
    masters = netlist_masters(args.netlist)
    unknown = sorted({m for m in masters if m not in sizes})
    results.check("lef", not unknown, f"sizes for every synthesized cell{'; missing ' + ', '.join(unknown[:4]) if unknown else ''}")
    synth_area = sum(sizes[m][0] * sizes[m][1] for m in masters if m in sizes)
    utilization = synth_area / (width * height)
    results.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"synthesized cells and macros fill {100 * utilization:.1f} % of the {width:.2f} x {height:.2f} um core "
                  f"(target {100 * UTILIZATION:.0f} %)")
    results.check("outline", abs(width / height - ASPECT) <= ASPECT_TOLERANCE and height >= MIN_CORE_HEIGHT,
                  f"core {width / height:.2f}:1, long axis east-west, {height:.2f} um tall (at least {MIN_CORE_HEIGHT:.0f})")

    # MACROS
    boxes = {}
    for name, (master, placed) in macros.items():
        if placed is None:
            results.check("macros", False, f"{name} is not placed")
            return 1
        w, h = sizes[master]
        boxes[name] = (um(placed[0]), um(placed[1]), um(placed[0]) + w, um(placed[1]) + h, ORIENT.get(placed[2], placed[2]))

    def slice_index(name):
        match = re.search(r"slice\D{0,3}(\d+)", name)
        return int(match.group(1)) if match else -1

    banks = {slice_index(n): boxes[n] for n, (m, _) in macros.items() if m == CELL_BANK}
    magnitudes = {slice_index(n): boxes[n] for n, (m, _) in macros.items() if m == MAGNITUDE_BANK}
    lumas = [boxes[n] for n, (m, _) in macros.items() if m == LUMA_BUFFER]
    counts_ok = sorted(banks) == list(range(SLICES)) and sorted(magnitudes) == list(range(SLICES)) and len(lumas) == 1
    results.check("macro_count", counts_ok,
                  f"{len(banks)} cell banks, {len(magnitudes)} magnitude banks and {len(lumas)} luma buffer, by slice index")
    if not counts_ok:
        return 1

    def near(a, b):
        return abs(a - b) <= TOLERANCE

    bad = [f"cell bank {s}" for s, b in banks.items() if b[4] != "MY" or not near(b[1], core[1])]
    bad += [f"magnitude bank {s}" for s, b in magnitudes.items() if b[4] != "R0" or not near(b[3], core[3])]
    bad += ["luma buffer" for b in lumas if b[4] != "MY" or not near(b[3], core[3])]
    results.check("macro_orientation", not bad,
                  "cell banks MY on the south edge, magnitude banks R0 and the luma buffer MY on the north edge"
                  + (f"; wrong: {', '.join(bad)}" if bad else ""))
    bad = []
    for s in range(SLICES):
        if not banks[s][2] < magnitudes[s][0]:
            bad.append(f"slice {s} channel")
        if s % 4 != 3:
            if not near(banks[s + 1][0] - banks[s][0], SLICE_PITCH):
                bad.append(f"pitch {s}-{s + 1}")
            if not near(banks[s + 1][0] - magnitudes[s][2], SLICE_GAP):
                bad.append(f"gap {s}-{s + 1}")
    if not banks[3][2] < banks[4][0] or not lumas[0][2] < banks[0][0]:
        bad.append("region order")
    results.check("slices", not bad,
                  f"slices west to east, pitch {SLICE_PITCH} um, back to back {SLICE_GAP} um apart, luma buffer in the west region"
                  + (f"; wrong: {', '.join(bad)}" if bad else ""))

    # KEEP-OUTS
    # The pin edge of a macro is where its LEF pins lie, turned by its orientation.
    halos = []
    for name, box in boxes.items():
        master = macros[name][0]
        lef_width = sizes[master][0]
        west_pins = sum(1 for x in pin_x[master] if x < lef_width / 2) >= len(pin_x[master]) / 2
        faces_west = west_pins == (box[4] in ("R0", "MX"))
        halos.append((box[0] - HALO, box[1], box[0], box[3]) if faces_west else (box[2], box[1], box[2] + HALO, box[3]))
    blockages = [tuple(um(v) for v in (min(b[0], b[2]), min(b[1], b[3]), max(b[0], b[2]), max(b[1], b[3])))
                 for b in design["blockages"]]

    def covered(halo):
        return any(b[0] <= halo[0] + TOLERANCE and b[2] >= halo[2] - TOLERANCE and
                   b[1] <= halo[1] + TOLERANCE and b[3] >= min(halo[3], core[3]) - TOLERANCE for b in blockages)

    uncovered = [h for h in halos if not covered(h)]
    intruders = []
    for name, (master, placed) in components.items():
        if placed is None or name in macros or master.startswith(PHYSICAL) or master not in sizes:
            continue
        x, y = um(placed[0]), um(placed[1])
        w, h = sizes[master]
        for area in halos + [b[:4] for b in boxes.values()]:
            if x < area[2] - 1e-3 and x + w > area[0] + 1e-3 and y < area[3] - 1e-3 and y + h > area[1] + 1e-3:
                intruders.append(name)
                break
    results.check("keepouts", not uncovered and not intruders,
                  f"{len(halos)} pin-edge halos of {HALO} um, each under a placement blockage, with no cell in them or on a macro"
                  + (f"; {len(uncovered)} uncovered" if uncovered else "")
                  + (f"; cells inside: {', '.join(intruders[:4])}" if intruders else ""))

    # PINS
    die = [um(v) for v in design["die"]]

    def edge(at):
        x, y = um(at[0]), um(at[1])
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    def wanted_edge(name):
        if name.startswith(("pix_", "s_axi_", "scan_")) or name in ("rst_n", "test_mode"):
            return "west"
        if name.startswith("desc_"):
            return "east"
        if name.startswith("warp_grid_in"):
            return "north"
        if name.startswith("warp_grid_out") or name == "clk":
            return "south"
        return None

    wrong = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = wanted_edge(name)
        if pin["at"] is None or side is None or edge(pin["at"]) != side or pin["layer"] != EDGE_LAYERS[side]:
            wrong.append(name)
    results.check("pin_sides", not wrong,
                  f"{len(pins)} pins on their planned edges and layers" + (f"; wrong: {', '.join(sorted(wrong)[:6])}" if wrong else ""))

    bits = sorted(int(re.search(r"\[(\d+)\]", n).group(1)) for n in pins if n.startswith("warp_grid_in["))
    grid_ok = bits == list(range(96)) and all(f"warp_grid_out[{b}]" in pins for b in bits)
    detail = "96 bits on both edges"
    if grid_ok:
        x_in = [um(pins[f"warp_grid_in[{b}]"]["at"][0]) for b in bits]
        x_out = [um(pins[f"warp_grid_out[{b}]"]["at"][0]) for b in bits]
        straight = all(near(a, b) for a, b in zip(x_in, x_out))
        ordered = all(b > a for a, b in zip(x_in, x_in[1:]))
        centre = (x_in[0] + x_in[-1]) / 2 - (core[0] + core[2]) / 2
        clock = um(pins["clk"]["at"][0]) - x_in[-1] if "clk" in pins and pins["clk"]["at"] else -1
        grid_ok = straight and ordered and abs(centre) <= 1.0 and 0 < clock <= 5.0
        detail = (f"bit 0 at the west end, same order north and south ({'straight' if straight else 'not straight'}), "
                  f"window centre {centre:+.2f} um from the block centre, clk {clock:.2f} um east of the window")
    results.check("warp_grid", grid_ok, detail)

    # SCAN CHAINS
    loads = defaultdict(list)
    driver = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for comp, pin in connections:
            pin_net[(comp, pin)] = net
            if comp == "PIN":
                if pins.get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append(("PIN", pin))
                else:
                    driver[net] = ("PIN", pin)
            elif pin in OUTPUT_PINS or (comp in macros and pin.startswith("rd_out")):
                driver[net] = (comp, pin)
            else:
                loads[net].append((comp, pin))

    def master_of(comp):
        return components[comp][0] if comp in components else ""

    def is_repeater(comp):
        return master_of(comp).startswith(("BUF", "INV", "HB", "CKINV"))

    def scan_loads(net, seen=0):
        found = []
        for comp, pin in loads.get(net, []):
            if (comp == "PIN" and pin.startswith("scan_out")) or pin == "SI":
                found.append((comp, pin))
            elif is_repeater(comp) and seen < 64:
                found += scan_loads(pin_net.get((comp, "Y")), seen + 1)
            elif master_of(comp).startswith("AND2") and seen < 64:
                ports = [p for c, p in scan_loads(pin_net.get((comp, "Y")), seen + 1) if c == "PIN"]
                other = "B" if pin == "A" else "A"
                if ports and source(pin_net.get((comp, other))) == "scan_en":
                    found += [("PIN", p) for p in ports]
        return found

    def source(net):
        for _ in range(64):
            comp, pin = driver.get(net, (None, None))
            if comp == "PIN" or comp is None:
                return pin
            if not is_repeater(comp):
                return None
            net = pin_net.get((comp, "A"))
        return None

    def clock_source(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            comp, pin = source
            if comp == "PIN":
                return pin
            net = pin_net.get((comp, "CLK" if master_of(comp).startswith("ICG") else "A"))
        return None

    flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    plain = defaultdict(int)
    for name, (master, _) in components.items():
        if master.startswith(("DFF", "SDFL", "DHL", "DLL")):
            plain[master] += 1
    results.check("scan_flops", dict(plain) == UNSCANNED,
                  f"{len(flops)} scan flops; flops left plain: {dict(plain)} (expected {UNSCANNED})")

    chained = {}
    lengths = []
    broken = []
    for chain in range(CHAINS):
        start = pins.get(f"scan_in[{chain}]", {}).get("net")
        order = []
        net = start
        end = None
        while net is not None:
            following = scan_loads(net)
            flop_loads = [c for c, p in following if c != "PIN" and c in flops]
            port_loads = [p for c, p in following if c == "PIN"]
            if len(flop_loads) == 1 and not port_loads:
                flop = flop_loads[0]
                if flop in chained or len(order) > len(flops):
                    broken.append(f"chain {chain} loops at {flop}")
                    break
                chained[flop] = chain
                order.append(flop)
                net = pin_net.get((flop, "QN"))
            else:
                end = port_loads[0] if len(port_loads) == 1 and not flop_loads else None
                break
        if end != f"scan_out[{chain}]":
            broken.append(f"chain {chain} ends at {end or 'nothing'} after {len(order)} flops")
        lengths.append(len(order))
    missing = len(flops) - len(chained)
    domains_ok = all((clock_source(pin_net.get((flop, "CLK"))) == "s_axi_aclk") == (chain == AXI_CHAIN)
                     for flop, chain in chained.items())
    core_lengths = lengths[:AXI_CHAIN]
    balanced = max(core_lengths) - min(core_lengths) <= args.chain_spread if core_lengths else False
    results.check("scan_chains", not broken and not missing and domains_ok and balanced,
                  f"{CHAINS} chains of {', '.join(map(str, lengths))} flops from scan_in to scan_out; "
                  f"scan_out gated by scan_en; chain {AXI_CHAIN} holds the s_axi_aclk flops and no other"
                  + (f"; {'; '.join(broken[:3])}" if broken else "")
                  + (f"; {missing} flops on no chain" if missing else "")
                  + ("" if domains_ok else "; a chain mixes clock domains")
                  + ("" if balanced else f"; chains 0 to 14 differ by more than {args.chain_spread} flop{'' if args.chain_spread == 1 else 's'}"))

    # SPARE CELLS
    spare_cells = settings.get("SPARE_CELLS", "").split()
    columns = [int(n) for n in settings.get("SPARE_COLUMNS", "").split()]
    rows = int(settings.get("SPARE_ROWS", "0"))
    tie_low = settings.get("SPARE_TIE_LOW")
    tie_high = settings.get("SPARE_TIE_HIGH")
    fanout = int(settings.get("SPARE_TIE_FANOUT", "0"))
    reach = float(settings.get("SPARE_DISTANCE", "0"))
    clearance = float(settings.get("SPARE_STATION_CLEARANCE", "0"))
    axi_region = int(settings.get("SPARE_AXI_REGION", "-1"))
    if not (spare_cells and len(columns) == 5 and rows and tie_low and tie_high and fanout and reach):
        results.check("spare_plan", False, "the spare settings are missing from the flow settings")
        return 1
    wanted = sorted(spare_cells + [tie_low, tie_low, tie_high])

    clusters = defaultdict(list)
    for name, (master, placed) in components.items():
        match = re.fullmatch(r"spare_(\d+)_.*", name)
        if match:
            clusters[match.group(1)].append(name)

    def centre_of(names):
        places = [components[n][1] for n in names if components[n][1]]
        return (um(sum(p[0] for p in places) / len(places)), um(sum(p[1] for p in places) / len(places))) if places else None

    edges = [core[0], banks[0][0], magnitudes[3][2] + SLICE_GAP, banks[4][0], magnitudes[7][2] + SLICE_GAP, core[2]]

    def region_of(x):
        return next((index for index in range(5) if x < edges[index + 1]), 4)

    full = {}
    partial = []
    for cluster, names in clusters.items():
        centre = centre_of(names)
        if sorted(components[n][0] for n in names) == wanted and centre:
            full[cluster] = centre
        else:
            partial.append(cluster)
    by_region = [0] * 5
    for centre in full.values():
        by_region[region_of(centre[0])] += 1
    planned = [n * rows for n in columns]
    results.check("spare_clusters", by_region == planned and not partial,
                  f"{len(full)} full clusters of {len(wanted)} cells, by region west to east {by_region} "
                  f"(planned {planned})" + (f"; incomplete or changed: {', '.join(sorted(partial)[:5])}" if partial else ""))

    spread = [n for cluster, names in clusters.items() if cluster in full for n in names
              if abs(um(components[n][1][0]) - full[cluster][0]) + abs(um(components[n][1][1]) - full[cluster][1]) > 10.0]
    logic = [(um(p[0]), um(p[1])) for name, (master, p) in components.items()
             if p and name not in macros and not name.startswith("spare_") and not master.startswith(PHYSICAL)
             and master in sizes and not master.startswith(("TAPCELL", "FILL"))]
    centres = list(full.values())
    farthest = max((min(abs(x - cx) + abs(y - cy) for cx, cy in centres) for x, y in logic), default=float("inf"))
    results.check("spare_distance", farthest <= reach and not spread,
                  f"every one of {len(logic)} standard cells within {farthest:.1f} um of a full cluster (at most {reach:.0f} um)"
                  + (f"; cells more than 10 um from their cluster: {', '.join(spread[:4])}" if spread else ""))

    station_names = []
    with open(settings.get("BUS_PLAN", "scripts/bus_plan.tcl")) as plan:
        for line in plan:
            match = re.match(r"\s*([A-Za-z_][\w\[\].]*)\s+\{?-?\d", line)
            if match:
                station_names.append(match.group(1))
    stations = [(um(p[0]), um(p[1])) for name, (master, p) in components.items() if p and
                any(name == s or name.startswith(s + ".") for s in station_names)]
    crowded = [c for c, (x, y) in full.items() if any(abs(x - sx) < clearance and abs(y - sy) < clearance for sx, sy in stations)]
    results.check("spare_keepouts", bool(stations) and not crowded,
                  f"no cluster centre within {clearance:.0f} um of any of {len(stations)} bus station cells"
                  + (f"; too near: clusters {', '.join(sorted(crowded)[:5])}" if crowded else ""))

    def functional_loads(net, depth=0):
        found = []
        for comp, pin in loads.get(net, []):
            if pin == "SI" and comp in flops:
                continue
            if is_repeater(comp) and depth < 64:
                found += functional_loads(pin_net.get((comp, "Y")), depth + 1)
            elif master_of(comp).startswith("AND2") and source(pin_net.get((comp, "A" if pin == "B" else "B"))) == "scan_en" \
                    and any(c == "PIN" for c, p in scan_loads(pin_net.get((comp, "Y")))):
                continue
            else:
                found.append(f"{comp}/{pin}")
        return found

    # A spare that a change took serves the function, and a gate that the
    # change left without a load may have its inputs on a cluster's tie.
    taken = set()
    tied = set()
    if args.spares_taken:
        with open(args.spares_taken) as listing:
            for line in listing:
                words = line.split()
                if words and words[0] == "taken":
                    taken.add(words[1])
                elif words and words[0] == "tied":
                    tied.add(tuple(words[1].rsplit("/", 1)))
        if not taken:
            results.check("spares_taken", False, f"no taken spare in {args.spares_taken}")

    pins_of = defaultdict(list)
    for comp, pin in pin_net:
        if comp.startswith("spare_"):
            pins_of[comp].append(pin)
    untied = []
    overloaded = []
    driving = []
    for cluster, names in clusters.items():
        tie_nets = {pin_net.get((n, "L")) for n in names if components[n][0] == tie_low} - {None}
        for net in tie_nets:
            if len(loads.get(net, [])) > fanout or any(not c.startswith(f"spare_{cluster}_") and (c, p) not in tied
                                                          for c, p in loads.get(net, [])):
                overloaded.append(net)
        for name in names:
            master = components[name][0]
            if name in taken:
                continue
            if master in (tie_low, tie_high):
                output = pin_net.get((name, "L" if master == tie_low else "H"))
                if master == tie_high and output is not None and loads.get(output):
                    driving.append(name)
                continue
            if master.startswith("SDFH"):
                inputs = ["D"]
                output = pin_net.get((name, "QN"))
                driving += functional_loads(output)
            else:
                inputs = [p for p in pins_of[name] if p not in OUTPUT_PINS]
                output = pin_net.get((name, "Y"))
                if output is not None and loads.get(output):
                    driving.append(name)
                lef_inputs = {"INV": 1, "BUF": 1, "HB1": 1, "NAND2": 2, "NOR2": 2, "XOR2": 2, "AOI22": 4, "OAI22": 4}
                expected = next((n for prefix, n in lef_inputs.items() if master.startswith(prefix)), None)
                if expected is None or len(inputs) != expected:
                    untied.append(name)
            for pin in inputs:
                if pin_net.get((name, pin)) not in tie_nets:
                    untied.append(f"{name}/{pin}")
    results.check("spare_ties", not untied and not overloaded,
                  f"every free spare input on a low tie of its own cluster, at most {fanout} inputs a tie"
                  + (f" ({len(taken)} spares taken, {len(tied)} dead gate inputs tied)" if args.spares_taken else "")
                  + (f"; untied: {', '.join(sorted(untied)[:4])}" if untied else "")
                  + (f"; overloaded or shared ties: {', '.join(sorted(overloaded)[:4])}" if overloaded else ""))
    results.check("spare_outputs", not driving,
                  "no free spare output on a functional net (flop outputs on the chain alone)"
                  + (f"; driving: {', '.join(sorted(driving)[:4])}" if driving else ""))

    def gated(net):
        for _ in range(64):
            comp, pin = driver.get(net, (None, None))
            if comp is None or comp == "PIN":
                return False
            if master_of(comp).startswith("ICG"):
                return True
            net = pin_net.get((comp, "A"))
        return True

    wrong = []
    spare_flops = sorted(n for names in clusters.values() for n in names if components[n][0].startswith("SDFH"))
    for name in spare_flops:
        cluster = re.fullmatch(r"spare_(\d+)_.*", name).group(1)
        index = int(name.rsplit("_", 1)[1])
        region = region_of(full[cluster][0]) if cluster in full else -1
        clock = "s_axi_aclk" if region == axi_region and index == 1 else "clk"
        clock_net = pin_net.get((name, "CLK"))
        if clock_source(clock_net) != clock or gated(clock_net):
            wrong.append(f"{name} clock")
        if source(pin_net.get((name, "SE"))) != "scan_en":
            wrong.append(f"{name} scan enable")
        if name not in chained:
            wrong.append(f"{name} chain")
    results.check("spare_flops", bool(spare_flops) and not wrong,
                  f"{len(spare_flops)} spare flops on the ungated tree of their planned clock, on scan_en and in a chain"
                  + (f"; wrong: {', '.join(wrong[:4])}" if wrong else ""))

    # ROUTING LAYERS
    signal_top = max((layer_rank(p["layer"]) for p in pins.values() if p["use"] not in ("POWER", "GROUND")), default=99)
    supply_layers = {p["layer"] for p in pins.values() if p["use"] in ("POWER", "GROUND")}
    settings_ok = (settings.get("MAX_ROUTING_LAYER") == TOP_LAYER and
                   settings.get("MIN_ROUTING_LAYER") == BOTTOM_LAYER and
                   all(layer_rank(settings.get(k)) <= layer_rank(TOP_LAYER) for k in ("IO_PLACER_H", "IO_PLACER_V")))
    layout_ok = (signal_top <= layer_rank(TOP_LAYER) and supply_layers == {SUPPLY_LAYER} and
                 all(layer_rank(layer) <= layer_rank(SUPPLY_LAYER) for layer in design["special_layers"]))
    results.check("routing_layers", settings_ok and layout_ok,
                  f"signal routing {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')} "
                  f"(target {BOTTOM_LAYER} to {TOP_LAYER}), signal pins up to M{signal_top}, supply pins on "
                  f"{', '.join(sorted(supply_layers)) or 'none'}, grid on {', '.join(sorted(design['special_layers'], key=layer_rank))}")

    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
