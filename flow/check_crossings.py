#!/usr/bin/env python3
"""Clock crossing check on the routed design"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

DEFAULT_TIMING_DB = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

# Methods, whether they need the first flop driven straight from a source
# flop, and which routed bounds apply
METHODS = {
    "sync":  {"direct": True,  "bound": False, "skew": False},
    "gray":  {"direct": True,  "bound": True,  "skew": True},
    "level": {"direct": False, "bound": False, "skew": False},
    "held":  {"direct": False, "bound": True,  "skew": False},
    "reset": {"direct": False, "bound": False, "skew": False},
    "ram":   {"direct": False, "bound": True,  "skew": False},
    "phase": {"direct": False, "bound": True,  "skew": False},
}

BLOCK_RAMS = ("DP16KD", "PDPW16KD")
IO_LOGIC = ("IOLOGIC", "SIOLOGIC")
DSP = ("MULT18X18D", "ALU54B")


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def load_json(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} {path} not found")
    try:
        with open(path) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        raise CheckError(f"{what} {path} is not JSON: {error}")


def load_table(path):
    if not os.path.isfile(path):
        raise CheckError(f"crossing table {path} not found")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "source":
                continue
            if len(fields) != 5 or not all(field.strip() for field in fields):
                raise CheckError(f"{path}:{number}: expected five tab-separated fields "
                                 "(source, destination, pattern, method, reason)")
            source, destination, pattern, method, reason = (f.strip() for f in fields)
            if method not in METHODS:
                raise CheckError(f"{path}:{number}: unknown method '{method}' "
                                 f"(one of {', '.join(METHODS)})")
            rows.append({
                "line": number, "source": source, "destination": destination,
                "pattern": pattern, "regex": glob_regex(pattern), "method": method,
                "reason": reason, "hits": [],
            })
    if not rows:
        raise CheckError(f"crossing table {path} has no rows")
    return rows


def glob_regex(pattern):
    # Only * and ? are wild, so bit indices in brackets match literally
    text = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.compile(text + r"\Z")


class Timing:
    """Setup times of the speed grade, in ns"""

    def __init__(self, path):
        database = load_json(path, "timing database")
        self.setup = {}
        for cell, entries in database.items():
            base = cell.split(":")[0]
            for entry in entries:
                if entry.get("type") == "SetupHold" and isinstance(entry.get("pin"), str):
                    key = (base, entry["pin"])
                    self.setup[key] = max(self.setup.get(key, 0.0), max(entry["setup"]) / 1000.0)
        if not self.setup:
            raise CheckError(f"timing database {path} has no setup times")

    def setup_time(self, cell_type, pin):
        if cell_type == "TRELLIS_FF":
            names = [("SLOGICB", pin), ("SLOGICB", pin + "0")]
        elif cell_type == "TRELLIS_COMB":
            names = [("SDPRAME", pin), ("SDPRAME", pin + "0"),
                     ("SDPRAME", re.sub(r"\d+$", "0", pin))]
        elif cell_type in BLOCK_RAMS:
            names = [("DP16KD", pin)]
        elif cell_type in IO_LOGIC:
            names = [("IOLOGIC", pin)]
        else:
            names = [("MULT18X18D", re.sub(r"\d+$", "", pin))]
        for name in names:
            if name in self.setup:
                return self.setup[name]
        return max((value for (base, _), value in self.setup.items() if base == names[0][0]),
                   default=0.0)


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self, routed, report):
        modules = routed.get("modules", {})
        if not modules:
            raise CheckError("routed netlist has no module")
        tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
        module = tops[0] if len(tops) == 1 else list(modules.values())[0]
        self.cells = module.get("cells", {})
        if not self.cells:
            raise CheckError("routed netlist has no cells")

        self.driver = {}
        self.sinks = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    elif directions.get(port) == "input":
                        self.sinks[bit].append((name, port))

        self.names = {}
        for name, net in module.get("netnames", {}).items():
            bits = net.get("bits", [])
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                label = name if len(bits) == 1 else f"{name}[{index}]"
                rank = (net.get("hide_name", 0), label.startswith("$"), len(label))
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label)

        # nextpnr lists, for every clocked input, the arrival time of each
        # launching domain from clock edge to pin, but not which domain it is
        self.arrivals = defaultdict(list)
        self.constraints = {}
        if report is None:
            return
        if "detailed_net_timings" not in report:
            raise CheckError("report has no detailed_net_timings section "
                             "(run nextpnr with --detailed-timing-report)")
        for net in report["detailed_net_timings"]:
            for endpoint in net.get("endpoints", []):
                delay = endpoint["delay"]
                low, high = (delay, delay) if isinstance(delay, (int, float)) else (min(delay), max(delay))
                self.arrivals[(endpoint["cell"], endpoint["port"])].append((low, high))
        if not self.arrivals:
            raise CheckError("report lists no endpoint arrival times")
        for clock, figures in report.get("fmax", {}).items():
            if figures.get("constraint"):
                self.constraints[clock] = 1000.0 / figures["constraint"]

    def net_name(self, bit):
        return self.names.get(bit, (None, f"net{bit}"))[1]

    def bit(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None


# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

def clock_pins(cell):
    kind = cell["type"]
    connections = cell.get("connections", {})
    if kind == "TRELLIS_FF":
        return ["CLK"]
    if kind == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM":
        return ["WCK"]
    if kind == "DP16KD":
        return ["CLKA", "CLKB"]
    if kind == "PDPW16KD":
        return ["CLKW", "CLKR"]
    if kind in IO_LOGIC:
        return ["CLK"]
    if kind in DSP:
        return [p for p in ("CLK0", "CLK1", "CLK2", "CLK3")
                if any(isinstance(bit, int) for bit in connections.get(p, []))]
    return []


def block_ram_wide(cell):
    parameters = cell.get("parameters", {})
    widths = []
    for name in ("DATA_WIDTH_A", "DATA_WIDTH_B"):
        value = str(parameters.get(name, "0")).strip()
        widths.append(int(value, 2) if re.fullmatch(r"[01]+", value) and len(value) > 8 else int(value or 0))
    return 36 in widths


def pin_clock_port(cell, port):
    """Clock pin that times a data pin of a sequential cell, or None"""
    kind = cell["type"]
    if kind == "TRELLIS_FF":
        return "CLK" if port in ("DI", "M", "CE", "LSR", "Q") else None
    if kind == "TRELLIS_COMB":
        if cell.get("parameters", {}).get("MODE") != "DPRAM":
            return None
        if port == "WRE" or re.fullmatch(r"WD\d?|WAD\d", port):
            return "WCK"
        return None
    if kind == "DP16KD":
        match = re.fullmatch(r"(DI|AD|DO|CS)([AB])\d+|(CE|OCE|WE|RST)([AB])", port)
        if not match:
            return None
        # With a 36-bit port both data buses belong to one side: writes on CLKA, reads on CLKB
        if block_ram_wide(cell):
            reads = port.startswith("DO") or port in ("OCEB", "CEB") or re.fullmatch(r"ADB([5-9]|1[0-3])", port)
            return "CLKB" if reads else "CLKA"
        return "CLK" + (match.group(2) or match.group(4))
    if kind == "PDPW16KD":
        if re.fullmatch(r"DI\d+|ADW\d+|BE\d|CEW|CSW\d", port):
            return "CLKW"
        if re.fullmatch(r"DO\d+|ADR\d+|CER|OCER|CSR\d|RST", port):
            return "CLKR"
        return None
    if kind in IO_LOGIC:
        if port in ("CLK", "ECLK", "DI", "IOLDO", "IOLTO") or port.startswith("DQS") \
                or port.startswith("RDPNTR") or port.startswith("WRPNTR"):
            return None
        return "CLK"
    if kind in DSP:
        pins = clock_pins(cell)
        return pins[0] if pins and not port.startswith("CLK") else None
    return None


class Clocks:
    def __init__(self, netlist):
        self.netlist = netlist
        self.by_bit = {}
        self.nets = defaultdict(set)
        self.roots = {}

    def name(self, bit):
        if bit in self.by_bit:
            return self.by_bit[bit]
        netlist = self.netlist
        chain = [bit]
        current = bit
        while current in netlist.driver:
            cell_name, port = netlist.driver[current]
            cell = netlist.cells[cell_name]
            if cell["type"] not in ("DCCA", "DCSC") or port != "CLKO":
                break
            upstream = netlist.bit(cell_name, "CLKI" if cell["type"] == "DCCA" else "CLK0")
            if upstream is None or upstream in chain:
                break
            chain.append(upstream)
            current = upstream
        label = netlist.net_name(current)
        label = re.sub(r"^\$glbnet\$", "", label)
        label = re.sub(r"\$TRELLIS_IO_IN$", "", label)
        self.by_bit[bit] = label
        self.roots[label] = netlist.driver.get(current)
        for item in chain:
            self.nets[label].add(netlist.net_name(item))
        return label

    def pll_phase(self, label):
        """PLL cell, output divider and phase in VCO cycles of a PLL output"""
        root = self.roots.get(label)
        if root is None or self.netlist.cells[root[0]]["type"] != "EHXPLLL":
            return None
        parameters = self.netlist.cells[root[0]].get("parameters", {})

        def number(name):
            value = str(parameters.get(f"{root[1]}_{name}", "0")).strip()
            return int(value, 2) if re.fullmatch(r"[01]+", value) and len(value) > 8 else int(value or 0)

        return root[0], number("DIV"), number("CPHASE") + number("FPHASE") / 8.0

    def phase_window(self, source, destination, overrides):
        """Time from a source edge to the next destination edge of one PLL"""
        launch, capture = self.pll_phase(source), self.pll_phase(destination)
        period = self.period(destination, overrides)
        if launch is None or capture is None or launch[:2] != capture[:2] or not launch[1] or period is None:
            return None
        window = ((capture[2] - launch[2]) * period / capture[1]) % period
        return window if window > 1e-6 else period

    def period(self, label, overrides):
        if label in overrides:
            return overrides[label]
        periods = [self.netlist.constraints[n] for n in self.nets[label] if n in self.netlist.constraints]
        if label in self.netlist.constraints:
            periods.append(self.netlist.constraints[label])
        if not periods:
            return None
        return min(periods)


# ----------------------------------------------------------------------
# Path tracing
# ----------------------------------------------------------------------

def lut_inputs_used(cell):
    """LUT inputs that the function depends on"""
    text = str(cell.get("parameters", {}).get("INITVAL", ""))
    if not re.fullmatch(r"[01]{16}", text):
        return None
    table = [int(text[15 - i]) for i in range(16)]
    used = set()
    for index, name in enumerate("ABCD"):
        if any(table[i] != table[i | (1 << index)] for i in range(16) if not i & (1 << index)):
            used.add(name)
    return used


class Tracer:
    """Source clocks of every pin, walking back through logic"""

    def __init__(self, netlist, clocks):
        self.netlist = netlist
        self.clocks = clocks
        self.memo = {}
        self.active = set()

    def at_input(self, cell_name, port):
        """Source clocks at an input pin: clock -> (direct, origin, depth)"""
        bit = self.netlist.bit(cell_name, port)
        if bit is None or bit not in self.netlist.driver:
            return {}
        return self.at_output(*self.netlist.driver[bit])

    def at_output(self, cell_name, port):
        key = (cell_name, port)
        if key in self.memo:
            return self.memo[key]
        if key in self.active:
            raise CheckError(f"combinational loop through {cell_name}.{port}")
        self.active.add(key)
        result = self.compute_output(cell_name, port)
        self.active.discard(key)
        self.memo[key] = result
        return result

    def launch(self, cell_name, clock_port):
        bit = self.netlist.bit(cell_name, clock_port)
        if bit is None:
            return {}
        clock = self.clocks.name(bit)
        origin = destination_label(self.netlist, cell_name, self.netlist.cells[cell_name])
        return {clock: (True, origin, 0)}

    def compute_output(self, cell_name, port):
        cell = self.netlist.cells[cell_name]
        kind = cell["type"]
        mode = cell.get("parameters", {}).get("MODE", "LOGIC")

        # Launch from a clocked output
        if kind == "TRELLIS_FF":
            return self.launch(cell_name, "CLK") if port == "Q" else {}
        if kind in BLOCK_RAMS or kind in IO_LOGIC:
            clock_port = pin_clock_port(cell, port)
            return self.launch(cell_name, clock_port) if clock_port else {}
        if kind in DSP and clock_pins(cell):
            return self.launch(cell_name, clock_pins(cell)[0])

        # Otherwise pass through logic
        if kind == "TRELLIS_COMB":
            if mode == "CCU2":
                inputs = ["A", "B", "C", "D", "FCI"]
            elif mode == "DPRAM":
                inputs = ["A", "B", "C", "D"]
            elif port == "OFX":
                inputs = ["A", "B", "C", "D", "M", "FXA", "FXB", "F1"]
            else:
                inputs = ["A", "B", "C", "D"]
        elif kind == "TRELLIS_RAMW" or kind in DSP:
            inputs = [p for p, d in cell.get("port_directions", {}).items() if d == "input"]
        else:
            return {}

        # A LUT that follows one input (buffer or inverter) cannot glitch
        transparent = False
        if kind == "TRELLIS_COMB" and mode == "LOGIC" and port == "F":
            used = lut_inputs_used(cell)
            connected = {p for p in "ABCD" if self.netlist.bit(cell_name, p) is not None}
            transparent = used is not None and len(used & connected) == 1 and used <= connected

        merged = {}
        for input_port in inputs:
            for clock, (direct, origin, depth) in self.at_input(cell_name, input_port).items():
                entry = (direct and transparent, origin, depth + 1)
                if clock not in merged:
                    merged[clock] = entry
                else:
                    old = merged[clock]
                    merged[clock] = (old[0] and entry[0], old[1], max(old[2], entry[2]))

        # Contents of a LUT RAM launch on its write clock
        if kind == "TRELLIS_COMB" and mode == "DPRAM":
            for clock, entry in self.launch(cell_name, "WCK").items():
                merged.setdefault(clock, entry)
        return merged


# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

AUTO_NAME = re.compile(r"^\$|_(TRELLIS_[A-Z]+|LUT4|CCU2C|DP16KD|PDPW16KD|MULT18X18D|ALU54B|PFUMX|L6MUX21)_")


def source_line(cell):
    text = str(cell.get("attributes", {}).get("src", "")).split("|")[0]
    match = re.match(r"(.+?):(\d+)", text)
    return f"{match.group(1)}:{match.group(2)}" if match else None


def destination_names(netlist, cell_name, cell):
    """Names a table pattern can match: output net, cell, source line"""
    names = []
    if cell["type"] == "TRELLIS_FF":
        bit = netlist.bit(cell_name, "Q")
        if bit is not None:
            names.append(netlist.net_name(bit))
    names.append(cell_name)
    line = source_line(cell)
    if line:
        names.append(line)
    return names


def destination_label(netlist, cell_name, cell):
    names = destination_names(netlist, cell_name, cell)
    if cell["type"] == "TRELLIS_FF" and AUTO_NAME.search(names[0]) and names[-1] != cell_name:
        return names[-1]
    return names[0]


def group_label(label):
    return re.sub(r"\[\d+\]$", "", label)


def find_crossings(netlist, clocks, tracer, timing):
    crossings = []
    primitive_inputs = defaultdict(int)
    for cell_name, cell in netlist.cells.items():
        directions = cell.get("port_directions", {})
        clock_ports = clock_pins(cell)

        # Clocked inputs of fabric cells
        if clock_ports:
            label = destination_label(netlist, cell_name, cell)
            names = destination_names(netlist, cell_name, cell)
            for port, direction in directions.items():
                if direction != "input" or port in clock_ports:
                    continue
                clock_port = pin_clock_port(cell, port)
                if clock_port is None:
                    continue
                clock_bit = netlist.bit(cell_name, clock_port)
                if clock_bit is None:
                    continue
                destination = clocks.name(clock_bit)
                for source, (direct, origin, depth) in tracer.at_input(cell_name, port).items():
                    if source == destination:
                        continue
                    arrivals = netlist.arrivals.get((cell_name, port), [])
                    crossings.append({
                        "source": source, "destination": destination, "cell": cell_name,
                        "type": cell["type"], "port": port, "label": label, "names": names,
                        "group": group_label(label), "direct": direct, "origin": origin, "depth": depth,
                        "late": max((a[1] for a in arrivals), default=None),
                        "early": min((a[0] for a in arrivals), default=None),
                        "setup": timing.setup_time(cell["type"], port), "internal": False,
                    })
        else:
            # Control inputs of clock and I/O primitives are outside the check
            if cell["type"] in ("TRELLIS_COMB", "TRELLIS_RAMW", "TRELLIS_IO") or cell["type"] in DSP:
                continue
            for port, direction in directions.items():
                if direction != "input":
                    continue
                for source in tracer.at_input(cell_name, port):
                    primitive_inputs[(cell["type"], port, source)] += 1

        # Block RAM written on one clock and read on the other
        if cell["type"] in BLOCK_RAMS:
            crossings.extend(ram_crossings(netlist, clocks, cell_name, cell))
    return crossings, primitive_inputs


def ram_crossings(netlist, clocks, cell_name, cell):
    connections = cell.get("connections", {})

    def reads(pattern):
        return any(connections.get(p) and netlist.sinks.get(connections[p][0])
                   for p in connections if re.fullmatch(pattern, p))

    if cell["type"] == "PDPW16KD":
        ports = {"W": ("CLKW", True, False), "R": ("CLKR", False, reads(r"DO\d+"))}
    elif block_ram_wide(cell):
        ports = {"A": ("CLKA", True, False), "B": ("CLKB", False, reads(r"DO[AB]\d+"))}
    else:
        ports = {side: ("CLK" + side, netlist.bit(cell_name, "WE" + side) in netlist.driver,
                        reads(rf"DO{side}\d+"))
                 for side in "AB"}
    result = []
    for writer, (write_clock, writes, _) in ports.items():
        for reader, (read_clock, _, reads) in ports.items():
            if writer == reader or not writes or not reads:
                continue
            write_bit, read_bit = netlist.bit(cell_name, write_clock), netlist.bit(cell_name, read_clock)
            if write_bit is None or read_bit is None:
                continue
            source, destination = clocks.name(write_bit), clocks.name(read_bit)
            if source != destination:
                result.append({
                    "source": source, "destination": destination, "cell": cell_name,
                    "type": cell["type"], "port": read_clock, "label": cell_name, "group": cell_name,
                    "names": [cell_name],
                    "late": None, "early": None, "direct": True, "origin": cell_name, "depth": 0,
                    "setup": 0.0, "internal": True,
                })
    return result


def classify(crossings, rows):
    unlisted = []
    for crossing in crossings:
        for row in rows:
            if row["source"] not in ("*", crossing["source"]):
                continue
            if row["destination"] not in ("*", crossing["destination"]):
                continue
            if (row["method"] == "reset") != (crossing["port"] == "LSR"):
                continue
            if any(row["regex"].match(name) for name in crossing["names"]):
                row["hits"].append(crossing)
                break
        else:
            unlisted.append(crossing)
    return unlisted


def judge(rows, clocks, overrides, bounds=True):
    """Check every listed crossing against its row's method"""
    faults = []
    for row in rows:
        method = dict(METHODS[row["method"]])
        if not bounds:
            method.update(bound=False, skew=False)
        row["worst"] = None
        row["limit"] = None
        row["skew"] = None
        row["skew_limit"] = None
        for crossing in row["hits"]:
            where = f"{crossing['label']} ({crossing['cell']}.{crossing['port']})"
            if method["direct"]:
                if crossing["type"] != "TRELLIS_FF" or crossing["port"] not in ("DI", "M"):
                    faults.append((row, f"{where} is not the data input of a flop"))
                elif not crossing["direct"]:
                    faults.append((row, f"{where} is driven through {crossing['depth']} logic cells "
                                        f"from {crossing['origin']}"))
            if row["method"] == "ram" and crossing["internal"] and crossing["type"] not in BLOCK_RAMS:
                faults.append((row, f"{where} is not a block RAM"))
            if method["bound"] and not crossing["internal"]:
                if crossing["late"] is None:
                    faults.append((row, f"{where} has no arrival time in the report"))
                    continue
                if row["method"] == "phase":
                    period = clocks.phase_window(crossing["source"], crossing["destination"], overrides)
                    if period is None:
                        faults.append((row, f"{where}: {crossing['source']} and {crossing['destination']} "
                                            "are not outputs of one PLL with one divider"))
                        continue
                else:
                    period = clocks.period(crossing["destination"], overrides)
                if period is None:
                    faults.append((row, f"{where}: clock {crossing['destination']} has no period"))
                    continue
                total = crossing["late"] + crossing["setup"]
                crossing["total"] = total
                if row["worst"] is None or total > row["worst"]:
                    row["worst"] = total
                row["limit"] = period
                if total >= period:
                    limit = "window" if row["method"] == "phase" else "period"
                    faults.append((row, f"{where} arrives {total:.3f} ns after "
                                        f"{crossing['origin']}, over the {period:.3f} ns {limit} "
                                        f"of {crossing['destination']}"))

        # Skew across the bits of one pointer
        if method["skew"]:
            groups = defaultdict(list)
            for crossing in row["hits"]:
                groups[(crossing["source"], crossing["group"])].append(crossing)
            for (source, group), members in groups.items():
                period = clocks.period(source, overrides)
                if period is None:
                    faults.append((row, f"{group}: clock {source} has no period"))
                    continue
                if any(c["late"] is None for c in members):
                    continue
                skew = max(c["late"] for c in members) - min(c["early"] for c in members)
                row["skew_limit"] = period
                if row["skew"] is None or skew > row["skew"]:
                    row["skew"] = skew
                if skew >= period:
                    faults.append((row, f"{group}: skew {skew:.3f} ns across {len(members)} bits, "
                                        f"over the {period:.3f} ns period of {source}"))
    return faults


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def figure(value):
    return "-" if value is None else f"{value:.3f}"


def print_rows(rows):
    header = ("line", "source", "destination", "method", "count", "worst ns", "limit ns",
              "skew ns", "skew limit", "pattern")
    lines = [header]
    for row in rows:
        lines.append((str(row["line"]), row["source"], row["destination"], row["method"],
                      str(len(row["hits"])), figure(row["worst"]), figure(row["limit"]),
                      figure(row["skew"]), figure(row["skew_limit"]), row["pattern"]))
    widths = [max(len(line[i]) for line in lines) for i in range(len(header) - 1)]
    for line in lines:
        say("  " + "  ".join(line[i].ljust(widths[i]) for i in range(len(widths))) + "  " + line[-1])


def print_unlisted(unlisted):
    groups = defaultdict(list)
    for crossing in unlisted:
        groups[(crossing["source"], crossing["destination"], crossing["group"], crossing["port"])].append(crossing)
    for (source, destination, group, port), members in sorted(groups.items()):
        example = members[0]
        if example["internal"]:
            kind = "inside the block RAM"
        else:
            kind = "through logic" if not example["direct"] else "flop to flop"
        say(f"  {source} -> {destination}: {group} ({example['type']}.{port}, {len(members)} bits, "
            f"{kind}, from {example['origin']})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist from nextpnr --write")
    parser.add_argument("--report", help="nextpnr --report with --detailed-timing-report")
    parser.add_argument("--structure-only", action="store_true",
                        help="check a packed netlist without a report, leaving the delays unbounded")
    parser.add_argument("--table", default="flow/crossings.tsv", help="allowed crossings")
    parser.add_argument("--timing-db", default=DEFAULT_TIMING_DB, help="Trellis cell timing of the speed grade")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="use this period instead of the constraint in the report")
    args = parser.parse_args()

    try:
        overrides = {}
        for item in args.period:
            clock, _, value = item.partition("=")
            try:
                overrides[clock] = float(value)
            except ValueError:
                raise CheckError(f"--period {item}: expected CLOCK=NS")

        # Read the inputs
        if args.structure_only == bool(args.report):
            raise CheckError("give either --report or --structure-only")
        say(f"crossings: reading {args.netlist} and {args.report or 'no report'}")
        rows = load_table(args.table)
        timing = Timing(args.timing_db)
        report = load_json(args.report, "report") if args.report else None
        netlist = Netlist(load_json(args.netlist, "netlist"), report)
        say(f"crossings: {len(netlist.cells)} cells, {len(netlist.arrivals)} timed endpoints, "
            f"{len(rows)} table rows")

        # Trace every clocked input back to its source clocks
        clocks = Clocks(netlist)
        tracer = Tracer(netlist, clocks)
        sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
        crossings, primitive_inputs = find_crossings(netlist, clocks, tracer, timing)

        say("crossings: clocks")
        for label in sorted(clocks.nets):
            say(f"  {label:<16} period {figure(clocks.period(label, overrides)):>7} ns  "
                f"nets {', '.join(sorted(clocks.nets[label]))}")
        say(f"crossings: {len(crossings)} crossing pins")

        # Classify and bound
        unlisted = classify(crossings, rows)
        faults = judge(rows, clocks, overrides, bounds=not args.structure_only)
        stale = [row for row in rows if not row["hits"]]
    except CheckError as error:
        say(f"crossings: error: {error}")
        say("crossings: FAIL (the check could not run)")
        return 2

    say("crossings: table")
    print_rows(rows)
    if primitive_inputs:
        say("crossings: clocked signals into clock and I/O primitives (not checked)")
        for (kind, port, source), count in sorted(primitive_inputs.items()):
            say(f"  {kind}.{port} from {source}: {count}")
    if unlisted:
        say(f"crossings: {len(unlisted)} crossing pins match no row")
        print_unlisted(unlisted)
    for row in stale:
        say(f"crossings: stale row at line {row['line']}: {row['source']} -> {row['destination']} "
            f"{row['pattern']} matches nothing")
    for row, text in faults:
        say(f"crossings: line {row['line']} ({row['method']}): {text}")

    if unlisted or stale or faults:
        say(f"crossings: FAIL ({len(unlisted)} unlisted, {len(stale)} stale rows, {len(faults)} faults)")
        return 1
    if args.structure_only:
        say(f"crossings: PASS for structure only ({len(crossings)} crossing pins in {len(rows)} rows, "
            "delays not bounded without a routed report)")
        return 0
    say(f"crossings: PASS ({len(crossings)} crossing pins in {len(rows)} rows)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
