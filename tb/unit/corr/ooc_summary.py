#!/usr/bin/env python3
"""Summary of the out-of-context nextpnr runs of the correlator array."""
import json
import sys
from pathlib import Path


def endpoint(step):
    return f"{step['cell']}.{step['port']}"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: ooc_summary.py TARGET_MHZ REPORT.json...")
    target = float(sys.argv[1])
    rows = []
    for name in sys.argv[2:]:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"corr-ooc: {path} is missing")
        report = json.loads(path.read_text())
        try:
            fmax = report["fmax"]["clk_core"]["achieved"]
            use = report["utilization"]
            comb, ff, ebr = (use[cell]["used"] for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"))
            path_steps = report["critical_paths"][0]["path"]
        except (KeyError, IndexError) as error:
            sys.exit(f"corr-ooc: {path} lacks {error}")
        logic = sum(step["delay"] for step in path_steps if step["type"] != "routing")
        routing = sum(step["delay"] for step in path_steps if step["type"] == "routing")
        rows.append((path.stem, fmax, comb, ff, ebr, path_steps[0]["from"], path_steps[-1]["to"],
                     logic, routing))

    print(f"{'run':<10} {'Fmax MHz':>9} {'COMB':>6} {'FF':>6} {'EBR':>4}  critical path")
    for run, fmax, comb, ff, ebr, source, sink, logic, routing in rows:
        print(f"{run:<10} {fmax:9.2f} {comb:6d} {ff:6d} {ebr:4d}  {endpoint(source)} -> {endpoint(sink)}"
              f" ({logic:.2f} ns logic, {routing:.2f} ns routing)")
    missed = [row[0] for row in rows if row[1] < target]
    if missed:
        sys.exit(f"corr-ooc: {', '.join(missed)} below {target:g} MHz")
    print(f"corr-ooc: every run meets {target:g} MHz")


if __name__ == "__main__":
    main()
