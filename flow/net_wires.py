#!/usr/bin/env python3
"""Routed pips per net of a routed nextpnr-ecp5 netlist, with the flop loads of its asynchronous resets."""
import argparse
import collections
import json
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from congestion import WIRE, unit_name  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("--top", type=int, default=6, help="largest nets listed")
    parser.add_argument("--resets", type=int, default=2, help="asynchronous reset nets listed")
    parser.add_argument("--shared", action="store_true",
                        help="split the pips of the largest reset net into those serving one unit or several")
    args = parser.parse_args()

    with open(args.routed_json) as f:
        design = json.load(f)
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        print(f"net_wires: expected one flattened module, found {len(modules)}", file=sys.stderr)
        return 1
    module = modules[0]

    # Pips and general wires of every routed net
    pips = {}
    general = {}
    net_of_bit = {}
    for name, net in module.get("netnames", {}).items():
        routing = net.get("attributes", {}).get("ROUTING")
        if routing is None:
            continue
        fields = routing.split(";")
        pips[name] = sum(1 for pip in fields[1::3] if pip)
        general[name] = sum(1 for wire in fields[0::3] if WIRE.match(wire))
        for bit in net["bits"]:
            net_of_bit[bit] = name
    if not pips or sum(pips.values()) == 0:
        print("net_wires: no routed net in the netlist (ROUTING attributes missing or empty)", file=sys.stderr)
        return 1

    # Loads of every net, and the flops that each net resets asynchronously
    loads = collections.Counter()
    reset_flops = collections.defaultdict(collections.Counter)
    reset_slices = collections.defaultdict(set)
    slice_unit = collections.defaultdict(dict)
    for cell_name, cell in module.get("cells", {}).items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) != "input":
                continue
            for bit in bits:
                net = net_of_bit.get(bit)
                if net is None:
                    continue
                loads[net] += 1
                if (cell["type"] == "TRELLIS_FF" and port == "LSR"
                        and cell.get("parameters", {}).get("SRMODE") == "ASYNC"):
                    reset_flops[net][unit_name(cell_name)] += 1
                    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
                    reset_slices[net].add(bel.rsplit(".", 1)[0])
                    slice_unit[net][bel.rsplit(".", 1)[0]] = unit_name(cell_name)
    if not reset_flops:
        print("net_wires: no net drives the LSR of an asynchronous-reset flop", file=sys.stderr)
        return 1

    total = sum(pips.values())
    print(f"net_wires: {len(pips)} routed nets, {total} pips, "
          f"{sum(general.values())} general wires")
    ranked = sorted(pips, key=lambda n: -pips[n])
    for rank, name in enumerate(ranked[:args.top], 1):
        kind = "global" if name.startswith("$glbnet$") else "fabric"
        print(f"net_wires: largest {rank}: {name} ({kind}): {pips[name]} pips, {general[name]} general wires, "
              f"{loads[name]} loads")

    resets = sorted(reset_flops, key=lambda n: -sum(reset_flops[n].values()))
    for name in resets[:args.resets]:
        flops = reset_flops[name]
        units = ", ".join(f"{unit} {count}" for unit, count in flops.most_common())
        print(f"net_wires: async reset {name}: rank {ranked.index(name) + 1} by pips, {pips[name]} pips, "
              f"{general[name]} general wires, {loads[name]} loads, {sum(flops.values())} flops in "
              f"{len(reset_slices[name])} slices ({units})")

    if args.shared:
        name = resets[0]
        shared, single, unreached = shared_pips(module["netnames"][name]["attributes"]["ROUTING"], slice_unit[name])
        if unreached:
            print(f"net_wires: {unreached} reset slices of {name} not found in its routing", file=sys.stderr)
            return 1
        print(f"net_wires: async reset {name}: {single} pips serve one unit, {shared} serve several")
    return 0


PIP = re.compile(r"^X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(\w+)->")
SINK = re.compile(r"^(X\d+/Y\d+)/LSR(\d)_SLICE$")


def shared_pips(routing, slice_unit):
    """Count the pips of a routed tree by how many units their downstream flops belong to."""
    fields = routing.split(";")
    parent = {}
    for wire, pip in zip(fields[0::3], fields[1::3]):
        if not pip:
            continue
        m = PIP.match(pip)
        if not m:
            raise ValueError(f"unparsed pip {pip}")
        x, y = int(m.group(1)) + int(m.group(3)), int(m.group(2)) + int(m.group(4))
        parent[wire] = f"X{x}/Y{y}/{m.group(5)}"
    units = collections.defaultdict(set)
    reached = set()
    for wire in parent:
        m = SINK.match(wire)
        if not m:
            continue
        slice_name = f"{m.group(1)}/SLICE{'ABCD'[int(m.group(2))]}"
        if slice_name not in slice_unit:
            continue
        reached.add(slice_name)
        cursor = wire
        while cursor in parent:
            units[cursor].add(slice_unit[slice_name])
            cursor = parent[cursor]
    shared = sum(1 for wire in parent if len(units[wire]) > 1)
    return shared, len(parent) - shared, len(set(slice_unit) - reached)


if __name__ == "__main__":
    sys.exit(main())
