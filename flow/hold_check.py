#!/usr/bin/env python3
"""Hold check on nextpnr's routed delays"""

import argparse
import heapq
import json
import os
import re
import sys
import time
from collections import defaultdict
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import pin_clock_port  # noqa: E402
from sdf_timing import Graph, Routed, Sdf, TimingError, clock_label, lpf_frequencies  # noqa: E402

# clock pins of the cells that hold registers
REGISTER_CLOCKS = {
    "TRELLIS_FF": ("CLK",),
    "DP16KD": ("CLKA", "CLKB"),
    "PDPW16KD": ("CLKW", "CLKR"),
    "IOLOGIC": ("CLK", "ECLK"),
    "SIOLOGIC": ("CLK",),
    "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "ALU54B": ("CLK0", "CLK1", "CLK2", "CLK3"),
}
# clock cells: input pin, output pin, and whether the output is a clock of its own
CLOCK_CELLS = {
    "DCCA": ("CLKI", "CLKO", False),
    "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO", False),
    "ECLKSYNCB": ("ECLKI", "ECLKO", True),
    "CLKDIVF": ("CLKI", "CDIVX", True),
}
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
PLAIN_CELLS = {"TRELLIS_COMB", "TRELLIS_RAMW", "TRELLIS_IO", "EHXPLLL", "DCCA", "TRELLIS_ECLKBUF",
               "ECLKSYNCB", "CLKDIVF", "GSR", "DELAYF"}
CLOCK_PIN = re.compile(r"^(CLK\w*|\w*CLK\d?|WCK|SCLK|ECLK\w*)$")
INVERT_PARAMETER = {"TRELLIS_FF": {"CLK": "CLKMUX"}, "DP16KD": {"CLKA": "CLKAMUX", "CLKB": "CLKBMUX"},
                    "PDPW16KD": {"CLKW": "CLKWMUX", "CLKR": "CLKRMUX"},
                    "IOLOGIC": {"CLK": "CLKIMUX"}, "SIOLOGIC": {"CLK": "CLKIMUX"}}

# Path classes that nextpnr's SDF cannot time, each with its reason. Any other
# class that turns up makes the check fail.
KNOWN_UNCHECKED = {
    "IOLOGIC.ECLK gearing": "the IDDRX2F moves data from ECLK to CLK inside the I/O cell, and the SDF has no arc or check on ECLK",
    "TRELLIS_COMB.F write-through": "a distributed RAM's read data changes after a write on WCK, and the SDF has no WCK to F arc",
}


def say(text):
    print(text, flush=True)


def figure(value):
    return "-" if value is None else f"{value:.3f}"


# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

class Clock:
    def __init__(self, name, family, source):
        self.name = name
        self.family = family
        self.source = source
        self.period = None
        self.offset = 0.0
        self.pins = 0
        self.trunk = None


class Clocks:
    """Clock of every register clock pin, traced to its source through the SDF"""

    def __init__(self, routed, graph, frequencies):
        self.routed = routed
        self.graph = graph
        self.frequencies = frequencies
        self.clocks = {}
        self.pins = {}
        self.general = defaultdict(int)
        self.missing_arcs = set()

    def trace(self, cell, port):
        key = (cell, port)
        if key in self.pins:
            return self.pins[key]
        segments = []
        name = None
        node = key
        while True:
            net = self.graph.net_delay(node)
            if net is None:
                self.pins[key] = None
                return None
            driver, low, high = net
            segments.append(((driver, node), low, high))
            driver_cell, driver_port = driver
            kind = self.routed.cells[driver_cell]["type"]
            if kind in CLOCK_CELLS and driver_port == CLOCK_CELLS[kind][1]:
                source_port, _, defines = CLOCK_CELLS[kind]
                if defines and name is None:
                    name = (clock_label(self.routed.pin_net(driver_cell, driver_port)), driver_cell, kind)
                arc = self.graph.cell_arcs.get(driver_cell, {}).get((source_port, driver_port))
                if arc is None:
                    self.missing_arcs.add(kind)
                    arc = (0.0, 0.0)
                segments.append(((driver_cell, source_port, driver_port), *arc))
                node = (driver_cell, source_port)
                continue
            if kind == "EHXPLLL" and driver_port in PLL_OUTPUTS:
                family = ("pll", driver_cell, driver_port)
                source = f"{driver_cell}.{driver_port}"
            elif kind == "TRELLIS_IO":
                port_name = self.routed.port_of_pad(driver_cell) or driver_cell
                family = ("pin", port_name)
                source = f"pin {port_name}"
            else:
                family = ("logic", driver_cell, driver_port)
                source = f"{kind} {driver_cell}.{driver_port}"
            if name is None:
                label = clock_label(self.routed.pin_net(driver_cell, driver_port) or driver_cell)
                name = (label, driver_cell, kind)
            break
        segments.reverse()
        label = name[0]
        clock = self.clocks.get(label)
        if clock is None:
            clock = Clock(label, family[:2], source)
            clock.source_port = family[2] if family[0] == "pll" else None
            clock.defined_by = name
            self.clocks[label] = clock
        elif clock.family != family[:2]:
            raise TimingError(f"clock {label} reaches registers from two sources")
        clock.pins += 1

        # Register clock pins on neither a global nor an edge clock
        last_driver = segments[-1][0][0][0]
        last_kind = self.routed.cells[last_driver]["type"]
        if last_kind not in ("DCCA", "TRELLIS_ECLKBUF"):
            self.general[(label, last_kind, self.routed.cells[cell]["type"], port)] += 1

        low = sum(item[1] for item in segments)
        high = sum(item[2] for item in segments)
        cell_info = self.routed.cells[cell]
        parameters = cell_info.get("parameters", {})
        parameter = INVERT_PARAMETER.get(cell_info["type"], {}).get(port)
        inverted = bool(parameter) and parameters.get(parameter) == "INV"
        if cell_info["type"] in ("IOLOGIC", "SIOLOGIC") and parameters.get("CLKOMUX", "CLK") != parameters.get("CLKIMUX", "CLK"):
            raise TimingError(f"{cell}: input and output registers on opposite clock edges are not supported")
        result = {"clock": label, "low": low, "high": high, "segments": segments, "inverted": inverted}
        if clock.trunk is None:
            clock.trunk = [item[0] for item in segments]
        else:
            clock.trunk = common_prefix(clock.trunk, [item[0] for item in segments])
        self.pins[key] = result
        return result

    def network_inputs(self):
        """Driver and routed delay of every clock input of the PLLs and clock buffers"""
        rows = []
        for cell, info in sorted(self.routed.cells.items()):
            kind = info["type"]
            if kind == "EHXPLLL":
                ports = ("CLKI", "CLKFB")
            elif kind in CLOCK_CELLS:
                ports = (CLOCK_CELLS[kind][0],)
            else:
                continue
            for port in ports:
                net = self.graph.net_delay((cell, port))
                if net is None:
                    continue
                (driver_cell, driver_port), low, high = net
                rows.append((f"{cell}.{port}", kind, f"{driver_cell}.{driver_port}",
                             self.routed.cells[driver_cell]["type"], low, high))
        return rows

    def credit(self, launch_clock, capture_pin):
        """Common clock path pessimism of a launch clock's trunk and a capture pin"""
        trunk = self.clocks[launch_clock].trunk
        total = 0.0
        for index, (segment, low, high) in enumerate(capture_pin["segments"]):
            if index >= len(trunk) or trunk[index] != segment:
                break
            total += high - low
        return total

    def derive_periods(self):
        """Period and phase of every clock from the constraints and PLL settings"""
        for clock in self.clocks.values():
            kind = clock.family[0]
            if kind == "pin":
                frequency = self.frequencies.get(clock.family[1])
                clock.period = 1000.0 / frequency if frequency else None
            elif kind == "pll":
                clock.period, clock.offset = self.pll_output(clock)
            defined_cell, defined_kind = clock.defined_by[1], clock.defined_by[2]
            if defined_kind == "CLKDIVF":
                parent = self.parent_period(defined_cell, "CLKI")
                divide = float(str(self.routed.parameter(defined_cell, "DIV", "2.0")))
                clock.period = parent * divide if parent else None
            elif defined_kind == "ECLKSYNCB":
                clock.period = self.parent_period(defined_cell, "ECLKI")
            if clock.period is None and kind != "logic":
                constraint = self.frequencies.get(clock.name)
                clock.period = 1000.0 / constraint if constraint else None

    def parent_period(self, cell, port):
        node = (cell, port)
        while True:
            net = self.graph.net_delay(node)
            if net is None:
                return None
            (driver_cell, driver_port), _, _ = net
            kind = self.routed.cells[driver_cell]["type"]
            if kind == "TRELLIS_IO":
                frequency = self.frequencies.get(self.routed.port_of_pad(driver_cell))
                return 1000.0 / frequency if frequency else None
            if kind in CLOCK_CELLS and driver_port == CLOCK_CELLS[kind][1]:
                if kind == "CLKDIVF":
                    parent = self.parent_period(driver_cell, "CLKI")
                    return parent * float(str(self.routed.parameter(driver_cell, "DIV", "2.0"))) if parent else None
                node = (driver_cell, CLOCK_CELLS[kind][0])
                continue
            return None

    def pll_output(self, clock):
        cell, port = clock.family[1], clock.source_port
        reference = self.parent_period(cell, "CLKI")
        if reference is None:
            raise TimingError(f"PLL {cell}: no frequency for its reference input")
        feedback = str(self.routed.parameter(cell, "FEEDBK_PATH", "CLKOP"))
        feedback = {"INT_OP": "CLKOP", "INT_OS": "CLKOS", "INT_OS2": "CLKOS2", "INT_OS3": "CLKOS3"}.get(feedback, feedback)
        if feedback not in PLL_OUTPUTS:
            raise TimingError(f"PLL {cell}: feedback path {feedback} not supported")
        input_divide = self.routed.parameter(cell, "CLKI_DIV", 1)
        feedback_divide = self.routed.parameter(cell, "CLKFB_DIV", 1)
        vco_period = reference * input_divide / feedback_divide / self.routed.parameter(cell, f"{feedback}_DIV", 1)
        divide = self.routed.parameter(cell, f"{port}_DIV", 1)
        phase = self.routed.parameter(cell, f"{port}_CPHASE", 0) + self.routed.parameter(cell, f"{port}_FPHASE", 0) / 8.0
        clock.divide = divide
        return vco_period * divide, vco_period * phase


def edge_name(clock, inverted):
    return f"{clock} falling" if inverted else clock


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


def hold_requirement(launch, launch_inverted, capture, capture_inverted):
    """Capture edge minus launch edge of the most restrictive hold check, in ns"""
    if launch is capture and launch_inverted == capture_inverted:
        return 0.0
    if launch.period is None or capture.period is None:
        return None
    if launch.family[0] == "pll" and getattr(launch, "divide", None) != getattr(capture, "divide", None):
        return None
    ratio = Fraction(launch.period / capture.period).limit_denominator(64)
    if abs(float(ratio) - launch.period / capture.period) > 1e-6:
        return None
    common = launch.period * ratio.denominator
    launch_start = launch.offset + (launch.period / 2 if launch_inverted else 0.0)
    capture_start = capture.offset + (capture.period / 2 if capture_inverted else 0.0)
    captures = [capture_start + k * capture.period for k in range(-2, 2 * ratio.numerator + 3)]

    # Take the tightest setup pair of the common period, then its two hold checks
    pairs = []
    for index in range(ratio.denominator):
        launch_edge = launch_start + common + index * launch.period
        capture_edge = min(edge for edge in captures if edge > launch_edge + 1e-9)
        pairs.append((capture_edge - launch_edge, launch_edge, capture_edge))
    tightest = min(pair[0] for pair in pairs)
    worst = None
    for gap, launch_edge, capture_edge in pairs:
        if gap > tightest + 1e-9:
            continue
        value = max(capture_edge - capture.period - launch_edge, capture_edge - launch_edge - launch.period)
        worst = value if worst is None else max(worst, value)
    return worst


# ----------------------------------------------------------------------
# Data paths
# ----------------------------------------------------------------------

class Analysis:
    def __init__(self, routed, sdf, graph, clocks, asynchronous):
        self.routed = routed
        self.sdf = sdf
        self.graph = graph
        self.clocks = clocks
        self.asynchronous = asynchronous
        self.arrival = defaultdict(dict)
        self.unchecked = defaultdict(set)
        self.crossings = defaultdict(int)
        self.groups = {}
        self.endpoints = 0
        self.worst = []
        self.relations = {}

    def register_clock_pins(self, cell):
        info = self.routed.cells[cell]
        kind = info["type"]
        if kind == "TRELLIS_COMB" and info.get("parameters", {}).get("MODE") == "DPRAM":
            return ("WCK",)
        return REGISTER_CLOCKS.get(kind, ())

    def check_cell_types(self):
        unknown = set()
        for name, cell in self.routed.cells.items():
            kind = cell["type"]
            if kind in REGISTER_CLOCKS or kind in PLAIN_CELLS:
                continue
            for port, bits in cell.get("connections", {}).items():
                if CLOCK_PIN.match(port) and any(isinstance(bit, int) for bit in bits) \
                        and cell.get("port_directions", {}).get(port) == "input":
                    unknown.add(f"{kind}.{port}")
        if unknown:
            raise TimingError("unknown cell types with a clock pin: " + ", ".join(sorted(unknown)))

    def check_carry_arcs(self):
        """A reloaded design loses the carry position, so its SDF times every carry cell as the first of its slice"""
        for name, cell in self.routed.cells.items():
            if cell["type"] != "TRELLIS_COMB" or cell.get("parameters", {}).get("MODE") != "CCU2":
                continue
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
            arc = self.graph.cell_arcs.get(name, {}).get(("FCI", "FCO"))
            if bel.endswith("K1") and arc is not None and arc[1] > 0.0:
                raise TimingError(f"carry cell {name} at {bel} has an FCI to FCO delay of {arc[1]:.3f} ns; "
                                  "the SDF was written from a reloaded design, use the one written by place and route")

    def launch(self):
        """Clock-to-output arcs of every register, at the launching clock's earliest arrival"""
        for cell in self.routed.cells:
            for port in self.register_clock_pins(cell):
                if self.routed.bit(cell, port) is not None:
                    self.clocks.trace(cell, port)
        starts = []
        for cell, arcs in self.graph.cell_arcs.items():
            clock_ports = self.register_clock_pins(cell)
            for (source, target), (low, _) in arcs.items():
                if source not in clock_ports:
                    continue
                pin = self.clocks.trace(cell, source)
                if pin is None:
                    continue
                tag = (pin["clock"], pin["inverted"])
                starts.append(((cell, target), tag, pin["low"] + low, (cell, source)))

        # Register outputs without a clock-to-output arc
        launched = {start[0] for start in starts}
        for cell, info in self.routed.cells.items():
            clock_ports = self.register_clock_pins(cell)
            if info["type"] == "TRELLIS_COMB" and "WCK" in clock_ports:
                starts.append(((cell, "F"), ("untimed", "TRELLIS_COMB.F write-through"), 0.0, None))
            elif any(self.routed.bit(cell, port) is not None for port in clock_ports):
                for port, bits in info.get("connections", {}).items():
                    if info.get("port_directions", {}).get(port) != "output" or port in ("IOLDO", "IOLTO") \
                            or (cell, port) in launched or not bits or not self.routed.sinks.get(bits[0]):
                        continue
                    label = f"{info['type']}.{re.sub(r'[0-9]+$', '', port)} without clock-to-output arc"
                    starts.append(((cell, port), ("untimed", label), 0.0, None))
            if info["type"] == "IOLOGIC" and info.get("parameters", {}).get("MODE") == "IDDRXN":
                for port, bits in info.get("connections", {}).items():
                    if port.startswith("RXDATA") and bits and self.routed.sinks.get(bits[0]):
                        self.unchecked["IOLOGIC.ECLK gearing"].add((cell, port))
        return starts

    def propagate(self, starts):
        fanout = self.graph.fanout
        arcs_from = defaultdict(list)
        for cell, arcs in self.graph.cell_arcs.items():
            clock_ports = self.register_clock_pins(cell)
            for (source, target), (low, _) in arcs.items():
                if source in clock_ports:
                    continue
                arcs_from[(cell, source)].append(((cell, target), low))

        # Order the pins reached from the launch points
        successors = {}
        indegree = defaultdict(int)
        stack = [start[0] for start in starts]
        seen = set(stack)
        while stack:
            node = stack.pop()
            nexts = [(sink, low) for sink, low, _, _ in fanout.get(node, ())]
            nexts += arcs_from.get(node, [])
            successors[node] = nexts
            for sink, _ in nexts:
                indegree[sink] += 1
                if sink not in seen:
                    seen.add(sink)
                    stack.append(sink)
        arrival = self.arrival
        for node, tag, value, origin in starts:
            best = arrival[node].get(tag)
            if best is None or value < best[0]:
                arrival[node][tag] = (value, origin)
        ready = [node for node in seen if indegree[node] == 0]
        done = 0
        while ready:
            node = ready.pop()
            done += 1
            here = arrival.get(node, {})
            for sink, delay in successors[node]:
                target = arrival[sink]
                for tag, (value, _) in here.items():
                    total = value + delay
                    best = target.get(tag)
                    if best is None or total < best[0]:
                        target[tag] = (total, node)
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    ready.append(sink)
        if done != len(seen):
            raise TimingError(f"combinational loop: {len(seen) - done} pins could not be ordered")
        return len(seen)

    def relation(self, launch_tag, capture_clock, capture_inverted):
        key = (launch_tag, capture_clock, capture_inverted)
        if key in self.relations:
            return self.relations[key]
        launch = self.clocks.clocks[launch_tag[0]]
        capture = self.clocks.clocks[capture_clock]
        pair = frozenset((launch.name, capture.name))
        if launch.family != capture.family or (len(pair) == 2 and pair in self.asynchronous):
            result = ("async", None)
        else:
            requirement = hold_requirement(launch, launch_tag[1], capture, capture_inverted)
            result = ("unknown", None) if requirement is None else ("timed", requirement)
        self.relations[key] = result
        return result

    def check(self, keep):
        heap = []
        checked_pins = set()
        for cell, checks in self.sdf.checks.items():
            # one check per data pin, the larger hold of its rising and falling data
            pins = {}
            for data, clock_port, _, _, hold in checks:
                key = (data, clock_port)
                if hold is not None and (pins.get(key) is None or hold[1] > pins[key][1]):
                    pins[key] = hold
                else:
                    pins.setdefault(key, None)
            for (data, clock_port), hold in pins.items():
                node = (cell, data)
                checked_pins.add(node)
                arrivals = self.arrival.get(node)
                if not arrivals:
                    continue
                capture = self.clocks.trace(cell, clock_port)
                if capture is None:
                    raise TimingError(f"{cell}.{clock_port} checks {data} but has no clock")
                counted = False
                for tag, (value, origin) in arrivals.items():
                    if tag[0] == "untimed":
                        self.unchecked[tag[1]].add(node)
                        continue
                    kind, requirement = self.relation(tag, capture["clock"], capture["inverted"])
                    if kind == "async":
                        self.crossings[(tag[0], capture["clock"])] += 1
                        continue
                    place = "I/O cell" if self.routed.cells[cell]["type"] in ("IOLOGIC", "SIOLOGIC") else "fabric"
                    group = (edge_name(tag[0], tag[1]), edge_name(capture["clock"], capture["inverted"]), place)
                    if kind == "unknown":
                        self.unchecked[f"no relation {tag[0]} to {capture['clock']}"].add(node)
                        continue
                    if hold is None:
                        self.unchecked[f"{self.routed.cells[cell]['type']}.{data} without hold value"].add(node)
                        continue
                    credit = self.clocks.credit(tag[0], capture)
                    required = requirement + capture["high"] + hold[1] - credit
                    slack = value - required
                    entry = self.groups.setdefault(group, {"worst": None, "endpoints": 0, "requirement": requirement})
                    entry["endpoints"] += 1
                    if entry["worst"] is None or slack < entry["worst"]:
                        entry["worst"] = slack
                        entry["endpoint"] = f"{cell}.{data}"
                    counted = True
                    item = (-slack, len(heap), node, tag, capture["clock"], value, required, requirement,
                            capture["high"], hold[1], credit, clock_port)
                    if len(heap) < keep:
                        heapq.heappush(heap, item)
                    elif item > heap[0]:
                        heapq.heapreplace(heap, item)
                if counted:
                    self.endpoints += 1

        # Clocked data pins that receive data but have no hold check
        for node, arrivals in self.arrival.items():
            if node in checked_pins or not arrivals:
                continue
            cell, port = node
            info = self.routed.cells.get(cell)
            if info is None or info["type"] not in REGISTER_CLOCKS and info["type"] != "TRELLIS_COMB":
                continue
            if info.get("port_directions", {}).get(port) != "input" or pin_clock_port(info, port) is None:
                continue
            for tag in arrivals:
                label = tag[1] if tag[0] == "untimed" else f"{info['type']}.{re.sub(r'[0-9]+$', '', port)} without hold check"
                self.unchecked[label].add(node)
        self.worst = sorted(heap, reverse=True)

    def path(self, node, tag):
        steps = []
        while node is not None:
            value, previous = self.arrival[node][tag]
            steps.append((node, value))
            if previous is None or previous not in self.arrival or tag not in self.arrival[previous]:
                if previous is not None:
                    pin = self.clocks.trace(*previous)
                    steps.append((previous, pin["low"] if pin else None))
                break
            node = previous
        steps.reverse()
        return steps


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def write_report(path, analysis, clocks, title, seconds):
    lines = [f"# Hold check of {title}", ""]
    lines += ["| Launch clock | Capture clock | Capture cells | Hold requirement (ns) | Endpoints | Worst slack (ns) | "
              "Worst endpoint |", "|---|---|---|---|---|---|---|"]
    for (launch, capture, place), entry in sorted(analysis.groups.items()):
        lines.append(f"| {launch} | {capture} | {place} | {figure(entry['requirement'])} | {entry['endpoints']} | "
                     f"{figure(entry['worst'])} | {entry['endpoint']} |")
    lines += ["", f"Endpoints checked: {analysis.endpoints}.", ""]

    lines += ["## Clocks", "", "| Clock | Source | Period (ns) | Phase (ns) | Register clock pins | "
              "Insertion at the pins (ns) |", "|---|---|---|---|---|---|"]
    for name, clock in sorted(clocks.clocks.items()):
        pins = [pin for pin in clocks.pins.values() if pin and pin["clock"] == name]
        low = min(pin["low"] for pin in pins)
        high = max(pin["high"] for pin in pins)
        lines.append(f"| {name} | {clock.source} | {figure(clock.period)} | {figure(clock.offset)} | "
                     f"{clock.pins} | {low:.3f} to {high:.3f} |")
    lines.append("")

    lines += ["## Worst paths", ""]
    for rank, item in enumerate(analysis.worst, 1):
        slack = -item[0]
        node, tag, capture_clock, value, required, requirement, capture, hold, credit, _ = item[2:]
        lines.append(f"{rank}. slack {slack:.3f} ns, {tag[0]} to {capture_clock}, {node[0]}.{node[1]}: "
                     f"arrival {value:.3f}, required {required:.3f} (edge {requirement:.3f} + capture clock "
                     f"{capture:.3f} + hold {hold:.3f} - common path {credit:.3f})")
        lines.append("")
        lines.append("   | Pin | Arrival (ns) |")
        lines.append("   |---|---|")
        for (cell, port), arrival in analysis.path(node, tag):
            lines.append(f"   | {cell}.{port} | {figure(arrival)} |")
        lines.append("")

    lines += ["## Not checked", ""]
    if analysis.unchecked:
        lines += ["| Class | Endpoints | Reason |", "|---|---|---|"]
        for label, nodes in sorted(analysis.unchecked.items()):
            lines.append(f"| {label} | {len(nodes)} | {KNOWN_UNCHECKED.get(label, 'not a known class')} |")
    else:
        lines.append("Every timed endpoint was checked.")
    lines.append("")
    if analysis.crossings:
        lines += ["Pairs of asynchronous clocks are clock crossings, bounded by the crossing check, not by hold:", "",
                  "| Launch clock | Capture clock | Endpoint arrivals |", "|---|---|---|"]
        for (launch, capture), count in sorted(analysis.crossings.items()):
            lines.append(f"| {launch} | {capture} | {count} |")
        lines.append("")
    if clocks.general:
        lines += ["Register clock pins fed neither by a global buffer nor by an edge clock buffer:", "",
                  "| Clock | Driver | Cell | Pin | Count |", "|---|---|---|---|---|"]
        for (label, driver, kind, port), count in sorted(clocks.general.items()):
            lines.append(f"| {label} | {driver} | {kind} | {port} | {count} |")
        lines.append("")
    lines += ["Clock inputs of the PLLs and clock buffers, with their routed delays:", "",
              "| Input | Cell | Driver | Driver cell | Delay (ns) |", "|---|---|---|---|---|"]
    for pin, kind, driver, driver_kind, low, high in clocks.network_inputs():
        lines.append(f"| {pin} | {kind} | {driver} | {driver_kind} | {low:.3f} to {high:.3f} |")
    lines.append("")
    if clocks.missing_arcs:
        lines.append("Clock cells without a delay arc in the SDF, taken as 0 ns: "
                     + ", ".join(sorted(clocks.missing_arcs)) + ".")
        lines.append("")
    lines.append(f"Run time {seconds:.0f} s.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", help="SDF written by nextpnr --sdf")
    parser.add_argument("--netlist", help="routed netlist written by nextpnr --write")
    parser.add_argument("--lpf", help="constraints with the clock frequencies")
    parser.add_argument("--summary", nargs="+", metavar="RUN", help="tabulate the hold.json of several runs")
    parser.add_argument("--asynchronous", action="append", default=[], metavar="CLOCK:CLOCK",
                        help="two clocks of one source that the design treats as asynchronous")
    parser.add_argument("--report", help="write the report in Markdown to this file")
    parser.add_argument("--json", help="write the figures as JSON to this file")
    parser.add_argument("--paths", type=int, default=10, help="number of worst paths to list")
    args = parser.parse_args()
    if args.summary:
        return summary(args.summary)
    if not (args.sdf and args.netlist and args.lpf):
        parser.error("--sdf, --netlist and --lpf are needed")
    start = time.time()

    try:
        say(f"hold: reading {args.sdf}")
        sdf = Sdf(args.sdf)
        say(f"hold: {len(sdf.cell_type)} cells, {len(sdf.wires)} nets pins in the SDF; reading {args.netlist}")
        routed = Routed(args.netlist)
        missing = [name for name in sdf.cell_type if name not in routed.cells]
        if missing:
            raise TimingError(f"{len(missing)} SDF cells are not in the netlist, for example {missing[0]}")
        frequencies = lpf_frequencies(args.lpf)
        asynchronous = set()
        for item in args.asynchronous:
            pair = item.split(":")
            if len(pair) != 2:
                raise TimingError(f"--asynchronous {item}: expected CLOCK:CLOCK")
            asynchronous.add(frozenset(pair))

        graph = Graph(sdf)
        clocks = Clocks(routed, graph, frequencies)
        analysis = Analysis(routed, sdf, graph, clocks, asynchronous)
        analysis.check_cell_types()
        analysis.check_carry_arcs()
        starts = analysis.launch()
        clocks.derive_periods()
        say(f"hold: {len(starts)} launch points, {len(clocks.clocks)} clocks")
        reached = analysis.propagate(starts)
        say(f"hold: {reached} pins reached, checking endpoints")
        analysis.check(args.paths)
        for pair in asynchronous:
            if not all(name in clocks.clocks for name in pair):
                raise TimingError(f"--asynchronous {':'.join(sorted(pair))}: no such clock")
    except TimingError as error:
        say(f"hold: error: {error}")
        say("hold: FAIL (the check could not run)")
        return 2

    seconds = time.time() - start
    say("hold: clocks")
    for name, clock in sorted(clocks.clocks.items()):
        say(f"  {name:<16} {clock.source:<34} period {figure(clock.period):>7} ns  phase {figure(clock.offset):>6} ns  "
            f"{clock.pins} pins")
    say("hold: worst slack per clock pair")
    for (launch, capture, place), entry in sorted(analysis.groups.items()):
        say(f"  {launch:<14} -> {capture:<14} {place:<8} requirement {figure(entry['requirement']):>7} ns  "
            f"{entry['endpoints']:>6} endpoints  worst {figure(entry['worst']):>7} ns")
    for label, nodes in sorted(analysis.unchecked.items()):
        known = "known" if label in KNOWN_UNCHECKED else "NOT A KNOWN CLASS"
        say(f"hold: unchecked: {label}: {len(nodes)} endpoints ({known})")
    for (launch, capture), count in sorted(analysis.crossings.items()):
        say(f"hold: crossing, left to the crossing check: {launch} -> {capture}: {count} endpoint arrivals")
    for (label, driver, kind, port), count in sorted(clocks.general.items()):
        say(f"hold: clock {label} reaches {count} {kind}.{port} pins from {driver}, not from a clock buffer")

    negative = [(group, entry) for group, entry in analysis.groups.items() if entry["worst"] < 0]
    unknown = [label for label in analysis.unchecked if label not in KNOWN_UNCHECKED]
    result = "pass" if analysis.groups and not negative and not unknown else "fail"
    if args.report:
        write_report(args.report, analysis, clocks, args.sdf, seconds)
    if args.json:
        figures = {
            "groups": {f"{a}>{b}>{c}": {"worst": e["worst"], "endpoints": e["endpoints"], "requirement": e["requirement"]}
                       for (a, b, c), e in analysis.groups.items()},
            "endpoints": analysis.endpoints,
            "unchecked": {label: len(nodes) for label, nodes in analysis.unchecked.items()},
            "worst": [{"slack": -item[0], "cell": item[2][0], "pin": item[2][1], "launch": item[3][0],
                       "capture": item[4], "clock_pin": item[11]}
                      for item in analysis.worst],
            "result": result,
        }
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)

    if not analysis.groups:
        say("hold: FAIL (no endpoint was checked)")
        return 2
    if negative or unknown:
        for (launch, capture, place), entry in negative:
            say(f"hold: violation: {launch} -> {capture} ({place}): worst slack {entry['worst']:.3f} ns "
                f"at {entry['endpoint']}")
        say(f"hold: FAIL ({len(negative)} clock pairs with negative slack, {len(unknown)} unchecked classes not known)")
        return 1
    worst = min(entry["worst"] for entry in analysis.groups.values())
    unchecked = sum(len(nodes) for nodes in analysis.unchecked.values())
    say(f"hold: PASS ({analysis.endpoints} endpoints, worst slack {worst:.3f} ns, "
        f"{unchecked} endpoints in {len(analysis.unchecked)} known classes not checked) in {seconds:.0f} s")
    return 0


def summary(runs):
    """Worst slack of every clock pair in several runs"""
    results, status = {}, 0
    for run in runs:
        path = os.path.join(run, "hold.json")
        if not os.path.isfile(path):
            say(f"hold: {path} not found, the check did not run on {run}")
            status = 2
            continue
        with open(path) as handle:
            results[run] = json.load(handle)
    groups = sorted({group for figures in results.values() for group in figures["groups"]})
    names = [os.path.basename(run.rstrip("/")) for run in results]
    say("| Launch clock | Capture clock | Capture cells | " + " | ".join(names) + " |")
    say("|---|---|---|" + "---|" * len(names))
    for group in groups:
        cells = []
        for figures in results.values():
            entry = figures["groups"].get(group)
            cells.append("-" if entry is None else f"{entry['worst']:.3f} ({entry['endpoints']})")
            if entry is not None and entry["worst"] < 0:
                status = max(status, 1)
        say("| " + " | ".join(group.split(">")) + " | " + " | ".join(cells) + " |")
    for run, figures in results.items():
        unchecked = ", ".join(f"{label} {count}" for label, count in sorted(figures["unchecked"].items()))
        say(f"{os.path.basename(run.rstrip('/'))}: {figures['endpoints']} endpoints, not checked: {unchecked or 'none'}, "
            f"result {figures['result']}")
        if figures["result"] != "pass":
            status = max(status, 1)
    return status


if __name__ == "__main__":
    sys.exit(main())
