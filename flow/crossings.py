#!/usr/bin/env python3
"""Clock-domain crossing check of a routed nextpnr-ecp5 run against the crossing table."""

import json
import re
import sys

# Write clock to read data of a LUT RAM, ECP5 speed grade 8 (Trellis timing database), in ns.
# nextpnr does not time this arc.
LUT_RAM_WRITE_TO_READ = 0.72

# What a row carries. A pointer (gray pointer, FIFO reset request or acknowledge) must settle within
# the shorter of its two clock periods, so that the receiver never has two steps in flight.
KINDS = {"pointer", "toggle", "level", "reset", "release", "RAM read", "copy", "one clock"}

IGNORED = {"DCCA", "EHXPLLL", "TRELLIS_IO"}
THROUGH = {"TRELLIS_COMB", "TRELLIS_RAMW", "MULT18X18D"}
PAD_PORTS = {"PADDI", "DI"}


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- crossing table

def read_table(path, section):
    """Rows of every simple table in one section of an RST file, as dicts keyed by header."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"{error}")

    underline = re.compile(r"([=~^\"'`-])\1{2,}")
    start = None
    level = None
    end = len(lines)
    for index in range(len(lines) - 1):
        title = lines[index].strip()
        below = underline.fullmatch(lines[index + 1].strip())
        if not title or not below or underline.fullmatch(title):
            continue
        if start is None and title == section:
            start = index + 2
            level = below.group(1)
        elif start is not None and below.group(1) in (level, "="):
            end = index
            break
    if start is None:
        raise CheckError(f"{path}: no section '{section}'")

    tables = []
    index = start
    while index < end:
        if re.fullmatch(r"=+( +=+)+", lines[index].rstrip()):
            border = lines[index].rstrip()
            columns = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]
            header_line = lines[index + 1]
            if lines[index + 2].rstrip() != border:
                raise CheckError(f"{path}:{index + 3}: table header is not one line")
            header = [cell(header_line, columns, number) for number in range(len(columns))]
            rows = []
            row = index + 3
            while row < end and lines[row].rstrip() != border:
                text = lines[row]
                if not text.strip():
                    raise CheckError(f"{path}:{row + 1}: blank line inside a table")
                values = [cell(text, columns, number) for number in range(len(columns))]
                if not values[0]:
                    if not rows:
                        raise CheckError(f"{path}:{row + 1}: continuation line without a row")
                    for number, value in enumerate(values):
                        if value:
                            rows[-1][header[number]] += " " + value
                else:
                    rows.append(dict(zip(header, values)))
                    rows[-1]["line"] = row + 1
                row += 1
            if row >= end:
                raise CheckError(f"{path}:{index + 1}: table is not closed")
            tables.append(rows)
            index = row + 1
        else:
            index += 1
    return tables


def cell(text, columns, number):
    start = columns[number][0]
    stop = columns[number + 1][0] if number + 1 < len(columns) else len(text)
    if number + 1 < len(columns) and text[columns[number][1]:stop].strip() and \
            len(text) > columns[number][1] and text[columns[number][1]] != " ":
        raise CheckError(f"text runs past its column: '{text.strip()}'")
    return text[start:stop].strip().strip("`").strip()


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def load_table(path):
    tables = read_table(path, "Crossings")
    clocks = None
    crossings = None
    for rows in tables:
        if rows and {"clock", "net"} <= set(rows[0]):
            clocks = rows
        elif rows and {"crossing", "from", "to", "launch", "capture", "pin", "kind", "bound"} <= set(rows[0]):
            crossings = rows
    if clocks is None:
        raise CheckError(f"{path}: no clock net table (columns clock, net) in section Crossings")
    if crossings is None:
        raise CheckError(f"{path}: no crossing table (columns crossing, from, to, launch, capture, pin, "
                         "kind, bound)")

    nets = {row["clock"]: row["net"] for row in clocks}
    names = [row["crossing"] for row in crossings]
    for row in crossings:
        if names.count(row["crossing"]) > 1:
            raise CheckError(f"{path}:{row['line']}: crossing '{row['crossing']}' is listed twice")
        for side in ("from", "to"):
            if row[side] not in nets:
                raise CheckError(f"{path}:{row['line']}: clock '{row[side]}' has no net")
        if row["pin"] not in ("data", "reset"):
            raise CheckError(f"{path}:{row['line']}: pin must be data or reset")
        if row["kind"] not in KINDS:
            raise CheckError(f"{path}:{row['line']}: kind '{row['kind']}' is not one of "
                             f"{', '.join(sorted(KINDS))}")
        row["launch_re"] = pattern(row["launch"])
        row["capture_re"] = pattern(row["capture"])
        row["same"] = nets[row["from"]] == nets[row["to"]]
        if row["same"] != (row["kind"] == "one clock"):
            raise CheckError(f"{path}:{row['line']}: kind 'one clock' goes with exactly the rows whose "
                             "two clocks share a net")
        bound = row["bound"]
        if row["same"]:
            if bound != "same clock":
                raise CheckError(f"{path}:{row['line']}: one FPGA clock, bound must be 'same clock'")
            continue
        cycles = re.fullmatch(r"([0-9.]+) (\S+) cycles?", bound)
        fixed = re.fullmatch(r"([0-9.]+) ns", bound)
        if cycles and cycles.group(2) in nets:
            row["bound_cycles"] = (float(cycles.group(1)), cycles.group(2))
        elif fixed:
            row["bound_ns"] = float(fixed.group(1))
        else:
            raise CheckError(f"{path}:{row['line']}: bound '{bound}' not understood")
    return nets, crossings


# ---------------------------------------------------------------- routed netlist

def load_netlist(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
        module = design["modules"]["top"]
        return module["cells"], module["netnames"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"{path}: {error!r}")


def load_arrivals(path):
    """Worst arrival at every timing endpoint by capturing clock, and the launching clocks per net.

    nextpnr labels every sink of a net with the launching clock of the net's first entry, so
    an arrival is kept per endpoint and capturing clock without its launch label, and the labels
    are kept per net only.
    """
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: {error}")
    if "detailed_net_timings" not in report:
        raise CheckError(f"{path}: no detailed_net_timings section (nextpnr --detailed-timing-report)")
    if not isinstance(report.get("fmax"), dict) or not report["fmax"]:
        raise CheckError(f"{path}: no fmax section")
    arrivals = {}
    labels = set()
    try:
        for entry in report["detailed_net_timings"]:
            launch = clock_of_event(entry["event"])
            for sink in entry["endpoints"]:
                capture = clock_of_event(sink["event"])
                key = (sink["cell"], sink["port"], capture)
                arrivals[key] = max(arrivals.get(key, 0.0), float(max(sink["delay"])))
                labels.add((entry["net"], launch, capture, sink["cell"], sink["port"]))
        periods = {net: 1000.0 / float(value["constraint"]) for net, value in report["fmax"].items()}
    except (KeyError, TypeError, ValueError, ZeroDivisionError) as error:
        raise CheckError(f"{path}: timing entry not understood: {error!r}")
    return arrivals, labels, periods


def clock_of_event(event):
    if event == "<async>":
        return None
    match = re.fullmatch(r"posedge (.+)", event)
    if not match:
        raise CheckError(f"clock event '{event}' not understood")
    return match.group(1)


class Graph:
    """Launch points, combinational arcs and endpoints of the routed netlist."""

    def __init__(self, cells, netnames):
        self.cells = cells
        self.net_name = {}
        for name, net in netnames.items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.net_name[bit] = name

        self.launch = {}       # net bit -> (cell, clock net)
        self.through = {}      # net bit -> (cell, input bits)
        self.endpoints = []    # (cell, port, bit, clock net, kind)

        for name, data in cells.items():
            kind = data["type"]
            if kind in IGNORED:
                continue
            ports = {port: bits for port, bits in data["connections"].items() if bits}
            directions = data["port_directions"]
            inputs = [(port, bit) for port, bits in ports.items() if directions.get(port) == "input"
                      for bit in bits if isinstance(bit, int)]
            outputs = [(port, bit) for port, bits in ports.items() if directions.get(port) == "output"
                       for bit in bits if isinstance(bit, int)]
            mode = data.get("parameters", {}).get("MODE")

            if kind == "TRELLIS_FF":
                clock = self.bit_name(ports["CLK"][0])
                asynchronous = data["parameters"].get("SRMODE") == "ASYNC"
                for port, bit in inputs:
                    if port != "CLK":
                        reset = port == "LSR" and asynchronous
                        self.endpoints.append((name, port, bit, clock, "reset" if reset else "data"))
                for port, bit in outputs:
                    self.launch[bit] = (name, clock)
            elif kind in ("IOLOGIC", "SIOLOGIC"):
                clock = self.bit_name(ports["CLK"][0]) if "CLK" in ports else None
                for port, bit in inputs:
                    if port in ("CLK", "ECLK") or port in PAD_PORTS:
                        continue
                    if clock is None:
                        raise CheckError(f"{name}: I/O logic with clocked inputs and no clock")
                    self.endpoints.append((name, port, bit, clock, "data"))
                for port, bit in outputs:
                    if port == "INFF" or port.startswith("RXDATA"):
                        if clock is None:
                            raise CheckError(f"{name}: I/O register without a clock")
                        self.launch[bit] = (name, clock)
            elif kind == "TRELLIS_COMB" and mode == "DPRAM":
                clock = self.bit_name(ports["WCK"][0])
                for port, bit in inputs:
                    if port not in ("A", "B", "C", "D", "WCK"):
                        self.endpoints.append((name, port, bit, clock, "data"))
                for port, bit in outputs:
                    self.launch[bit] = (name, clock)
                    self.through[bit] = (name, [bit_in for port, bit_in in inputs if port in "ABCD"])
            elif kind in THROUGH:
                if kind == "MULT18X18D" and any(port.startswith("CLK") for port in ports):
                    raise CheckError(f"{name}: registered multiplier is not supported")
                for port, bit in outputs:
                    self.through[bit] = (name, [bit_in for _, bit_in in inputs])
            elif kind == "DP16KD":
                for port, bit in inputs:
                    if port.startswith("CLK"):
                        continue
                    self.endpoints.append((name, port, bit, self.ram_clock(name, ports, port), "data"))
                for port, bit in outputs:
                    self.launch[bit] = (name, self.ram_clock(name, ports, port))
            else:
                raise CheckError(f"{name}: cell type {kind} is not known to the check")

        self.order = self.sort()
        self.sources = self.clock_sets()

    def ram_clock(self, name, ports, port):
        # At 36 bits the block RAM writes DIA and DIB on port A and reads DOA and DOB on port B
        parameters = self.cells[name]["parameters"]
        side = port.rstrip("0123456789")[-1]
        if port.startswith("DI") and int(parameters.get("DATA_WIDTH_A", "0"), 2) == 36:
            side = "A"
        if port.startswith("DO") and int(parameters.get("DATA_WIDTH_B", "0"), 2) == 36:
            side = "B"
        if side not in "AB" or f"CLK{side}" not in ports:
            raise CheckError(f"{name}.{port}: block RAM port without its clock")
        return self.bit_name(ports[f"CLK{side}"][0])

    def bit_name(self, bit):
        if bit not in self.net_name:
            raise CheckError(f"net bit {bit} has no name")
        return self.net_name[bit]

    def sort(self):
        # Combinational outputs in topological order; a loop leaves the check undecided
        state = {}
        order = []
        for root in self.through:
            stack = [(root, False)]
            while stack:
                bit, done = stack.pop()
                if done:
                    state[bit] = 2
                    order.append(bit)
                    continue
                if state.get(bit) == 2:
                    continue
                if state.get(bit) == 1:
                    raise CheckError(f"combinational loop through net {self.bit_name(bit)}")
                state[bit] = 1
                stack.append((bit, True))
                for bit_in in self.through[bit][1]:
                    if bit_in in self.through and state.get(bit_in) != 2:
                        stack.append((bit_in, False))
        return order

    def clock_sets(self):
        # Clocks whose launch points reach each net
        sources = {bit: {clock} for bit, (_, clock) in self.launch.items()}
        for bit in self.order:
            for bit_in in self.through[bit][1]:
                sources.setdefault(bit, set()).update(sources.get(bit_in, ()))
        return sources

    def launches(self, bit, clock):
        """Launch cells of `clock` that reach a net through combinational logic."""
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            net = stack.pop()
            if net in seen or clock not in self.sources.get(net, ()):
                continue
            seen.add(net)
            if net in self.launch and self.launch[net][1] == clock:
                found.add(self.launch[net][0])
            if net in self.through:
                stack.extend(self.through[net][1])
        return found

    def reaches(self, starts):
        """Every cell with an endpoint that a launch cell in `starts` reaches."""
        fanout = {}
        for out, (_, inputs) in self.through.items():
            for bit_in in inputs:
                fanout.setdefault(bit_in, []).append(out)
        endpoint_cells = {}
        for cell, _, bit, _, _ in self.endpoints:
            endpoint_cells.setdefault(bit, set()).add(cell)
        reached = set()
        seen = set()
        stack = [bit for bit, (name, _) in self.launch.items() if name in starts]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            reached |= endpoint_cells.get(net, set())
            stack.extend(fanout.get(net, ()))
        return reached

    def names(self, cell):
        """The cell's own name and the names of the nets that it drives."""
        data = self.cells[cell]
        result = [cell]
        for port, bits in data["connections"].items():
            if data["port_directions"].get(port) == "output":
                result += [self.net_name[bit] for bit in bits if bit in self.net_name]
        return result


# ---------------------------------------------------------------- check

def matches(graph, regex, cell, bit=None):
    names = graph.names(cell)
    if bit is not None and bit in graph.net_name:
        names.append(graph.net_name[bit])
    return any(regex.match(name) for name in names)


def main():
    if len(sys.argv) != 4:
        print("usage: crossings.py ROUTED_JSON REPORT_JSON CROSSING_TABLE_RST")
        return 2
    routed_path, report_path, table_path = sys.argv[1:]
    try:
        return check(routed_path, report_path, table_path)
    except CheckError as error:
        print(f"crossings: error: {error}")
        print("crossings: FAIL")
        return 1


def check(routed_path, report_path, table_path):
    nets, rows = load_table(table_path)
    cells, netnames = load_netlist(routed_path)
    arrivals, labels, periods = load_arrivals(report_path)
    graph = Graph(cells, netnames)

    fpga_clocks = set(nets.values())
    for cell, _, _, clock, _ in graph.endpoints:
        if clock not in fpga_clocks:
            raise CheckError(f"{cell} is clocked by {clock}, which is not in the clock net table")

    # Every launch point that reaches an endpoint of another clock. The delay is the worst
    # arrival at the endpoint, whatever launched it. A LUT RAM read adds the write clock to read
    # data delay, because the worst arrival from the read address side covers every route from
    # the RAM output to the endpoint.
    paths = []
    for cell, port, bit, clock, kind in graph.endpoints:
        for foreign in sorted(graph.sources.get(bit, set()) - {clock}):
            worst_arrival = arrivals.get((cell, port, clock))
            if worst_arrival is None:
                raise CheckError(f"the report has no arrival at {cell}.{port}, which {foreign} reaches")
            for launch in sorted(graph.launches(bit, foreign)):
                if cells[launch]["parameters"].get("MODE") == "DPRAM":
                    delay = LUT_RAM_WRITE_TO_READ + worst_arrival
                    how = "LUT RAM read"
                else:
                    delay = worst_arrival
                    how = "routed"
                paths.append((launch, foreign, cell, port, clock, kind, delay, how, bit))

    # Every path between two clocks that nextpnr timed must be one that the netlist shows
    for net, launch, capture, cell, port in labels:
        if launch and capture and launch != capture:
            data = cells.get(cell)
            bits = data["connections"].get(port, []) if data else []
            if not bits or launch not in graph.sources.get(bits[0], ()):
                raise CheckError(f"report path {launch} -> {capture} at {cell}.{port} (net {net}) "
                                 "is not in the netlist")

    name_of = {}
    for name, net in nets.items():
        name_of.setdefault(net, name)

    def period(clock):
        if nets[clock] not in periods:
            raise CheckError(f"clock {clock} ({nets[clock]}) has no constraint in the report")
        return periods[nets[clock]]

    bounds = {}
    for row in rows:
        if row["same"]:
            continue
        if "bound_cycles" in row:
            cycles, clock = row["bound_cycles"]
            bounds[row["crossing"]] = cycles * period(clock)
        else:
            bounds[row["crossing"]] = row["bound_ns"]

    # Pointer bounds against the shorter period, from the clock constraints in the report
    too_long = {}
    for row in rows:
        if row["kind"] != "pointer":
            continue
        shorter = min((period(row["from"]), row["from"]), (period(row["to"]), row["to"]))
        if bounds[row["crossing"]] > shorter[0] * (1 + 1e-9):
            too_long[row["crossing"]] = shorter

    ok = True
    worst = {}
    count = {}
    unlisted = []
    for path in paths:
        launch, source, capture, _, clock, kind, delay, _, bit = path
        for row in rows:
            if row["same"] or nets[row["from"]] != source or nets[row["to"]] != clock or row["pin"] != kind:
                continue
            if matches(graph, row["launch_re"], launch) and matches(graph, row["capture_re"], capture, bit):
                key = row["crossing"]
                count[key] = count.get(key, 0) + 1
                if key not in worst or delay > worst[key][6]:
                    worst[key] = path
                break
        else:
            unlisted.append(path)

    print(f"{'crossing':44s} {'from':>6s} {'to':>6s} {'paths':>5s} {'worst ns':>8s} {'bound ns':>8s}  result")
    for row in rows:
        key = row["crossing"]
        if row["same"]:
            launches = {name for name, _ in graph.launch.values() if matches(graph, row["launch_re"], name)}
            reached = {name for name in graph.reaches(launches) if matches(graph, row["capture_re"], name)}
            clocks = {clock for name, clock in graph.launch.values() if name in launches}
            clocks |= {clock for name, _, _, clock, _ in graph.endpoints if name in reached}
            good = bool(reached) and clocks == {nets[row["from"]]}
            verdict = "one clock" if good else "MISSING" if not reached else "NOT ONE CLOCK"
            print(f"{key:44s} {row['from']:>6s} {row['to']:>6s} {len(reached):5d} {'':>8s} {'':>8s}  {verdict}")
            ok &= good
            continue
        bound = bounds[key]
        above = ["ABOVE PERIOD"] if key in too_long else []
        ok &= not above
        if key not in worst:
            verdict = ", ".join(["MISSING"] + above)
            print(f"{key:44s} {row['from']:>6s} {row['to']:>6s} {0:5d} {'':>8s} {bound:8.2f}  {verdict}")
            ok = False
            continue
        launch, _, capture, port, _, _, delay, how, _ = worst[key]
        verdict = ", ".join((["OVER BOUND"] if delay > bound else []) + above) or "PASS"
        ok &= delay <= bound
        print(f"{key:44s} {row['from']:>6s} {row['to']:>6s} {count[key]:5d} {delay:8.2f} {bound:8.2f}  {verdict}")
        print(f"    worst {how}: {launch} -> {capture}.{port}")

    for launch, source, capture, port, clock, kind, delay, how, _ in sorted(unlisted, key=lambda path: -path[6]):
        print(f"unlisted {kind} path {name_of.get(source, source)} -> {name_of.get(clock, clock)} ({how}, "
              f"{delay:.2f} ns): {launch} -> {capture}.{port}")
        ok = False

    for row in rows:
        if row["crossing"] in too_long:
            shortest, clock = too_long[row["crossing"]]
            print(f"crossings: pointer row '{row['crossing']}' (line {row['line']}) has a bound of "
                  f"{bounds[row['crossing']]:.3f} ns, above the {shortest:.3f} ns period of {clock}, the "
                  f"shorter of {row['from']} and {row['to']}")

    pointers = sum(row["kind"] == "pointer" for row in rows)
    print(f"crossings: {len(paths)} paths between clocks, {len(unlisted)} unlisted, "
          f"{len(too_long)} of {pointers} pointer bounds above the shorter period")
    print(f"crossings: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
