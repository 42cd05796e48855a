#!/usr/bin/env python3
"""Routing use per tile of a routed or placed nextpnr-ecp5 netlist.

Counts, for every tile, the general routing wires (H00 to H06, V00 to V06) that signal nets use and
the logic cells placed there, and names the units of the cells in the busiest windows. Global
clock nets are left out. With --png it draws the wire use as a heat map, with the regions of the
pre-place script outlined.
"""
import argparse
import collections
import json
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from placement_png import read_regions, write_png, UNITS, OUTLINE  # noqa: E402

WIRE = re.compile(r"^X(\d+)/Y(\d+)/([HV]0[0-6][A-Z]?\w*)$")
UNIT_NAMES = ["channelizer", "correlator", "combiner", "resolver", "link", "report", "regfile/seq",
              "usb", "trace raw", "trace", "sdram"]
WINDOW = 8


def unit_name(cell):
    for (pattern, _), name in zip(UNITS, UNIT_NAMES):
        if re.search(pattern, cell):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("--png", help="heat map of wire use")
    parser.add_argument("--floorplan", default=__import__("os").path.join(
        __import__("os").path.dirname(__file__), "floorplan.py"))
    parser.add_argument("--top", type=int, default=12, help="windows listed")
    args = parser.parse_args()

    with open(args.routed_json) as f:
        design = json.load(f)
    wires = collections.Counter()
    cells = collections.defaultdict(collections.Counter)
    routed_nets = 0
    for module in design["modules"].values():
        for name, net in module.get("netnames", {}).items():
            routing = net.get("attributes", {}).get("ROUTING")
            if not routing or name.startswith("$glbnet$"):
                continue
            routed_nets += 1
            fields = routing.split(";")
            for wire in fields[0::3]:
                m = WIRE.match(wire)
                if m:
                    wires[(int(m.group(1)), int(m.group(2)))] += 1
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel or cell.get("type") not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD",
                                                   "MULT18X18D"):
                continue
            x_part, y_part, _ = bel.split("/", 2)
            cells[(int(x_part[1:]), int(y_part[1:]))][(cell["type"], unit_name(name))] += 1
    if not wires:
        print("congestion: no routed general wire in the netlist", file=sys.stderr)
        return 1

    max_x = max(x for x, _ in list(wires) + list(cells))
    max_y = max(y for _, y in list(wires) + list(cells))
    total = sum(wires.values())
    print(f"congestion: {routed_nets} routed nets, {total} general wires in {len(wires)} tiles, "
          f"mean {total / len(wires):.1f}, busiest tile {max(wires.values())}")

    # Regions: wire use and LUT sites per tile
    regions = read_regions(args.floorplan)
    for box in regions:
        tiles = [(x, y) for x in range(box[0], box[2] + 1) for y in range(box[1], box[3] + 1)]
        w = sum(wires[t] for t in tiles) / len(tiles)
        luts = sum(n for t in tiles for (kind, _), n in cells[t].items() if kind == "TRELLIS_COMB")
        print(f"congestion: region {box}: {w:.1f} wires per tile, {luts} LUT cells in {len(tiles)} tiles "
              f"({luts / (8 * len(tiles)):.0%} of 8 per tile)")

    # Busiest windows of WINDOW x WINDOW tiles, not overlapping
    sums = {}
    for x0 in range(0, max_x - WINDOW + 2):
        for y0 in range(0, max_y - WINDOW + 2):
            sums[(x0, y0)] = sum(wires[(x, y)] for x in range(x0, x0 + WINDOW) for y in range(y0, y0 + WINDOW))
    taken = []
    for (x0, y0), s in sorted(sums.items(), key=lambda kv: -kv[1]):
        if any(abs(x0 - a) < WINDOW and abs(y0 - b) < WINDOW for a, b in taken):
            continue
        taken.append((x0, y0))
        units = collections.Counter()
        luts = 0
        for x in range(x0, x0 + WINDOW):
            for y in range(y0, y0 + WINDOW):
                for (kind, unit), n in cells[(x, y)].items():
                    if kind == "TRELLIS_COMB":
                        units[unit] += n
                        luts += n
        mix = ", ".join(f"{u} {n}" for u, n in units.most_common(4))
        print(f"congestion: window X{x0}-{x0 + WINDOW - 1} Y{y0}-{y0 + WINDOW - 1}: "
              f"{s / WINDOW ** 2:.1f} wires per tile, {luts} LUT cells ({mix})")
        if len(taken) >= args.top:
            break

    if args.png:
        scale = 6
        peak = max(wires.values())
        width, height = (max_x + 1) * scale, (max_y + 1) * scale
        pixels = [[(0, 0, 0)] * width for _ in range(height)]
        for (x, y), n in wires.items():
            v = n / peak
            colour = (int(255 * min(1, 2 * v)), int(255 * max(0, 2 * v - 1)), 40)
            for dy in range(1, scale):
                for dx in range(1, scale):
                    pixels[y * scale + dy][x * scale + dx] = colour
        for x0, y0, x1, y1 in regions:
            left, top = x0 * scale, y0 * scale
            right, bottom = min((x1 + 1) * scale, width - 1), min((y1 + 1) * scale, height - 1)
            for x in range(left, right + 1):
                pixels[top][x] = pixels[bottom][x] = OUTLINE
            for y in range(top, bottom + 1):
                pixels[y][left] = pixels[y][right] = OUTLINE
        write_png(args.png, width, height, pixels)
    return 0


if __name__ == "__main__":
    sys.exit(main())
