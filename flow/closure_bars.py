#!/usr/bin/env python3
"""Closure bars of the place-and-route seeds, from each seed's timing summary and nextpnr log."""

import re
import sys
from pathlib import Path

# Lowest Fmax per clock, a third or a fifth above its frequency
BARS = [
    ("core", r"\$glbnet\$clk_core$", 73.2),
    ("SDRAM", r"\$glbnet\$clk_sdram$", 120.0),
    ("link A", r"link_clk_p\[0\]", 144.0),
    ("link B", r"link_clk_p\[1\]", 144.0),
    ("USB", r"usb_clkout", 72.0),
]
ROUTE_LIMIT_S = 45 * 60
OTHERS_NEEDED = 2


def fail(message):
    print(f"closure-bars: error: {message}", file=sys.stderr)
    sys.exit(2)


def read_seed(folder):
    timing = folder / "timing.txt"
    log = folder / "pnr.log"
    if not timing.is_file():
        fail(f"{timing} missing")
    if not log.is_file():
        fail(f"{log} missing")

    fmax = {}
    passed = None
    for line in timing.read_text().splitlines():
        if line.startswith("timing: "):
            passed = line.strip() == "timing: PASS"
        fields = line.split()
        if len(fields) != 5 or fields[4] not in ("PASS", "FAIL"):
            continue
        for name, pattern, _ in BARS:
            if re.search(pattern, fields[0]):
                fmax[name] = float(fields[1])
    if passed is None:
        fail(f"{timing} has no 'timing:' line")
    for name, _, _ in BARS:
        if name not in fmax:
            fail(f"{timing} has no Fmax line for the {name} clock")

    route = re.findall(r"Router1 time ([0-9.]+)s", log.read_text(errors="replace"))
    route_s = float(route[-1]) if route else None
    return passed, fmax, route_s


def main():
    if len(sys.argv) < 4:
        fail("usage: closure_bars.py BUILD_DIR COMMITTED_SEED SEED [SEED ...]")
    build = Path(sys.argv[1])
    committed = sys.argv[2]
    seeds = sys.argv[3:]
    if committed not in seeds:
        fail(f"committed seed {committed} is not among {seeds}")

    every_seed_meets = True
    meets_bars = {}
    print(f"{'seed':>4}  " + "  ".join(f"{name:>8}" for name, _, _ in BARS) + "  routing s  timing  bars")
    for seed in seeds:
        passed, fmax, route_s = read_seed(build / f"seed{seed}")
        missed = [name for name, _, bar in BARS if fmax[name] < bar]
        if route_s is None:
            missed.append("routing (not finished)")
        elif route_s >= ROUTE_LIMIT_S:
            missed.append("routing")
        every_seed_meets &= passed
        meets_bars[seed] = passed and not missed
        route_text = f"{route_s:9.0f}" if route_s is not None else "        -"
        print(f"{seed:>4}  " + "  ".join(f"{fmax[name]:8.2f}" for name, _, _ in BARS)
              + f"  {route_text}  {'PASS' if passed else 'FAIL':>6}  "
              + ("met" if meets_bars[seed] else "missed: " + ", ".join(missed)))

    others = sum(1 for seed in seeds if seed != committed and meets_bars[seed])
    print(f"bars: " + ", ".join(f"{name} {bar:g} MHz" for name, _, bar in BARS)
          + f", routing under {ROUTE_LIMIT_S} s")
    ok = True
    if not every_seed_meets:
        print("closure-bars: FAIL, a seed does not meet every clock with hold and read-back")
        ok = False
    if not meets_bars[committed]:
        print(f"closure-bars: FAIL, committed seed {committed} misses a bar")
        ok = False
    if others < OTHERS_NEEDED:
        print(f"closure-bars: FAIL, {others} other seeds meet every bar, {OTHERS_NEEDED} needed")
        ok = False
    if ok:
        print(f"closure-bars: PASS, committed seed and {others} others meet every bar")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
