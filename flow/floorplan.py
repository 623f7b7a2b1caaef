#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012

CELL_BANK = "fakeram_256x128"
MAGNITUDE_BANK = "fakeram_256x64"
LUMA_BUFFER = "fakeram7_256x32"
SLICES = 8


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"floorplan: {name} is not set")
    return value


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def netlist_contents(path, top):
    masters = []
    ports = []
    in_top = False
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    port = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            if line.startswith("endmodule"):
                break
            match = port.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports.append((name, direction))
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    ports.extend((f"{name}[{bit}]", direction) for bit in range(low, high + 1))
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "assign", "wire"):
                masters.append(match.group(1))
    return masters, ports


def snap(value, pitch, origin=0.0):
    return origin + round((value - origin) / pitch) * pitch


class Edge:
    """Free routing tracks along one die edge."""

    def __init__(self, low, high, pitch, offset, spacing):
        self.low = low
        self.high = high
        self.pitch = pitch
        self.offset = offset
        self.spacing = spacing
        self.taken = []

    def take(self, wanted):
        start = snap(min(max(wanted, self.low), self.high), self.pitch, self.offset)
        for step in range(4000):
            for candidate in (start + step * self.pitch, start - step * self.pitch):
                if self.low <= candidate <= self.high and all(
                    abs(candidate - other) >= self.spacing - 1e-6 for other in self.taken
                ):
                    self.taken.append(candidate)
                    return round(candidate, 4)
        sys.exit(f"floorplan: no free track near {wanted:.3f}")


def spread(names, low, high):
    if len(names) == 1:
        return {names[0]: (low + high) / 2}
    step = (high - low) / (len(names) - 1)
    return {name: low + index * step for index, name in enumerate(names)}


def bit_order(names):
    def key(name):
        match = re.match(r"(.*)\[(\d+)\]$", name)
        return (match.group(1), int(match.group(2))) if match else (name, -1)
    return sorted(names, key=key)


def plan(args):
    utilization = float(setting("CORE_UTILIZATION")) / 100
    aspect = float(setting("CORE_ASPECT_RATIO"))
    margin = float(setting("CORE_MARGIN"))
    if abs(margin / (ROW_HEIGHT * 8) - round(margin / (ROW_HEIGHT * 8))) > 1e-6:
        sys.exit("floorplan: CORE_MARGIN must be a multiple of 2.16 um")
    min_height = float(setting("CORE_MIN_HEIGHT"))

    sizes = lef_sizes(args.lef)
    masters, ports = netlist_contents(args.netlist, args.top)
    missing = sorted({master for master in masters if master not in sizes})
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing[:5])}")
    macro_masters = (CELL_BANK, MAGNITUDE_BANK, LUMA_BUFFER)
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in masters if m in macro_masters)
    cell_area = sum(sizes[m][0] * sizes[m][1] for m in masters if m not in macro_masters)
    counts = {m: masters.count(m) for m in macro_masters}
    if counts != {CELL_BANK: SLICES, MAGNITUDE_BANK: SLICES, LUMA_BUFFER: 1}:
        sys.exit(f"floorplan: unexpected macros {counts}")

    # CORE
    core_area = (cell_area + macro_area) / utilization
    # The height is a whole number of M4 pitches and rows, so that macros set
    # flush with either core edge have their M4 pins on track.
    step = ROW_HEIGHT * 8
    height = max(round(math.sqrt(core_area * aspect) / step), math.ceil(min_height / step - 1e-9)) * step
    sites = math.ceil(core_area / height / SITE_WIDTH)
    width = sites * SITE_WIDTH

    # The outline frozen with the RTL, once set, holds for every later netlist.
    frozen = os.environ.get("CORE_FROZEN")
    if frozen:
        width, height = (float(value) for value in frozen.split())
        if abs(width / SITE_WIDTH - round(width / SITE_WIDTH)) > 1e-6 or abs(height / step - round(height / step)) > 1e-6:
            sys.exit("floorplan: CORE_FROZEN is off the site and row grid")
    core = (margin, margin, round(margin + width, 4), round(margin + height, 4))
    die = (0.0, 0.0, round(width + 2 * margin, 4), round(height + 2 * margin, 4))

    # REGIONS
    bank_width, bank_height = sizes[CELL_BANK]
    magnitude_width, magnitude_height = sizes[MAGNITUDE_BANK]
    luma_width, luma_height = sizes[LUMA_BUFFER]
    if bank_height + magnitude_height <= height:
        sys.exit("floorplan: the banks of a slice no longer overlap in height")
    halo = float(setting("MACRO_HALO"))
    slice_gap = float(setting("SLICE_GAP"))
    pitch = float(setting("SLICE_PITCH"))
    channel = pitch - bank_width - magnitude_width - slice_gap
    if channel < 2 * halo + 2:
        sys.exit(f"floorplan: a slice channel of {channel:.2f} um leaves no room for cells")
    group = 4 * pitch
    spare = width - 2 * group
    if spare <= 0:
        sys.exit("floorplan: the slices do not fit the core")
    region_shares = [float(word) for word in setting("REGION_SHARES").split()]
    west, centre, east = (spare * share / sum(region_shares) for share in region_shares)
    slice_x = []
    for index in range(SLICES):
        start = core[0] + west + (0 if index < 4 else group + centre)
        slice_x.append(snap(start + (index % 4) * pitch, SITE_WIDTH, core[0]))

    # MACROS
    # Cell banks sit on the south edge with their pins turned east (MY), the
    # magnitude banks on the north edge with their pins west (R0), so that
    # both face the channel of their slice.
    top = core[3]
    macros = []
    keepouts = []
    for index, x in enumerate(slice_x):
        bank = (x, core[1])
        magnitude = (snap(x + bank_width + channel, SITE_WIDTH, core[0]), top - magnitude_height)
        macros.append((CELL_BANK, index, bank, "MY"))
        macros.append((MAGNITUDE_BANK, index, magnitude, "R0"))
        keepouts.append((bank[0] + bank_width, bank[1], bank[0] + bank_width + halo, bank[1] + bank_height))
        keepouts.append((magnitude[0] - halo, magnitude[1], magnitude[0], top))
        if index % 4 != 3:
            gap_left = magnitude[0] + magnitude_width
            keepouts.append((gap_left, magnitude[1], gap_left + slice_gap, bank[1] + bank_height))
    luma = (snap(core[0] + west / 2 - luma_width / 2, SITE_WIDTH, core[0]), top - luma_height)
    macros.append((LUMA_BUFFER, -1, luma, "MY"))
    keepouts.append((luma[0] + luma_width, luma[1], luma[0] + luma_width + halo, top))

    # PINS
    names = {name for name, _ in ports}
    west_edge = Edge(core[1], core[3], M4_PITCH, M4_OFFSET, 2 * M4_PITCH)
    east_edge = Edge(core[1], core[3], M4_PITCH, M4_OFFSET, 2 * M4_PITCH)
    places = {}

    # Scan ports face the band of their chain, from the south, and the AXI
    # chain sits with the AXI pins at the north end.
    chains = int(setting("SCAN_CHAINS"))
    band = height / (chains - 1)
    for chain in range(chains - 1):
        y = core[1] + (chain + 0.5) * band
        places[f"scan_in[{chain}]"] = ("M4", die[0], west_edge.take(y - M4_PITCH * 2))
        places[f"scan_out[{chain}]"] = ("M4", die[0], west_edge.take(y + M4_PITCH * 2))

    axi = bit_order(n for n in names if n.startswith("s_axi_") and n not in ("s_axi_aclk", "s_axi_aresetn"))
    pixel = bit_order(n for n in names if n.startswith("pix_"))
    west_groups = [
        (["s_axi_aclk", "s_axi_aresetn", f"scan_in[{chains - 1}]", f"scan_out[{chains - 1}]"] + axi, 0.97, 0.50),
        (["rst_n"], 0.47, 0.47),
        (pixel, 0.44, 0.24),
        (["test_mode", "scan_en"], 0.20, 0.17),
    ]
    for group_names, high, low in west_groups:
        for name, share in spread(group_names, high, low).items():
            places[name] = ("M4", die[0], west_edge.take(core[1] + share * height))

    desc = ["desc_ready", "desc_valid", "desc_last"] + bit_order(
        n for n in names if n.startswith("desc_") and n not in ("desc_ready", "desc_valid", "desc_last"))
    for name, share in spread(desc, 0.97, 0.03).items():
        places[name] = ("M4", die[2], east_edge.take(core[1] + share * height))

    # Warp-grid bits run straight down in a window centred on the block, bit 0
    # at its west end, and the clock enters just east of it.
    bits = len([n for n in names if n.startswith("warp_grid_in[")])
    window_pitch = float(setting("WARP_GRID_PIN_PITCH"))
    centre_x = (core[0] + core[2]) / 2
    first = snap(centre_x - (bits - 1) * window_pitch / 2, M5_PITCH, M5_OFFSET)
    for bit in range(bits):
        x = round(first + bit * window_pitch, 4)
        places[f"warp_grid_in[{bit}]"] = ("M5", x, die[3])
        places[f"warp_grid_out[{bit}]"] = ("M5", x, die[1])
    clock_x = snap(first + (bits - 1) * window_pitch + float(setting("CLOCK_PIN_OFFSET")), M5_PITCH, M5_OFFSET)
    places["clk"] = ("M5", round(clock_x, 4), die[1])

    unplaced = sorted(names - places.keys())
    if unplaced:
        sys.exit(f"floorplan: no edge for {', '.join(unplaced[:8])}")

    return {
        "die": die,
        "core": core,
        "cell_area": cell_area,
        "macro_area": macro_area,
        "regions": (west, group, centre, group, east),
        "macros": macros,
        "keepouts": keepouts,
        "pins": places,
    }


def tcl_list(values):
    return "{" + " ".join(f"{value:.4f}" if isinstance(value, float) else str(value) for value in values) + "}"


def write_tcl(result, path):
    with open(path, "w") as out:
        out.write("# generated by flow/floorplan.py\n")
        out.write(f"set die_box {tcl_list(result['die'])}\n")
        out.write(f"set core_box {tcl_list(result['core'])}\n")
        out.write(f"set cell_area {result['cell_area']:.3f}\n")
        out.write(f"set macro_area {result['macro_area']:.3f}\n")
        out.write("set macro_sites {\n")
        for master, index, (x, y), orient in result["macros"]:
            out.write(f"  {{{master} {index} {x:.4f} {y:.4f} {orient}}}\n")
        out.write("}\n")
        out.write("set keepouts {\n")
        for box in result["keepouts"]:
            out.write(f"  {tcl_list(box)}\n")
        out.write("}\n")
        out.write("set pin_places {\n")
        for name, (layer, x, y) in sorted(result["pins"].items()):
            out.write(f"  {{{{{name}}} {layer} {x:.4f} {y:.4f}}}\n")
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="dde")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    result = plan(args)
    write_tcl(result, args.out)
    core = result["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    used = (result["cell_area"] + result["macro_area"]) / (width * height)
    print(f"cell area {result['cell_area']:.1f} um2, macro area {result['macro_area']:.1f} um2")
    print(f"core {width:.3f} x {height:.3f} um, die {result['die'][2]:.3f} x {result['die'][3]:.3f} um, "
          f"utilization {100 * used:.1f} %")
    print("regions " + " ".join(f"{value:.2f}" for value in result["regions"]) + " um")



if __name__ == "__main__":
    main()
