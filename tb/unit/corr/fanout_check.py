#!/usr/bin/env python3
"""Checks that no net of the synthesized array reaches more than eight lanes."""
import collections
import json
import re
import sys

LANE = re.compile(r"^(g_col\[\d+\]\.g_row\[\d+\])\.u_lane\.")
LANE_SOURCE = "uad_corr_lane.sv"
LIMIT = 8

# Clock and asynchronous reset reach every flop through their own trees
TREE_PORTS = {("TRELLIS_FF", "CLK"), ("TRELLIS_FF", "LSR")}


def lane_of(cell_name, cell):
    """The lane of a cell, from its name. Synthesis names a flop after the net it drives, so a
    distribution flop feeding a lane can carry a lane name, and flops must also come from the
    lane source."""
    match = LANE.match(cell_name)
    if not match:
        return None
    if cell["type"] == "TRELLIS_FF" and LANE_SOURCE not in cell["attributes"].get("src", ""):
        return None
    return match.group(1)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: fanout_check.py NETLIST.json TOP")
    netlist = json.load(open(sys.argv[1]))
    module = netlist["modules"].get(sys.argv[2])
    if module is None:
        sys.exit(f"fanout-check: module {sys.argv[2]} not in {sys.argv[1]}")

    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names[bit].append(name)

    lanes_of = collections.defaultdict(set)
    lane_cells = 0
    for cell_name, cell in module["cells"].items():
        lane = lane_of(cell_name, cell)
        if lane is None:
            continue
        lane_cells += 1
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or (cell["type"], port) in TREE_PORTS:
                continue
            for bit in bits:
                if isinstance(bit, int):
                    lanes_of[bit].add(lane)
    if lane_cells == 0:
        sys.exit("fanout-check: no lane cells found, the naming of the lanes has changed")

    widest = max(lanes_of.items(), key=lambda item: len(item[1]))
    print(f"fanout-check: {lane_cells} lane cells, widest net {min(names[widest[0]], key=len)} "
          f"reaches {len(widest[1])} lanes")
    over = sorted({min(names[bit], key=len) for bit, lanes in lanes_of.items() if len(lanes) > LIMIT})
    if over:
        sys.exit(f"fanout-check: {len(over)} nets reach more than {LIMIT} lanes: {', '.join(over[:10])}")


if __name__ == "__main__":
    main()
