"""SDF and routed netlist reader"""

import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import CheckError, Netlist  # noqa: E402


class TimingError(Exception):
    pass


SCALES = {"1ps": 0.001, "10ps": 0.01, "100ps": 0.1, "1ns": 1.0}
NAME = r"(?:\\.|[^\s()\\])+"
TRIPLE = r"\(([-0-9.:]*)\)"
EVENT = rf"(?:\((?:posedge|negedge) ({NAME})\)|({NAME}))"

LINE_INTERCONNECT = re.compile(rf"\s*\(INTERCONNECT ({NAME}) ({NAME}) {TRIPLE}(?: {TRIPLE})?\)\s*$")
LINE_IOPATH = re.compile(rf"\s*\(IOPATH {EVENT} ({NAME}) {TRIPLE}(?: {TRIPLE})?\)\s*$")
LINE_SETUPHOLD = re.compile(rf"\s*\(SETUPHOLD {EVENT} \((posedge|negedge) ({NAME})\) {TRIPLE} {TRIPLE}\)\s*$")
LINE_CHECK = re.compile(rf"\s*\((SETUP|HOLD) {EVENT} \((posedge|negedge) ({NAME})\) {TRIPLE}\)\s*$")
LINE_CELLTYPE = re.compile(r'\s*\(CELLTYPE "([^"]*)"\)\s*$')
LINE_INSTANCE = re.compile(rf"\s*\(INSTANCE ?({NAME})?\)\s*$")
LINE_TIMESCALE = re.compile(r"\s*\(TIMESCALE (\S+)\)\s*$")
LINE_HEADER = re.compile(r'\s*\((SDFVERSION|DESIGN|VENDOR|PROGRAM|VERSION|DATE|DIVIDER|VOLTAGE|PROCESS|TEMPERATURE)\b.*\)\s*$')
LINE_OPEN = re.compile(r"\s*\((DELAYFILE|CELL|DELAY|ABSOLUTE|INCREMENT|TIMINGCHECK)\s*$")
LINE_CLOSE = re.compile(r"\s*\)\s*$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    """Instance and pin of an SDF port path"""
    match = re.match(r"(.*[^\\])/([^/]+)$", text)
    if not match:
        raise TimingError(f"port path without an instance: {text}")
    return unescape(match.group(1)), unescape(match.group(2))


class Sdf:
    """Delays of one SDF file in ns, each as (low, high) over rise and fall"""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise TimingError(f"SDF {path} not found")
        self.path = path
        self.cell_type = {}
        self.wires = []
        self.arcs = defaultdict(list)
        self.checks = defaultdict(list)
        self.scale = None
        self.read(path)

    def values(self, fields, number):
        low = high = None
        for field in fields:
            if field is None:
                continue
            parts = field.split(":")
            if len(parts) not in (1, 3) or not all(parts):
                raise TimingError(f"{self.path}:{number}: delay ({field}) is not a value or a triple")
            numbers = [float(part) for part in parts]
            low = numbers[0] if low is None else min(low, numbers[0])
            high = numbers[-1] if high is None else max(high, numbers[-1])
        if low is None:
            raise TimingError(f"{self.path}:{number}: empty delay")
        return low * self.scale, high * self.scale

    def read(self, path):
        depth = 0
        cell = None
        with open(path) as handle:
            text = handle.read()
        for number, line in enumerate(text.split("\n"), 1):
            if not line.strip():
                continue
            match = LINE_INTERCONNECT.match(line)
            if match:
                self.need_scale(number)
                driver, sink = split_pin(match.group(1)), split_pin(match.group(2))
                self.wires.append((driver, sink, *self.values(match.group(3, 4), number)))
                continue
            match = LINE_IOPATH.match(line)
            if match:
                self.need_scale(number)
                source = unescape(match.group(1) or match.group(2))
                self.arcs[self.current(cell, number)].append(
                    (source, unescape(match.group(3)), *self.values(match.group(4, 5), number)))
                continue
            match = LINE_SETUPHOLD.match(line)
            if match:
                self.need_scale(number)
                data = unescape(match.group(1) or match.group(2))
                setup = self.values([match.group(5)], number)
                hold = self.values([match.group(6)], number)
                self.checks[self.current(cell, number)].append(
                    (data, unescape(match.group(4)), match.group(3), setup, hold))
                continue
            match = LINE_CHECK.match(line)
            if match:
                self.need_scale(number)
                data = unescape(match.group(2) or match.group(3))
                value = self.values([match.group(6)], number)
                setup, hold = (value, None) if match.group(1) == "SETUP" else (None, value)
                self.checks[self.current(cell, number)].append(
                    (data, unescape(match.group(5)), match.group(4), setup, hold))
                continue
            match = LINE_CELLTYPE.match(line)
            if match:
                cell = [match.group(1), None]
                continue
            match = LINE_INSTANCE.match(line)
            if match:
                if cell is None:
                    raise TimingError(f"{path}:{number}: INSTANCE outside a CELL")
                cell[1] = unescape(match.group(1) or "")
                if cell[1]:
                    if cell[1] in self.cell_type:
                        raise TimingError(f"{path}:{number}: instance {cell[1]} appears twice")
                    self.cell_type[cell[1]] = cell[0]
                continue
            match = LINE_TIMESCALE.match(line)
            if match:
                if match.group(1) not in SCALES:
                    raise TimingError(f"{path}:{number}: timescale {match.group(1)} not supported")
                self.scale = SCALES[match.group(1)]
                continue
            if LINE_OPEN.match(line):
                depth += 1
                if line.strip() == "(CELL":
                    cell = None
                continue
            if LINE_CLOSE.match(line):
                depth -= 1
                continue
            if LINE_HEADER.match(line):
                continue
            raise TimingError(f"{path}:{number}: not understood: {line.strip()[:120]}")
        if depth != 0:
            raise TimingError(f"{path}: {depth} unclosed groups, the file is truncated")
        if not self.cell_type or not self.wires:
            raise TimingError(f"{path}: no cells or no interconnect")

    def need_scale(self, number):
        if self.scale is None:
            raise TimingError(f"{self.path}:{number}: delay before the TIMESCALE line")

    def current(self, cell, number):
        if cell is None or not cell[1]:
            raise TimingError(f"{self.path}:{number}: delay outside a named cell")
        return cell[1]


class Routed(Netlist):
    """Cells, nets and parameters of nextpnr's routed JSON"""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise TimingError(f"routed netlist {path} not found")
        try:
            with open(path) as handle:
                design = json.load(handle)
            super().__init__(design, None)
        except json.JSONDecodeError as error:
            raise TimingError(f"routed netlist {path} is not JSON: {error}")
        except CheckError as error:
            raise TimingError(f"routed netlist {path}: {error}")
        modules = design["modules"]
        tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
        module = tops[0] if len(tops) == 1 else list(modules.values())[0]
        self.ports = module.get("ports", {})

    def pin_net(self, cell, port):
        bit = self.bit(cell, port)
        return None if bit is None else self.net_name(bit)

    def parameter(self, cell, name, default=None):
        value = self.cells[cell].get("parameters", {}).get(name, default)
        if isinstance(value, str) and re.fullmatch(r"[01]{32}", value):
            return int(value, 2)
        return value

    def port_of_pad(self, cell):
        """Top-level port name of a TRELLIS_IO pad cell"""
        pad_bits = set(self.cells[cell].get("connections", {}).get("B", []))
        for port, info in self.ports.items():
            bits = info.get("bits", [])
            for index, bit in enumerate(bits):
                if bit in pad_bits:
                    return port if len(bits) == 1 else f"{port}[{index}]"
        return None


def lpf_frequencies(path):
    """FREQUENCY constraints of an LPF file, in MHz by port or net name"""
    if not os.path.isfile(path):
        raise TimingError(f"constraints {path} not found")
    frequencies = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*FREQUENCY (?:PORT|NET) "([^"]+)" ([0-9.]+) MHZ;', line)
            if match:
                frequencies[match.group(1)] = float(match.group(2))
    return frequencies


def clock_label(net):
    """Clock name from its net, without nextpnr's global and pad suffixes"""
    net = re.sub(r"^\$glbnet\$", "", net)
    return re.sub(r"\$TRELLIS_IO_IN$", "", net)


class Graph:
    """Pin-to-pin timing graph of an SDF"""

    def __init__(self, sdf):
        self.sdf = sdf
        self.fanout = defaultdict(list)
        self.fanin = defaultdict(list)
        for driver, sink, low, high in sdf.wires:
            self.fanout[driver].append((sink, low, high, "net"))
            self.fanin[sink].append((driver, low, high, "net"))
        self.cell_arcs = defaultdict(dict)
        for instance, arcs in sdf.arcs.items():
            for source, target, low, high in arcs:
                self.cell_arcs[instance][(source, target)] = (low, high)

    def net_delay(self, sink):
        """Driver and delay of the net into a sink pin"""
        drivers = self.fanin.get(sink, [])
        if len(drivers) != 1:
            return None
        driver, low, high, _ = drivers[0]
        return driver, low, high
