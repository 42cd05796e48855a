#!/usr/bin/env python3
"""Fmax and cell use of the out-of-context run; fails below the target clock or on a missing field."""
import json
import sys


def main():
    report = json.load(open(sys.argv[1]))
    target = float(sys.argv[2])
    fmax = report["fmax"]
    if not fmax:
        print("ooc: no clock in the report")
        return 1
    worst = min(entry["achieved"] for entry in fmax.values())
    for clock, entry in fmax.items():
        print(f"ooc: {clock} achieved {entry['achieved']:.1f} MHz, constraint {entry['constraint']:.1f} MHz")
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"):
        use = report["utilization"].get(cell)
        if use is None:
            print(f"ooc: {cell} missing from the report")
            return 1
        print(f"ooc: {cell} {use['used']} of {use['available']}")
    if worst < target:
        print(f"ooc: {worst:.1f} MHz is below {target:.1f} MHz")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
