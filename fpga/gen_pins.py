#!/usr/bin/env python3
"""Pin plan of the FPGA top: picks package pins from the Trellis database and writes the LPF.

  gen_pins.py write  LPF     pick pins and write the constraint file (then check it)
  gen_pins.py check  LPF     check a constraint file against the top, the database and the
                             generator output
  gen_pins.py selftest       check that broken constraint files are rejected
"""

import argparse
import json
import os
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
HERE = os.path.dirname(os.path.abspath(__file__))
TOP = os.path.join(HERE, "uad_fpga_top.sv")

VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}

# Interfaces: ports, bank, I/O standard, and the clock pin function where there is one
INTERFACES = [
    {"name": "board", "bank": 0, "io": "LVCMOS33", "clock": ("clk_ref", "PCLKT0_0"),
     "ports": ["board_reset_n", "report_irq", "led[0]", "led[1]", "led[2]", "led[3]"]},
    {"name": "usb", "bank": 1, "io": "LVCMOS33", "clock": ("usb_clkout", "PCLKT1_0"),
     "ports": [f"usb_d[{i}]" for i in range(8)]
     + ["usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_siwu_n"]},
    {"name": "sdram control", "bank": 2, "io": "LVCMOS33", "clock": None,
     "ports": ["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n",
               "sdram_we_n", "sdram_ba[0]", "sdram_ba[1]"]
     + [f"sdram_a[{i}]" for i in range(12)] + [f"sdram_dqm[{i}]" for i in range(4)]},
    {"name": "sdram data", "bank": 3, "io": "LVCMOS33", "clock": None,
     "ports": [f"sdram_dq[{i}]" for i in range(32)]},
    {"name": "link group A", "bank": 7, "io": "LVDS", "clock": ("link_clk_p[0]", "PCLKT7_1"),
     "ports": [f"link_data_p[{i}]" for i in range(4)]},
    {"name": "link group B", "bank": 6, "io": "LVDS", "clock": ("link_clk_p[1]", "PCLKT6_1"),
     "ports": [f"link_data_p[{i}]" for i in range(4, 8)]},
]

CLOCK_MHZ = {"clk_ref": 10.0, "usb_clkout": 60.0, "link_clk_p[0]": 120.0, "link_clk_p[1]": 120.0}


class PinError(Exception):
    pass


def load_pins(path):
    with open(path) as handle:
        database = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for pin, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        info = meta.get(key)
        if info is None:
            continue
        pins[pin] = {"bank": info["bank"], "row": key[0], "col": key[1], "pio": key[2],
                     "function": info.get("function", "")}
    return pins


def partner(pins, pin):
    """The complement pin of a true differential pair (A with B), or None."""
    info = pins[pin]
    if info["pio"] != "A":
        return None
    for other, candidate in pins.items():
        if (candidate["row"], candidate["col"], candidate["pio"]) == (info["row"], info["col"], "B"):
            return other
    return None


def top_ports(path):
    """Port bits of the top, from its ANSI header."""
    with open(path) as handle:
        text = handle.read()
    header = text[text.index("module uad_fpga_top"):text.index(");")]
    ports = {}
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)\s*(\[(\d+):(\d+)\])?\s*(\w+)",
                         re.M)
    for direction, _, high, low, name in pattern.findall(header):
        if high:
            for i in range(int(low), int(high) + 1):
                ports[f"{name}[{i}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise PinError(f"no ports found in {path}")
    return ports


def pick(pins):
    plan = {}
    used = set()

    def take(port, pin, io):
        if pin in used:
            raise PinError(f"{pin} picked twice")
        used.add(pin)
        plan[port] = (pin, io)

    for interface in INTERFACES:
        bank = interface["bank"]
        io = interface["io"]
        if interface["clock"]:
            port, function = interface["clock"]
            found = [p for p, info in pins.items() if info["function"] == function]
            if len(found) != 1:
                raise PinError(f"no single pin with function {function}")
            take(port, found[0], io)
            if io == "LVDS":
                used.add(partner(pins, found[0]))

        in_bank = sorted((p for p, info in pins.items() if info["bank"] == bank and p not in used),
                         key=lambda p: (pins[p]["row"], pins[p]["col"], pins[p]["pio"]))
        if io == "LVDS":
            # True pairs with no special function on either pin, nearest the clock first
            clock_row = pins[plan[interface["clock"][0]][0]]["row"]
            pairs = []
            for p in in_bank:
                q = partner(pins, p)
                if q and q not in used and not pins[p]["function"] and not pins[q]["function"]:
                    pairs.append(p)
            pairs.sort(key=lambda p: (abs(pins[p]["row"] - clock_row), pins[p]["row"]))
            if len(pairs) < len(interface["ports"]):
                raise PinError(f"bank {bank} has only {len(pairs)} free pairs")
            for port, p in zip(interface["ports"], pairs):
                take(port, p, io)
                used.add(partner(pins, p))
        else:
            plain = [p for p in in_bank if not pins[p]["function"]]
            special = [p for p in in_bank if pins[p]["function"]]
            candidates = plain + special
            if len(candidates) < len(interface["ports"]):
                raise PinError(f"bank {bank} has only {len(candidates)} free pins")
            for port, p in zip(interface["ports"], candidates):
                take(port, p, io)
    return plan


def render_lpf(plan):
    lines = ["# Generated by fpga/gen_pins.py from the Trellis database, do not edit",
             "BLOCK RESETPATHS;", "BLOCK ASYNCPATHS;", ""]
    for interface in INTERFACES:
        lines.append(f"# {interface['name']}, bank {interface['bank']}")
        ports = ([interface["clock"][0]] if interface["clock"] else []) + interface["ports"]
        for port in ports:
            pin, io = plan[port]
            lines.append(f'LOCATE COMP "{port}" SITE "{pin}";')
            extra = " DIFFRESISTOR=100" if io == "LVDS" else ""
            lines.append(f'IOBUF PORT "{port}" IO_TYPE={io}{extra};')
        if interface["clock"]:
            port = interface["clock"][0]
            lines.append(f'FREQUENCY PORT "{port}" {CLOCK_MHZ[port]:g} MHZ;')
        lines.append("")
    return "\n".join(lines)


def parse_lpf(text):
    locate = {}
    iobuf = {}
    frequency = {}
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "(\w+)";', line)
        if match:
            if match.group(1) in locate:
                raise PinError(f"line {number}: {match.group(1)} located twice")
            locate[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+);', line)
        if match:
            iobuf[match.group(1)] = dict(item.split("=") for item in match.group(2).split())
            continue
        match = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([0-9.]+) MHZ;', line)
        if match:
            frequency[match.group(1)] = float(match.group(2))
            continue
        if line in ("BLOCK RESETPATHS;", "BLOCK ASYNCPATHS;"):
            continue
        raise PinError(f"line {number}: cannot parse '{raw}'")
    return locate, iobuf, frequency


def check(text, pins, ports):
    locate, iobuf, frequency = parse_lpf(text)
    problems = []

    # Every port bit has a pin and a standard, and nothing else is constrained
    for port in ports:
        if port not in locate:
            problems.append(f"{port} has no pin")
        if port not in iobuf or "IO_TYPE" not in iobuf[port]:
            problems.append(f"{port} has no I/O standard")
    for port in set(locate) | set(iobuf):
        if port not in ports:
            problems.append(f"{port} is not a port of the top")

    # Pins exist, are used once, and differential pairs keep their complement free
    owner = {}
    for port, pin in locate.items():
        if pin not in pins:
            problems.append(f"{port}: {pin} is not a pin of {PACKAGE}")
            continue
        if pin in owner:
            problems.append(f"{pin} used by {owner[pin]} and {port}")
        owner[pin] = port
    for port, pin in locate.items():
        io = iobuf.get(port, {}).get("IO_TYPE")
        if io == "LVDS" and pin in pins:
            complement = partner(pins, pin)
            if complement is None:
                problems.append(f"{port}: {pin} is not the true side of an A/B pair")
            elif complement in owner:
                problems.append(f"{port}: complement {complement} used by {owner[complement]}")
            if iobuf[port].get("DIFFRESISTOR") != "100":
                problems.append(f"{port}: LVDS input without 100 ohm termination")

    # Banks: one VCCIO each, the agreed bank per interface, clocks on their pins
    bank_vccio = {}
    for port, pin in locate.items():
        if pin not in pins:
            continue
        io = iobuf.get(port, {}).get("IO_TYPE")
        bank = pins[pin]["bank"]
        if io not in VCCIO:
            problems.append(f"{port}: unknown I/O standard {io}")
            continue
        if bank == 8:
            problems.append(f"{port}: {pin} is in the configuration bank")
        bank_vccio.setdefault(bank, set()).add(VCCIO[io])
    for bank, levels in sorted(bank_vccio.items()):
        if len(levels) > 1:
            problems.append(f"bank {bank} mixes VCCIO {sorted(levels)}")
    for interface in INTERFACES:
        members = list(interface["ports"])
        if interface["clock"]:
            port, function = interface["clock"]
            members.append(port)
            pin = locate.get(port)
            if pin in pins and pins[pin]["function"] != function:
                problems.append(f"{port}: {pin} is not {function}")
        for port in members:
            pin = locate.get(port)
            if pin in pins and pins[pin]["bank"] != interface["bank"]:
                problems.append(f"{port}: {pin} is in bank {pins[pin]['bank']}, "
                                f"not {interface['bank']}")
            if iobuf.get(port, {}).get("IO_TYPE", interface["io"]) != interface["io"]:
                problems.append(f"{port}: {iobuf[port]['IO_TYPE']}, expected {interface['io']}")

    # Every clock input has its frequency
    for port, mhz in CLOCK_MHZ.items():
        if port not in frequency:
            problems.append(f"{port} has no FREQUENCY")
        elif abs(frequency[port] - mhz) > 1e-6:
            problems.append(f"{port} at {frequency[port]} MHz, expected {mhz}")
    return problems


def run_check(text, pins, ports, label):
    problems = check(text, pins, ports)
    for problem in problems:
        print(f"pins: {label}: {problem}")
    return not problems


def selftest(pins, ports, good):
    """Each broken variant of a good file must be rejected."""
    lines = good.splitlines()

    def replace(old, new):
        return "\n".join(line.replace(old, new) for line in lines)

    def drop(prefix):
        return "\n".join(line for line in lines if not line.startswith(prefix))

    sdram_pin = re.search(r'"sdram_a\[0\]" SITE "(\w+)"', good).group(1)
    data_pin = re.search(r'"link_data_p\[0\]" SITE "(\w+)"', good).group(1)
    led_pin = re.search(r'"led\[0\]" SITE "(\w+)"', good).group(1)
    clock_pin = re.search(r'"usb_clkout" SITE "(\w+)"', good).group(1)
    d0_pin = re.search(r'"usb_d\[0\]" SITE "(\w+)"', good).group(1)
    cases = {
        "missing pin": drop('LOCATE COMP "usb_rd_n"'),
        "missing standard": drop('IOBUF PORT "sdram_dq[7]"'),
        "link pair in the SDRAM bank": replace(f'SITE "{data_pin}"', f'SITE "{sdram_pin}"'),
        "LVDS without termination": replace("IO_TYPE=LVDS DIFFRESISTOR=100", "IO_TYPE=LVDS"),
        "2.5 V output in a 3.3 V bank": replace('"led[0]" IO_TYPE=LVCMOS33',
                                                '"led[0]" IO_TYPE=LVCMOS25'),
        "wrong clock frequency": replace('FREQUENCY PORT "usb_clkout" 60 MHZ;',
                                         'FREQUENCY PORT "usb_clkout" 50 MHZ;'),
        "clock off its pin": replace(f'"usb_clkout" SITE "{clock_pin}"', f'"usb_clkout" SITE "{d0_pin}"')
                             .replace(f'"usb_d[0]" SITE "{d0_pin}"', f'"usb_d[0]" SITE "{clock_pin}"'),
        "pin used twice": replace(f'"report_irq" SITE', f'"report_irq" SITE "{led_pin}"; #'),
        "unparsed line": good + "\nLOCATE COMP oops;\n",
    }
    passed = True
    for name, text in cases.items():
        try:
            rejected = bool(check(text, pins, ports))
        except PinError as error:
            rejected = True
            print(f"pins: selftest {name}: {error}")
        print(f"pins: selftest {name}: {'rejected' if rejected else 'ACCEPTED'}")
        passed &= rejected
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["write", "check", "selftest"])
    parser.add_argument("lpf", nargs="?", default=os.path.join(HERE, "uad_fpga_top.lpf"))
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--top", default=TOP)
    args = parser.parse_args()

    try:
        pins = load_pins(args.database)
        ports = top_ports(args.top)
        generated = render_lpf(pick(pins))
        if args.mode == "write":
            with open(args.lpf, "w") as handle:
                handle.write(generated)
        with open(args.lpf) as handle:
            text = handle.read()
        if args.mode == "selftest":
            if not run_check(text, pins, ports, "good file"):
                return 1
            ok = selftest(pins, ports, text)
            print(f"pins: selftest {'passed' if ok else 'FAILED'}")
            return 0 if ok else 1
        ok = run_check(text, pins, ports, os.path.basename(args.lpf))
        if text != generated:
            ok = False
            print(f"pins: {os.path.basename(args.lpf)} differs from the generator output, "
                  "run gen_pins.py write")
        print(f"pins: {len(ports)} ports, {'all checks passed' if ok else 'FAILED'}")
        return 0 if ok else 1
    except (OSError, KeyError, ValueError, PinError) as error:
        print(f"pins: error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
