#!/usr/bin/env python3
"""Timing summary of a nextpnr-ecp5 run: Fmax per clock, hold, cross-domain delays.

Fails unless the log holds a post-route timing section, every clock passes, and no hold
violation is listed.
"""

import json
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: timing.py PNR_LOG REPORT_JSON")
        return 2
    log_path, report_path = sys.argv[1:]
    try:
        with open(log_path) as handle:
            log = handle.read()
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"timing: error: {error}")
        return 1

    # The last timing section of the log belongs to the routed design
    routed = log.rfind("Routing complete")
    if routed < 0:
        print("timing: error: no 'Routing complete' in the log")
        return 1
    final = log[routed:]

    clocks = re.findall(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at "
                        r"([0-9.]+) MHz\)", final)
    if not clocks:
        print("timing: error: no clock frequencies after routing")
        return 1
    fmax = report.get("fmax")
    if not isinstance(fmax, dict) or not fmax:
        print("timing: error: report has no fmax section")
        return 1

    ok = True
    print(f"{'clock':40s} {'Fmax MHz':>9s} {'target':>8s} {'margin':>7s}  result")
    for name, achieved, verdict, target in clocks:
        margin = float(achieved) / float(target) - 1.0
        print(f"{name:40s} {float(achieved):9.2f} {float(target):8.2f} {margin:7.1%}  {verdict}")
        ok &= verdict == "PASS"

    hold = re.findall(r"(\d+) Hold/min time violations", final)
    if hold:
        print(f"hold: {sum(int(count) for count in hold)} violations listed by nextpnr")
        ok = False
    else:
        print("hold: no hold/min-delay violation listed by nextpnr after routing")

    for source, sink, delay in re.findall(r"Max delay (.+?)\s+->\s+(.+?)\s*:\s*([0-9.]+) ns", final):
        print(f"cross-domain or I/O path {source} -> {sink}: {delay} ns")

    print(f"timing: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
