#!/usr/bin/env python3
"""LUT levels between registers in a synthesized ECP5 netlist"""

import argparse
import json
import re
import sys

# cells whose outputs start a cone, and the inputs that end one
REGISTERS = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "DCCA", "TRELLIS_IO", "CLKDIVF", "DELAYF",
             "ECLKSYNCB", "IDDRX2F", "ODDRX1F"}
LOGIC = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_DPR16X4"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--clock", required=True, help="regular expression for the clock net of the end registers")
    parser.add_argument("--limit", type=int, required=True, help="deepest cone allowed")
    parser.add_argument("--show", type=int, default=20, help="cones to list, deepest first")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    top = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        sys.exit(f"lut_depth: expected one top module in {args.netlist}, found {len(top)}")
    module = top[0]

    # name every net bit, preferring the names of the source
    names = {}
    aliases = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            aliases.setdefault(bit, []).append(name)
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            rank = ("hdlname" not in net.get("attributes", {}), name.startswith("$"), len(label))
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label)

    def label(bit):
        return names.get(bit, (True, str(bit)))[1]

    # a register is named by its net and the source line of its cell
    def register(bit, cell):
        source = cell.get("attributes", {}).get("src", "").split("|")[0]
        source = re.sub(r"\.\d+-\d+\.\d+$", "", source)
        return f"{label(bit)} ({source})" if source else label(bit)

    # drivers of every bit
    driver = {}
    unknown = set()
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == "$scopeinfo":
            continue
        if kind not in REGISTERS and kind not in LOGIC:
            unknown.add(kind)
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (cell_name, port)
    if unknown:
        sys.exit("lut_depth: cell types not understood: " + ", ".join(sorted(unknown)))

    cells = module["cells"]
    memo = {}

    def inputs(cell):
        directions = cell.get("port_directions", {})
        kind = cell["type"]
        if kind == "TRELLIS_DPR16X4":
            wanted = [name for name in cell["connections"] if name.startswith("RAD")]
        else:
            wanted = [name for name in cell["connections"] if directions.get(name) == "input"]
        for name in wanted:
            for bit in cell["connections"][name]:
                if isinstance(bit, int):
                    yield name, bit

    # depth of a bit and the register it starts from
    def depth(bit):
        if bit in memo:
            return memo[bit]
        if bit not in driver:
            memo[bit] = (0, label(bit))
            return memo[bit]
        cell_name, _ = driver[bit]
        cell = cells[cell_name]
        kind = cell["type"]
        if kind in REGISTERS:
            memo[bit] = (0, register(bit, cell))
            return memo[bit]
        memo[bit] = (0, "loop at " + label(bit))
        best = (0, label(bit))
        for name, source in inputs(cell):
            level, start = depth(source)
            # a carry chain costs one level where data enters it
            step = 0 if kind == "CCU2C" and name == "CIN" else 1
            if level + step > best[0] or best == (0, label(bit)):
                best = (level + step, start)
        memo[bit] = best
        return best

    sys.setrecursionlimit(100000)

    # end points: every input of a register on the chosen clock
    clock = re.compile(args.clock)
    ends = []
    for cell_name, cell in cells.items():
        if cell["type"] not in ("TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4"):
            continue
        clock_ports = {"TRELLIS_FF": ("CLK",), "DP16KD": ("CLKA", "CLKB"), "TRELLIS_DPR16X4": ("WCK",)}[cell["type"]]
        clock_bits = [bit for port in clock_ports for bit in cell["connections"].get(port, [])]
        clock_names = [name for bit in clock_bits for name in aliases.get(bit, [])]
        if not any(clock.search(name) for name in clock_names):
            continue
        end_name = register(cell["connections"]["Q"][0], cell) if cell["type"] == "TRELLIS_FF" else cell_name
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) != "input" or port in clock_ports:
                continue
            if cell["type"] == "TRELLIS_DPR16X4" and port.startswith("RAD"):
                continue
            for bit in bits:
                if isinstance(bit, int):
                    level, start = depth(bit)
                    ends.append((level, start, f"{end_name} {port}"))
    if not ends:
        sys.exit(f"lut_depth: no register on a clock matching '{args.clock}'")

    ends.sort(key=lambda item: -item[0])
    histogram = {}
    for level, _, _ in ends:
        histogram[level] = histogram.get(level, 0) + 1
    print(f"lut_depth: {len(ends)} register inputs on '{args.clock}', levels: "
          + ", ".join(f"{level}: {histogram[level]}" for level in sorted(histogram)))
    for level, start, end in ends[:args.show]:
        print(f"  {level} levels: {start} -> {end}")
    deepest = ends[0][0]
    if deepest > args.limit:
        print(f"lut_depth: FAIL, {sum(1 for item in ends if item[0] > args.limit)} inputs above {args.limit} levels")
        sys.exit(1)
    print(f"lut_depth: PASS, deepest cone {deepest} levels, limit {args.limit}")


if __name__ == "__main__":
    main()
