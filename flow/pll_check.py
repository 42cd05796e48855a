#!/usr/bin/env python3
"""Core clock PLL (PLL C) read back from an unpacked ECP5 bitstream."""

import json
import re
import sys
from fractions import Fraction

INSTANCE = "u_pll_core"
INPUT_MHZ = Fraction(80)
TARGET_MHZ = Fraction("56.32")
VCO_MHZ = (Fraction(400), Fraction(800))
PHASE_DETECTOR_MIN_MHZ = Fraction("3.125")

# Tile types of each PLL site on the LFE5U-85F (Trellis database). The lower PLLs keep their
# output dividers in the tile of the neighbouring bank reference.
SITE_TILES = {
    "UL": ("PLL0_UL", "PLL1_UL"),
    "UR": ("PLL0_UR", "PLL1_UR"),
    "LL": ("PLL0_LL", "BANKREF8"),
    "LR": ("PLL0_LR", "BANKREF4"),
}


class CheckError(Exception):
    pass


def read_tiles(path):
    """Words and enums of every PLL tile, keyed by tile type."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(str(error))

    pll_types = {kind for pair in SITE_TILES.values() for kind in pair}
    tiles = {}
    current = None
    for number, line in enumerate(lines, 1):
        if line.startswith(".tile "):
            name = line.split()[1]
            kind = name.split(":")[-1]
            if kind in pll_types:
                if kind in tiles:
                    raise CheckError(f"{path}:{number}: tile type {kind} appears twice")
                current = tiles[kind] = {"name": name, "word": {}, "enum": {}}
            else:
                current = None
            continue
        if current is None or not line.strip():
            continue

        # Every line of a PLL tile must be understood, so that nothing is read past
        match = re.fullmatch(r"(word|enum): (\S+) (\S+)", line)
        if match:
            current[match.group(1)][match.group(2)] = match.group(3)
        elif not re.fullmatch(r"arc: \S+ \S+", line):
            raise CheckError(f"{path}:{number}: line in tile {current['name']} not understood: '{line}'")
    return tiles


def read_sites(path):
    """PLL site (UL, UR, LL, LR) of every EHXPLLL cell of the routed netlist."""
    try:
        with open(path) as handle:
            cells = json.load(handle)["modules"]["top"]["cells"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"{path}: {error!r}")

    sites = {}
    for name, cell in cells.items():
        if cell.get("type") != "EHXPLLL":
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.fullmatch(r"X\d+/Y\d+/EHXPLL_(UL|UR|LL|LR)", bel)
        if not match:
            raise CheckError(f"{path}: PLL {name} has no placed site (bel '{bel}')")
        sites[name] = match.group(1)
    return sites


def divider(tile, name):
    # The bitstream holds each divider less one, most significant bit first
    if name not in tile["word"]:
        raise CheckError(f"tile {tile['name']} has no {name} word")
    return int(tile["word"][name], 2) + 1


def check(config_path, routed_path):
    tiles = read_tiles(config_path)
    sites = read_sites(routed_path)

    # PLL C is the cell named u_pll_core, found at its placed site. The bitstream must show a PLL
    # at exactly the sites of the routed netlist, and PLL C's tile alone may have its reset
    # input enabled (it waits for the lock of PLL B), so a netlist of another run is caught.
    core = [name for name in sites if name.split(".")[-1] == INSTANCE]
    if len(core) != 1:
        raise CheckError(f"{routed_path}: expected one PLL named {INSTANCE}, found {len(core)}")
    core_site = sites[core[0]]
    used = {site for site, (main, _) in SITE_TILES.items()
            if tiles.get(main, {}).get("enum", {}).get("MODE") == "EHXPLLL"}
    if used != set(sites.values()):
        raise CheckError(f"PLLs in the bitstream at {sorted(used)}, in the routed netlist at "
                         f"{sorted(set(sites.values()))}")
    reset = {site for site in used if tiles[SITE_TILES[site][0]]["enum"].get("PLLRST_ENA") == "ENABLED"}
    if reset != {core_site}:
        raise CheckError(f"PLL reset enabled at {sorted(reset)}, but {core[0]} is placed at {core_site}")

    main_type, output_type = SITE_TILES[core_site]
    if output_type not in tiles:
        raise CheckError(f"{config_path}: no {output_type} tile for the PLL at {core_site}")
    main, output = tiles[main_type], tiles[output_type]
    print(f"pll-check: {core[0]} at EHXPLL_{core_site}, tiles {main['name']} and {output['name']}")

    # The external feedback paths have no bits, so a tile without FEEDBK_PATH is fed back from
    # CLKOP, CLKOS, CLKOS2, CLKOS3 or the fabric, and its frequency cannot be known
    feedback = main["enum"].get("FEEDBK_PATH", "external (no bits)")
    input_div = divider(main, "CLKI_DIV")
    feedback_div = divider(main, "CLKFB_DIV")
    secondary_div = divider(output, "CLKOS_DIV")
    output_div = divider(output, "CLKOP_DIV")

    detector = INPUT_MHZ / input_div
    vco = detector * feedback_div * secondary_div
    clkop = vco / output_div
    print(f"pll-check: FEEDBK_PATH {feedback}, CLKI_DIV {input_div}, CLKFB_DIV {feedback_div}, "
          f"CLKOS_DIV {secondary_div}, CLKOP_DIV {output_div}")
    print(f"pll-check: {float(INPUT_MHZ):g} MHz in, phase detector {float(detector):g} MHz, "
          f"VCO {float(vco):g} MHz, CLKOP {float(clkop):g} MHz")

    errors = []
    if feedback != "INT_OS":
        errors.append(f"feedback is {feedback}, not INT_OS")
    if detector < PHASE_DETECTOR_MIN_MHZ:
        errors.append(f"phase detector {float(detector):g} MHz is below {float(PHASE_DETECTOR_MIN_MHZ):g} MHz")
    if not VCO_MHZ[0] <= vco <= VCO_MHZ[1]:
        errors.append(f"VCO {float(vco):g} MHz is outside {float(VCO_MHZ[0]):g} to {float(VCO_MHZ[1]):g} MHz")
    if clkop != TARGET_MHZ:
        errors.append(f"CLKOP is {float(clkop):g} MHz, not {float(TARGET_MHZ):g} MHz")
    for error in errors:
        print(f"pll-check: {error}")
    return not errors


def main():
    if len(sys.argv) != 3:
        print("usage: pll_check.py UNPACKED_CONFIG ROUTED_JSON")
        return 2
    try:
        good = check(sys.argv[1], sys.argv[2])
    except CheckError as error:
        print(f"pll-check: error: {error}")
        good = False
    print(f"pll-check: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
