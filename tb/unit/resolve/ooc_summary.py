#!/usr/bin/env python3
"""Print Fmax and cell use from a nextpnr report and a Yosys stat, failing on anything missing."""
import json
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: ooc_summary.py UNIT REPORT_JSON STAT_TXT TARGET_MHZ")
    unit, report_path, stat_path, target = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

    with open(report_path) as handle:
        report = json.load(handle)
    fmax = report.get("fmax", {})
    if not fmax:
        sys.exit(f"{unit}: no fmax section in {report_path}")
    used = report.get("utilization", {})

    def cells(name):
        if name not in used:
            sys.exit(f"{unit}: no {name} entry in {report_path}")
        return used[name]["used"]

    with open(stat_path) as handle:
        stat = handle.read()
    multipliers = sum(int(n) for n in re.findall(r"^\s+(\d+)\s+MULT18X18D\s*$", stat, re.M))
    block_rams = sum(int(n) for n in re.findall(r"^\s+(\d+)\s+DP16KD\s*$", stat, re.M))
    luts = sum(int(n) for n in re.findall(r"^\s+(\d+)\s+LUT4\s*$", stat, re.M))
    if luts == 0:
        sys.exit(f"{unit}: no LUT4 count in {stat_path}")

    worst = min(entry["achieved"] for entry in fmax.values())
    for clock, entry in sorted(fmax.items()):
        print(f"{unit}: {clock} Fmax {entry['achieved']:.1f} MHz (target {target:g})")
    print(f"{unit}: LUT4 {luts}, TRELLIS_COMB {cells('TRELLIS_COMB')}, TRELLIS_FF {cells('TRELLIS_FF')}, "
          f"DP16KD {cells('DP16KD')} (netlist {block_rams}), MULT18X18D {cells('MULT18X18D')} "
          f"(netlist {multipliers}), TRELLIS_RAMW {cells('TRELLIS_RAMW')}")
    if worst < target:
        sys.exit(f"{unit}: Fmax {worst:.1f} MHz is below {target:g} MHz")


if __name__ == "__main__":
    main()
