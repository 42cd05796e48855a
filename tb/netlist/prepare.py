#!/usr/bin/env python3
"""Netlist of uad_fpga_top for simulation: cell check, PLL substitution, bus enables as ports."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

TOP = "uad_fpga_top"

# Cells simulated by the installed Yosys library (ecp5/common_sim.vh, ecp5/ccu2c_sim.vh)
LIBRARY_CELLS = {"LUT4", "TRELLIS_FF", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4", "TRELLIS_IO"}

# Cells simulated by tb/netlist/ecp5_models.v, for the parameter sets in tb/netlist/cell_params.txt
MODEL_CELLS = {"DP16KD", "MULT18X18D", "IDDRX1F", "ODDRX1F", "DELAYG", "DCCA"}

# Clocks that the testbench drives in place of the PLL outputs (MHz), and the lock signal of each
HARNESS_CLOCKS = {"clk_core": 56.32, "clk_sdram": 100.0}
HARNESS_LOCKS = {"clk_core": "lock_core", "clk_sdram": "lock_sdram"}
REFERENCE_PORTS = {"clk_ref": 10.0}

PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")


def fail(message):
    sys.stderr.write("netlist: " + message + "\n")
    sys.exit(1)


def value(text):
    """Parameter value as the JSON holds it: binary digits for numbers, anything else a string."""
    if isinstance(text, int):
        return text
    if re.fullmatch(r"[01]+", text) and len(text) >= 8:
        return int(text, 2)
    return text.strip()


def parameter_set(cell):
    params = {}
    for name, raw in sorted(cell["parameters"].items()):
        if name.startswith("INITVAL"):
            continue
        params[name] = value(raw)
    # Block RAM contents are part of the set only as zero or not
    if cell["type"] == "DP16KD":
        init = [raw for name, raw in cell["parameters"].items() if name.startswith("INITVAL")]
        params["INITVAL"] = "zero" if all(set(str(raw)) <= {"0"} for raw in init) else "nonzero"
    return params


def set_text(cell_type, params):
    return " ".join([cell_type] + [f"{name}={params[name]}" for name in sorted(params)])


def load_supported(path):
    supported = set()
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                supported.add(line)
    return supported


def loads(module):
    """Bits read by a cell input or a top-level output."""
    used = set()
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "output":
                used.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] != "input":
            used.update(bit for bit in port["bits"] if isinstance(bit, int))
    return used


def pll_frequencies(module, plls):
    """Output frequency and phase of every PLL, from its dividers and the frequency at CLKI."""
    source = {}
    for name, port in module["ports"].items():
        if name in REFERENCE_PORTS:
            source[port["bits"][0]] = (REFERENCE_PORTS[name], name)
    result = {}
    pending = dict(plls)
    while pending:
        progress = False
        for name, cell in list(pending.items()):
            clki = cell["connections"]["CLKI"][0]
            if clki not in source:
                continue
            params = {key: value(raw) for key, raw in cell["parameters"].items()}
            # Feedback from CLKOP through the fabric, or from CLKOS on the internal path
            path = params.get("FEEDBK_PATH")
            if path == "CLKOP":
                if cell["connections"]["CLKFB"] != cell["connections"]["CLKOP"]:
                    fail(f"PLL {name}: CLKFB is not CLKOP")
                feedback_divider = params["CLKOP_DIV"]
            elif path == "INT_OS":
                if cell["connections"]["CLKFB"] != cell["connections"].get("CLKINTFB"):
                    fail(f"PLL {name}: CLKFB is not CLKINTFB")
                if params.get("CLKOS_ENABLE") != "ENABLED":
                    fail(f"PLL {name}: INT_OS feedback with CLKOS disabled")
                feedback_divider = params["CLKOS_DIV"]
            else:
                fail(f"PLL {name}: feedback path {path} is not modelled")
            f_in = source[clki][0]
            f_vco = f_in / params["CLKI_DIV"] * params["CLKFB_DIV"] * feedback_divider
            outputs = {}
            for pin in PLL_OUTPUTS:
                if params.get(pin + "_ENABLE", "ENABLED" if pin == "CLKOP" else "DISABLED") != "ENABLED":
                    continue
                divider = params[pin + "_DIV"]
                steps = (params[pin + "_CPHASE"] - params["CLKOP_CPHASE"]) + \
                        (params[pin + "_FPHASE"] - params["CLKOP_FPHASE"]) / 8.0
                outputs[pin] = (f_vco / divider, steps / f_vco * 1e6)
            result[name] = {"input": source[clki][1], "vco": f_vco, "outputs": outputs}
            for pin, (frequency, _) in outputs.items():
                for bit in cell["connections"].get(pin, []):
                    source[bit] = (frequency, name)
            del pending[name]
            progress = True
        if not progress:
            fail("PLL input with no known frequency: " + ", ".join(pending))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--supported", required=True)
    parser.add_argument("--out-json")
    parser.add_argument("--out-ports")
    parser.add_argument("--out-report")
    parser.add_argument("--list", action="store_true", help="print the parameter sets and stop")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"].get(TOP)
    if module is None:
        fail(f"no module {TOP} in {args.netlist}")

    # Cell types and parameter sets
    counts = Counter(cell["type"] for cell in module["cells"].values())
    sets = defaultdict(Counter)
    for cell in module["cells"].values():
        if cell["type"] in MODEL_CELLS:
            sets[cell["type"]][set_text(cell["type"], parameter_set(cell))] += 1

    if args.list:
        for cell_type in sorted(sets):
            for text, count in sorted(sets[cell_type].items()):
                print(f"{text}  # {count} cells")
        return

    unknown = sorted(set(counts) - LIBRARY_CELLS - MODEL_CELLS - {"EHXPLLL"})
    if unknown:
        fail("no simulation model for cell type " + ", ".join(f"{t} ({counts[t]})" for t in unknown))
    supported = load_supported(args.supported)
    missing = [text for cell_type in sets for text in sets[cell_type] if text not in supported]
    if missing:
        fail("parameter set not covered by the cell models:\n  " + "\n  ".join(sorted(missing)))

    # PLLs become top-level inputs driven by the testbench
    plls = {name: cell for name, cell in module["cells"].items() if cell["type"] == "EHXPLLL"}
    frequencies = pll_frequencies(module, plls)
    for name in plls:
        del module["cells"][name]
    used = loads(module)

    # A PLL whose CLKOP only feeds another PLL shares that PLL's lock
    feeds = {}
    for name, cell in plls.items():
        clki = cell["connections"]["CLKI"][0]
        for other, other_cell in plls.items():
            if clki in other_cell["connections"].get("CLKOP", []):
                feeds[other] = name

    connections = []
    report = []
    clock_of = {}
    for name, cell in sorted(plls.items()):
        for pin, (frequency, phase_ns) in sorted(frequencies[name]["outputs"].items()):
            bits = [bit for bit in cell["connections"].get(pin, []) if isinstance(bit, int)]
            if not bits or bits[0] not in used:
                report.append(f"{name} {pin} {frequency:.4f} MHz: no load, left out")
                continue
            match = [clock for clock, mhz in HARNESS_CLOCKS.items() if abs(mhz - frequency) < 1e-6]
            if not match:
                fail(f"PLL {name} {pin} runs at {frequency:.4f} MHz, which no testbench clock gives")
            if abs(phase_ns) > 1e-9:
                fail(f"PLL {name} {pin} is {phase_ns:.3f} ns from CLKOP, which no testbench clock gives")
            clock_of[name] = match[0]
            port = "pll_" + re.sub(r"\W", "_", name) + "_" + pin
            module["ports"][port] = {"direction": "input", "bits": bits[:1]}
            connections.append(f"  .{port}({match[0]}),")
            report.append(f"{name} {pin} {frequency:.4f} MHz (VCO {frequencies[name]['vco']:.2f} MHz, "
                          f"from {frequencies[name]['input']}): driven by the testbench clock {match[0]}")
    for name, cell in sorted(plls.items()):
        chain = name
        while chain in feeds and chain not in clock_of:
            chain = feeds[chain]
        lock_bits = [bit for bit in cell["connections"].get("LOCK", []) if isinstance(bit, int)]
        if not lock_bits or lock_bits[0] not in used:
            report.append(f"{name} LOCK: no load, left out")
            continue
        if chain not in clock_of:
            fail(f"PLL {name}: LOCK is used, but no testbench clock follows from it")
        lock = HARNESS_LOCKS[clock_of[chain]]
        port = "pll_" + re.sub(r"\W", "_", name) + "_LOCK"
        module["ports"][port] = {"direction": "input", "bits": lock_bits[:1]}
        connections.append(f"  .{port}({lock}),")
        report.append(f"{name} LOCK: driven by the testbench signal {lock}")
    for name, cell in plls.items():
        for pin in ("INTLOCK", "REFCLK", "CLKINTFB"):
            bits = [bit for bit in cell["connections"].get(pin, []) if isinstance(bit, int)]
            if bits and bits[0] in used:
                fail(f"PLL {name} {pin} has a load and no testbench signal")

    # Bidirectional pads leave the netlist. Their data in, data out and enable become ports,
    # and the wrapper resolves each bus between the FPGA and the board.
    port_of_bit = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            port_of_bit[bit] = (name, index)
    pads = defaultdict(dict)
    for name, cell in list(module["cells"].items()):
        if cell["type"] != "TRELLIS_IO":
            continue
        direction = cell["parameters"].get("DIR")
        pad = cell["connections"]["B"][0]
        if pad not in port_of_bit:
            fail(f"pad {name} is on no top-level port")
        port, index = port_of_bit[pad]
        if direction != "BIDIR" or module["ports"][port]["direction"] != "inout":
            fail(f"pad {name} on {port}[{index}] has DIR {direction}, the wrapper resolves only BIDIR pads")
        pads[port][index] = {pin: cell["connections"][pin][0] for pin in ("I", "T", "O")}
        del module["cells"][name]
    for port, bits in sorted(pads.items()):
        width = len(module["ports"][port]["bits"])
        if sorted(bits) != list(range(width)):
            fail(f"bus {port} has pads on {len(bits)} of its {width} bits")
        del module["ports"][port]
        for pin, direction in (("I", "output"), ("T", "output"), ("O", "input")):
            module["ports"][f"{port}_{pin.lower()}"] = {
                "direction": direction, "bits": [bits[index][pin] for index in range(width)]}
            connections.append(f"  .{port}_{pin.lower()}({port}_{pin.lower()}),")
        report.append(f"{port}: {width} bidirectional pads resolved by the wrapper")

    if args.out_json:
        with open(args.out_json, "w") as handle:
            json.dump(design, handle)
    if args.out_ports:
        with open(args.out_ports, "w") as handle:
            handle.write("// Written by tb/netlist/prepare.py from the netlist\n")
            handle.write("\n".join(connections) + "\n")
    lines = [f"{cell_type} {counts[cell_type]}" for cell_type in sorted(counts)]
    lines += ["", "parameter sets of the modelled cells"]
    lines += [f"  {text}  ({count} cells)" for cell_type in sorted(sets) for text, count in sorted(sets[cell_type].items())]
    lines += ["", "PLL and pad substitution"] + ["  " + line for line in report]
    text = "\n".join(lines) + "\n"
    if args.out_report:
        with open(args.out_report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
