#!/usr/bin/env python3
"""LUT levels per register input"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

COUNTING = """\
How levels are counted:
  LUT4 (also LUT2, INV, PFUMX, L6MUX21)  one level each
  CCU2C carry chain  one level where the path enters the chain on an A, B, C
      or D input (or on CIN from the fabric), nothing along CIN to COUT, and
      one more level where it leaves on S0, S1 or COUT after having run along
      the carry. A path from A0 to S0 of one cell is therefore one level, and
      a path into bit 0 of a counter and out of its bit 9 is two.
  TRELLIS_DPR16X4  read data one level after RAD, write inputs are endpoints
      of WCK
  start points at level 0: TRELLIS_FF Q, top-level input ports, undriven nets
      and every output of a hard block (DP16KD DOA/DOB, MULT18X18D and ALU54B
      outputs, I/O cells, PLL, DDR and clock cells). The clock-to-output time
      of a DP16KD without its output register or of an unregistered
      MULT18X18D is not in the count.

Endpoints:
  TRELLIS_FF  DI, M and CE, and LSR unless SRMODE is ASYNC, clocked by CLK
  DP16KD  every A-side input clocked by CLKA, every B-side input by CLKB
  MULT18X18D, ALU54B  data inputs clocked by the first register that the
      REG_INPUT*_CLK, REG_PIPELINE_CLK or REG_OUTPUT_CLK parameters name
      (clock "unregistered" when there is none)

A clock is named by the capturing cell's CLK net, followed back through DCCA
and DCSC buffers, and called by its top-level name when it has one (for
example clk_sdram for the net that also carries u_pll_a.clkop).
"""

LUT_TYPES = {"LUT4": "Z", "LUT2": "Z", "INV": "Z", "PFUMX": "Z", "L6MUX21": "Z"}
CLOCK_BUFFERS = {"DCCA": "CLKI", "DCSC": "CLK0"}
CONSTANTS = {"0", "1", "x", "z"}


class NetlistError(Exception):
    pass


def fail(message):
    raise NetlistError(message)


# Read and flatten the netlist

def load(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(data, dict) or not isinstance(data.get("modules"), dict) or not data["modules"]:
        fail(f"{path}: no modules")
    return data


def find_top(modules, wanted):
    if wanted:
        if wanted not in modules:
            fail(f"top module {wanted} not in the netlist")
        return wanted
    tops = [name for name, module in modules.items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") not in ("",)]
    if len(tops) != 1:
        fail(f"expected one module with the top attribute, found {len(tops)}; use --top")
    return tops[0]


def is_user_module(modules, kind):
    module = modules.get(kind)
    if module is None:
        return False
    attributes = module.get("attributes", {})
    if any(str(attributes.get(key, "0")).strip("0") for key in ("blackbox", "whitebox")):
        return False
    return bool(module.get("cells")) or bool(module.get("netnames"))


def check_bits(bits, where):
    if not isinstance(bits, list):
        fail(f"{where}: bits are not a list")
    for bit in bits:
        if not (isinstance(bit, int) and not isinstance(bit, bool)) and bit not in CONSTANTS:
            fail(f"{where}: bad bit {bit!r}")


class Flat:
    """Cells and net names of the top module with user submodules inlined"""

    def __init__(self, modules, top):
        self.modules = modules
        self.cells = {}
        self.names = defaultdict(list)
        self.inputs = {}
        self.next_bit = 1 << 40
        module = modules[top]
        for name, port in module.get("ports", {}).items():
            check_bits(port.get("bits"), f"port {name}")
            if port.get("direction") == "input":
                for bit in port["bits"]:
                    if bit not in CONSTANTS:
                        self.inputs[bit] = name
        self.add(module, "", lambda bit: bit, top, 0)

    def add(self, module, prefix, mapped, kind, depth):
        if depth > 64:
            fail(f"hierarchy below {kind} is too deep or recursive")
        for name, net in module.get("netnames", {}).items():
            check_bits(net.get("bits"), f"net {prefix}{name}")
            # rank RTL names ahead of the names that synthesis made up
            attributes = net.get("attributes", {})
            rank = 2 if net.get("hide_name", 0) else 0 if ("hdlname" in attributes or "src" in attributes) else 1
            offset = int(net.get("offset", 0))
            upto = bool(net.get("upto", 0))
            width = len(net["bits"])
            for index, bit in enumerate(net["bits"]):
                if bit in CONSTANTS:
                    continue
                number = (offset + width - 1 - index) if upto else (offset + index)
                label = prefix + name + (f"[{number}]" if width > 1 or offset else "")
                self.names[mapped(bit)].append((rank, label))
        for name, cell in module.get("cells", {}).items():
            where = f"cell {prefix}{name}"
            if not isinstance(cell, dict) or "type" not in cell or not isinstance(cell.get("connections"), dict):
                fail(f"{where}: no type or connections")
            connections = {}
            for pin, bits in cell["connections"].items():
                check_bits(bits, f"{where} pin {pin}")
                connections[pin] = [mapped(bit) for bit in bits]
            if is_user_module(self.modules, cell["type"]):
                self.inline(cell, prefix + name + ".", connections, depth)
                continue
            self.cells[prefix + name] = {
                "type": cell["type"],
                "parameters": cell.get("parameters", {}),
                "src": cell.get("attributes", {}).get("src", ""),
                "directions": cell.get("port_directions", {}),
                "connections": connections,
            }

    def inline(self, cell, prefix, connections, depth):
        child = self.modules[cell["type"]]
        outer = {}
        for pin, port in child.get("ports", {}).items():
            check_bits(port.get("bits"), f"port {cell['type']}.{pin}")
            for inner, bit in zip(port["bits"], connections.get(pin, [])):
                if inner not in CONSTANTS:
                    outer[inner] = bit
        local = {}

        def mapped(bit):
            if bit in CONSTANTS:
                return bit
            if bit in outer:
                return outer[bit]
            if bit not in local:
                local[bit] = self.next_bit
                self.next_bit += 1
            return local[bit]

        self.add(child, prefix, mapped, cell["type"], depth + 1)

    def name_of(self, bit):
        if bit in CONSTANTS:
            return f"constant {bit}"
        labels = self.names.get(bit)
        if not labels:
            return f"net {bit}"
        return min(labels, key=lambda item: (item[0], item[1].count("$"), len(item[1])))[1]


# Build the level graph

def output_pins(cell):
    directions = cell["directions"]
    if directions:
        return [pin for pin, direction in directions.items() if direction == "output"]
    return []


def register_clock_pin(cell, group):
    parameters = cell["parameters"]
    for key in (f"REG_INPUT{group}_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK"):
        value = str(parameters.get(key, "NONE")).strip()
        if value and value != "NONE":
            return value
    return None


def endpoint_pins(cell):
    """Yield (label, clock pin, input bits) for every timed input of a cell"""
    kind = cell["type"]
    pins = cell["connections"]
    if kind == "TRELLIS_FF":
        timed = ["DI", "M", "CE"]
        if str(cell["parameters"].get("SRMODE", "LSR_OVER_CE")).strip() != "ASYNC":
            timed.append("LSR")
        for pin in timed:
            if pin in pins:
                yield pin, "CLK", pins[pin]
    elif kind == "DP16KD":
        for pin, bits in pins.items():
            if cell["directions"].get(pin) != "input" or pin in ("CLKA", "CLKB"):
                continue
            side = "A" if re.fullmatch(r"(AD|DI|CS)A\d+|(CE|OCE|WE|RST)A", pin) else "B"
            yield pin, "CLK" + side, bits
    elif kind in ("MULT18X18D", "ALU54B"):
        for pin, bits in pins.items():
            if cell["directions"].get(pin) != "input" or re.fullmatch(r"CLK\d|CE\d|RST\d", pin):
                continue
            group = pin[0] if pin[0] in "ABC" and re.fullmatch(r"[ABC]\d+", pin) else ""
            yield pin, register_clock_pin(cell, group), bits
    elif kind == "TRELLIS_DPR16X4":
        for pin, bits in pins.items():
            if re.fullmatch(r"DI\d|WAD\d|WRE", pin):
                yield pin, "WCK", bits


class Graph:
    """Nodes are net bits and carry points; each has a weight and inputs"""

    def __init__(self, flat):
        self.flat = flat
        self.weight = {}
        self.inputs = {}
        self.drivers = {}
        self.cout_of = {}
        for name, cell in flat.cells.items():
            for pin in output_pins(cell):
                for bit in cell["connections"].get(pin, []):
                    if bit in CONSTANTS:
                        continue
                    if bit in self.drivers or bit in flat.inputs:
                        fail(f"net {flat.name_of(bit)} has two drivers ({name}.{pin})")
                    self.drivers[bit] = (name, pin)
        for name, cell in flat.cells.items():
            self.add_cell(name, cell)

    def node(self, key, weight, inputs):
        self.weight[key] = weight
        self.inputs[key] = [bit for bit in inputs if bit not in CONSTANTS]

    def pin_bits(self, cell, pins):
        bits = []
        for pin in pins:
            bits += cell["connections"].get(pin, [])
        return bits

    def add_cell(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        if kind in LUT_TYPES:
            out = pins.get(LUT_TYPES[kind])
            if not out or len(out) != 1:
                fail(f"cell {name}: {kind} without its {LUT_TYPES[kind]} output")
            inputs = [pin for pin in pins if cell["directions"].get(pin, "input") == "input"]
            self.node(out[0], 1, self.pin_bits(cell, inputs))
        elif kind == "CCU2C":
            self.add_carry(name, cell)
        elif kind == "TRELLIS_DPR16X4":
            for bit in self.pin_bits(cell, [f"DO{index}" for index in range(4)]):
                self.node(bit, 1, self.pin_bits(cell, [f"RAD{index}" for index in range(4)]))
        else:
            if kind == "TRELLIS_FF" and ("Q" not in pins or "CLK" not in pins):
                fail(f"cell {name}: TRELLIS_FF without Q or CLK")

            # every other cell starts paths at its outputs
            for pin in output_pins(cell):
                for bit in pins.get(pin, []):
                    if bit not in CONSTANTS:
                        self.node(bit, 0, [])

    def add_carry(self, name, cell):
        pins = cell["connections"]
        for pin in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN", "S0", "S1", "COUT"):
            if pin in pins and len(pins[pin]) != 1:
                fail(f"cell {name}: CCU2C pin {pin} is not one bit")
        half0 = self.pin_bits(cell, ["A0", "B0", "C0", "D0"])
        half1 = self.pin_bits(cell, ["A1", "B1", "C1", "D1"])
        carry_in = pins.get("CIN", ["0"])[0]
        entry0, entry1 = (name, "entry0"), (name, "entry1")
        cin, middle, cout = (name, "cin"), (name, "middle"), (name, "cout")
        self.node(entry0, 1, half0)
        self.node(entry1, 1, half1)
        driver = self.drivers.get(carry_in)
        if driver and self.flat.cells[driver[0]]["type"] == "CCU2C" and driver[1] == "COUT":
            self.node(cin, 0, [(driver[0], "cout")])
        else:
            self.node(cin, 1, [carry_in])
        self.node(middle, 0, [cin, entry0])
        self.node(cout, 0, [middle, entry1])
        self.node((name, "cin exit"), 1, [cin])
        self.node((name, "middle exit"), 1, [middle])
        for pin, inputs in (("S0", [entry0, (name, "cin exit")]),
                            ("S1", [entry1, (name, "middle exit")]),
                            ("COUT", [(name, "cout exit")])):
            for bit in pins.get(pin, []):
                if bit not in CONSTANTS:
                    self.node(bit, 0, inputs)
        self.node((name, "cout exit"), 1, [cout])

    def levels(self):
        """Longest level at every node, with the input that set it"""
        level, parent = {}, {}
        state = {}
        for root in list(self.inputs):
            if root in level:
                continue
            stack = [(root, 0)]
            while stack:
                key, position = stack.pop()
                inputs = self.inputs.get(key)
                if inputs is None:
                    # a top-level input or an undriven net
                    level[key], parent[key] = 0, None
                    continue
                if position == 0:
                    if state.get(key) == "open":
                        fail("combinational loop through " + self.describe(key))
                    state[key] = "open"
                if position < len(inputs):
                    stack.append((key, position + 1))
                    child = inputs[position]
                    if child not in level:
                        if state.get(child) == "open":
                            fail("combinational loop through " + self.describe(child))
                        stack.append((child, 0))
                    continue
                best, best_input = None, None
                for child in inputs:
                    if level.get(child) is not None and (best is None or level[child] > best):
                        best, best_input = level[child], child
                if not inputs and self.weight[key] == 0:
                    level[key] = 0
                elif best is None:
                    level[key] = None
                else:
                    level[key] = best + self.weight[key]
                parent[key] = best_input
                state[key] = "closed"
        return level, parent

    def describe(self, key):
        if isinstance(key, tuple):
            return f"{key[0]} ({key[1]})"
        return self.flat.name_of(key)


# Clocks and endpoints

def clock_of(flat, graph, bit):
    seen = set()
    while bit not in CONSTANTS and bit not in seen:
        seen.add(bit)
        driver = graph.drivers.get(bit)
        if not driver:
            break
        cell = flat.cells[driver[0]]
        if cell["type"] not in CLOCK_BUFFERS:
            break
        bit = cell["connections"].get(CLOCK_BUFFERS[cell["type"]], ["x"])[0]
    if bit in CONSTANTS:
        return f"constant {bit}", set()
    labels = [label for rank, label in flat.names.get(bit, []) if rank < 2]
    top = sorted({label for label in labels if "." not in label}, key=lambda text: (len(text), text))
    if top:
        return top[0], set(top)
    return flat.name_of(bit), set(labels)


def source_file(name, cell):
    """The RTL file of a cell, or else the instance in its name"""
    for part in cell["src"].split("|"):
        file = part.split(":")[0]
        if file and "/share/yosys/" not in file:
            return file
    scope = name.split("_TRELLIS_FF")[0]
    return "instance " + (scope.rsplit(".", 1)[0] if "." in scope else "(top)")


def collect(flat, graph, level, parent):
    endpoints = []
    aliases = defaultdict(set)
    for name, cell in flat.cells.items():
        for pin, clock_pin, bits in endpoint_pins(cell):
            if clock_pin is None:
                clock, names = "unregistered", set()
            else:
                clock_bits = cell["connections"].get(clock_pin) or ["x"]
                clock, names = clock_of(flat, graph, clock_bits[0])
            aliases[clock] |= names | {clock}
            for bit in bits:
                if bit in CONSTANTS:
                    continue
                if bit not in graph.inputs:
                    # a top-level input or an undriven net
                    level[bit], parent[bit] = 0, None
                if level[bit] is None:
                    continue
                endpoints.append({"cell": name, "pin": pin, "bit": bit, "clock": clock,
                                  "depth": level[bit], "file": source_file(name, cell)})
    # keep the deepest input of every cell and clock
    deepest = {}
    for endpoint in endpoints:
        key = (endpoint["cell"], endpoint["clock"])
        if key not in deepest or endpoint["depth"] > deepest[key]["depth"]:
            deepest[key] = endpoint
    return list(deepest.values()), aliases


def excluded(endpoint, patterns):
    return any(pattern in endpoint["file"] for pattern in patterns)


def trace(graph, parent, bit):
    path = []
    key = bit
    while key is not None:
        if not isinstance(key, tuple):
            path.append(key)
        key = parent.get(key)
    return list(reversed(path))


def end_name(flat, endpoint):
    cell = flat.cells[endpoint["cell"]]
    bits = cell["connections"].get("Q") if cell["type"] == "TRELLIS_FF" else None
    if bits and bits[0] not in CONSTANTS:
        return f"{flat.name_of(bits[0])} ({cell['type']} {endpoint['pin']})"
    return f"{endpoint['cell']} ({cell['type']} {endpoint['pin']})"


def start_name(flat, graph, bit):
    driver = graph.drivers.get(bit)
    if driver is None:
        return f"{flat.name_of(bit)} (input)" if bit in flat.inputs else f"{flat.name_of(bit)} (undriven)"
    cell = flat.cells[driver[0]]
    return f"{flat.name_of(bit)} ({cell['type']} {driver[1]})  [{cell['src'].split('|')[0]}]"


# Report

def report(args):
    data = load(args.netlist)
    modules = data["modules"]
    top = find_top(modules, args.top)
    flat = Flat(modules, top)
    graph = Graph(flat)
    level, parent = graph.levels()
    endpoints, aliases = collect(flat, graph, level, parent)
    kinds = Counter(cell["type"] for cell in flat.cells.values())
    print(f"logic-depth: {args.netlist}, top {top}, " +
          ", ".join(f"{kinds[kind]} {kind}" for kind in ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D") if kinds[kind]))

    clocks = sorted({endpoint["clock"] for endpoint in endpoints})
    if args.clock:
        chosen = []
        for wanted in args.clock:
            matches = [clock for clock in clocks if wanted in aliases[clock]]
            if not matches:
                print(f"logic-depth: no endpoint is clocked by {wanted}; clocks: {', '.join(clocks)}", file=sys.stderr)
                return 2
            chosen += matches
        clocks = chosen

    over_total = 0
    for clock in clocks:
        group = [endpoint for endpoint in endpoints if endpoint["clock"] == clock]
        if args.exclude:
            group = [endpoint for endpoint in group if not excluded(endpoint, args.exclude)]
        over = [endpoint for endpoint in group if endpoint["depth"] > args.max]
        over_total += len(over)
        names = sorted(aliases[clock] - {clock})
        print(f"\nclock {clock}" + (f" (also {', '.join(names[:3])})" if names else "") +
              f": {len(group)} endpoints, {len(over)} deeper than {args.max} levels")
        histogram = Counter(endpoint["depth"] for endpoint in group)
        print("  levels  endpoints")
        for depth in sorted(histogram):
            print(f"  {depth:6d}  {histogram[depth]:9d}")
        if over:
            print(f"  deeper than {args.max} levels by source file or instance:")
            for file, count in sorted(Counter(endpoint["file"] for endpoint in over).items(), key=lambda item: -item[1]):
                print(f"  {count:6d}  {file}")
        shown = sorted(group, key=lambda endpoint: (-endpoint["depth"], endpoint["cell"]))
        shown = over if args.all else shown[:args.paths]
        if shown:
            print("  deepest paths:")
        for endpoint in sorted(shown, key=lambda endpoint: (-endpoint["depth"], endpoint["cell"])):
            path = trace(graph, parent, endpoint["bit"])
            print(f"  {endpoint['depth']:3d}  {start_name(flat, graph, path[0])}")
            print(f"       -> {end_name(flat, endpoint)}  [{flat.cells[endpoint['cell']]['src'].split('|')[0]}]")
            if args.trace:
                for bit in path[1:]:
                    driver = graph.drivers.get(bit)
                    kind = flat.cells[driver[0]]["type"] if driver else "input"
                    print(f"         {level[bit]:3d}  {kind:6s} {flat.name_of(bit)}")
    for clock in clocks:
        group = [endpoint for endpoint in endpoints if endpoint["clock"] == clock]
        if args.exclude:
            group = [endpoint for endpoint in group if not excluded(endpoint, args.exclude)]
        print(f"logic-depth: {clock} endpoints over {args.max} levels: "
              f"{sum(1 for endpoint in group if endpoint['depth'] > args.max)}")
    if args.fail_over and over_total:
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="LUT levels in front of every register of a Yosys JSON netlist after synth_ecp5",
        epilog=COUNTING, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("--top", help="top module (default: the one with the top attribute)")
    parser.add_argument("--clock", action="append", help="report only this clock (repeatable); unknown names fail")
    parser.add_argument("--max", type=int, default=5, help="levels allowed (default 5)")
    parser.add_argument("--paths", type=int, default=10, help="deepest paths listed per clock (default 10)")
    parser.add_argument("--all", action="store_true", help="list every endpoint deeper than --max")
    parser.add_argument("--trace", action="store_true", help="list every net along each listed path")
    parser.add_argument("--exclude", action="append", default=[],
                        help="leave out endpoints whose source file or instance contains this text (repeatable)")
    parser.add_argument("--fail-over", action="store_true", help="exit 1 when an endpoint is deeper than --max")
    args = parser.parse_args()
    try:
        return report(args)
    except NetlistError as error:
        print(f"logic-depth: error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
