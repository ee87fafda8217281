#!/usr/bin/env python3
"""LUT levels of the flop-to-flop cones of one clock in a synthesized netlist"""

import argparse
import collections
import json
import sys

# Each LUT4 is a level, a carry chain is one level where a LUT input enters it,
# and the wide-function muxes sit in the same slice as their LUTs.
LUT_INPUTS = {"LUT4": ("A", "B", "C", "D")}
MUX_INPUTS = {"PFUMX": ("ALUT", "BLUT", "C0"), "L6MUX21": ("D0", "D1", "SD")}
CARRY_LUT_INPUTS = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")
FLOP_INPUTS = ("DI", "M", "CE", "LSR")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", help="module, by default the only one with cells")
    parser.add_argument("--clock", required=True, help="net name of the clock whose flops are counted")
    parser.add_argument("--limit", type=int, default=5, help="levels allowed")
    parser.add_argument("--show", type=int, default=10, help="deepest cones listed")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    top = args.top or max(modules, key=lambda name: len(modules[name].get("cells", {})))
    module = modules[top]
    cells = module["cells"]
    names = module["netnames"]
    if args.clock not in names:
        sys.exit("lut_depth: FAIL no net %s in %s" % (args.clock, top))
    clock_bit = names[args.clock]["bits"][0]

    # name each bit after a public net that holds it, for the report
    bit_name = {}
    for name, net in sorted(names.items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in bit_name:
                bit_name[bit] = "%s[%d]" % (name, index) if len(net["bits"]) > 1 else name

    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)

    unknown = collections.Counter()
    depth_of = {}

    def depth(bit):
        if not isinstance(bit, int) or bit not in driver:
            return 0
        if bit in depth_of:
            return depth_of[bit]
        depth_of[bit] = 0
        name, port = driver[bit]
        cell = cells[name]
        kind = cell["type"]
        pins = cell["connections"]
        if kind in LUT_INPUTS:
            value = 1 + max(depth(pins[p][0]) for p in LUT_INPUTS[kind] if p in pins)
        elif kind in MUX_INPUTS:
            value = max(depth(pins[p][0]) for p in MUX_INPUTS[kind] if p in pins)
        elif kind == "CCU2C":
            entry = max(depth(pins[p][0]) for p in CARRY_LUT_INPUTS if p in pins)
            value = max(entry + 1, depth(pins["CIN"][0]) if "CIN" in pins else 0)
        elif kind == "TRELLIS_DPR16X4" and port.startswith("DO"):
            value = 1 + max(depth(pins[p][0]) for p in pins if p.startswith("RAD"))
        else:
            # flops, block RAMs, multipliers and I/O cells start a cone
            if kind not in ("TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "IDDRX2F", "DELAYF",
                            "ECLKSYNCB", "CLKDIVF", "EHXPLLL", "ODDRX1F", "DCCA"):
                unknown[kind] += 1
            value = 0
        depth_of[bit] = value
        return value

    cones = []
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or cell["connections"].get("CLK", [None])[0] != clock_bit:
            continue
        for port in FLOP_INPUTS:
            bits = cell["connections"].get(port)
            if bits and isinstance(bits[0], int):
                cones.append((depth(bits[0]), port, cell["connections"]["Q"][0]))
    if not cones:
        sys.exit("lut_depth: FAIL no flop on %s" % args.clock)
    if unknown:
        print("lut_depth: cells taken as cone starts: %s" % ", ".join(
            "%s %d" % item for item in sorted(unknown.items())))

    histogram = collections.Counter(levels for levels, _, _ in cones)
    over = sum(count for levels, count in histogram.items() if levels > args.limit)
    print("lut_depth: %s, %d flop inputs on %s" % (top, len(cones), args.clock))
    print("| Levels | Flop inputs |")
    print("|---:|---:|")
    for levels in sorted(histogram):
        print("| %d | %d |" % (levels, histogram[levels]))
    for levels, port, bit in sorted(cones, key=lambda item: -item[0])[:args.show]:
        print("lut_depth: %d levels into %s of %s" % (levels, port, bit_name.get(bit, bit)))
    print("lut_depth: deepest %d, %d over %d" % (max(histogram), over, args.limit))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
