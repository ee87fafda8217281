#!/usr/bin/env python3
"""Utilisation per unit from a synthesized netlist with its hierarchy kept"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import utilisation  # noqa: E402

CELLS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")

# Units of the requirements' table with its estimates (LUTs, RAMs, multipliers),
# then the rows that the table does not have. An instance path goes to the
# first unit whose pattern matches it; the top level's own cells have the
# empty path.
UNITS = [
    ("Fronthaul receiver (4 lanes)", (2400, 4, 0),
     r"^(u_fh_rx|u_fh_clocking|u_rx_ctrl)(\.|$)"),
    ("Speed bridge, SDRAM controller", (4200, 4, 0),
     r"^(u_bridge|u_sd_clk)(\.|$)"),
    ("Root generator, correlator, staging", (2800, 66, 3),
     r"^u_core\.(u_unpack|u_corr|u_lanes\.u_bcast|u_lanes\.u_weights)(\.|$)"),
    ("Beam lanes (32)", (17600, 16, 96),
     r"^u_core\.u_lanes(\.|$)"),
    ("Beam IFFT and power", (3800, 6, 12),
     r"^u_core\.u_back$|^u_core\.u_back\.(u_ifft|u_power)(\.|$)"),
    ("Profile store, noise floor, peak search", (5200, 33, 2),
     r"^u_core\.u_back\.u_profile(\.|$)"),
    ("Beam merge, angle and delay estimator", (4600, 2, 2),
     r"^u_core\.u_back\.u_merge(\.|$)"),
    ("Host port, register bus, report link", (3600, 3, 0),
     r"^(u_host|u_report_link|u_sdram_target|u_core_target|u_rpt_target|u_core\.u_regs)(\.|$)"),
    ("Trace capture", (4000, 16, 0),
     r"^u_trace(\.|$)"),
    ("Crossing FIFOs (lane, replay, report)", None,
     r"^(g_lane_fifo\[\d+\]\.u_fifo|u_replay_fifo|u_report_fifo)(\.|$)"),
    ("Clocking, reset synchronizers, glue", None,
     r"^$|^u_core$|^(u_pll_a|u_pll_b|u_por_sync|u_host_sync|u_sdram_sync|u_core_sync|u_rpt_sync"
     r"|u_core_reset_sd|u_fh_reset_sd)(\.|$)"),
]
ESTIMATE_TOTAL = (48200, 150, 115)


def fail(message):
    sys.exit("utilisation_units: " + message)


def top_module(modules):
    tops = [name for name, module in modules.items() if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        fail("expected one top module, found %s" % tops)
    return tops[0]


def is_design(modules, kind):
    module = modules.get(kind)
    if module is None:
        return False
    attributes = module.get("attributes", {})
    return not any(key in attributes for key in ("blackbox", "whitebox", "abc9_box", "lib_whitebox"))


def walk(modules, kind, path, found):
    """Local cell counts of every instance below kind, keyed by instance path"""
    local = {cell: 0 for cell in CELLS}
    other = 0
    for name, cell in modules[kind]["cells"].items():
        if is_design(modules, cell["type"]):
            walk(modules, cell["type"], path + "." + name if path else name, found)
        elif cell["type"] in local:
            local[cell["type"]] += 1
        else:
            other += 1
    found[path] = (local, other, kind)


def flat_instances(path):
    """Cell counts of a flattened netlist by the instance part of each cell's name"""
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    found = {}
    for name, cell in modules[top_module(modules)]["cells"].items():
        if cell["type"] not in CELLS:
            continue
        # Yosys names a mapped cell after a net beside it, so the instance is
        # the part before the net's own name.
        instance = name.rsplit(".", 1)[0] if "." in name and not name.startswith("$") else ""
        found.setdefault(instance, {kind: 0 for kind in CELLS})[cell["type"]] += 1
    return found


def lut_equivalents(counts):
    return counts["LUT4"] + 2 * counts["CCU2C"] + 4 * counts["TRELLIS_DPR16X4"]


def unit_of(path):
    for index, (_, _, pattern) in enumerate(UNITS):
        if re.search(pattern, path):
            return index
    return None


def table(rows, header):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def number(value):
    return "{:,}".format(value) if isinstance(value, int) else value


def unit_table(local_counts, extra):
    """Rows of the unit table, failing on an instance of no unit"""
    totals = [{cell: 0 for cell in CELLS} for _ in UNITS]
    unmapped = []
    instances = []
    for path, local in sorted(local_counts.items()):
        other, kind = extra.get(path, (0, ""))
        if not any(local.values()) and not other:
            continue
        index = unit_of(path)
        if index is None:
            unmapped.append("%s (%s)" % (path or "top level", kind) if kind else path or "top level")
            continue
        for cell in CELLS:
            totals[index][cell] += local[cell]
        instances.append((path or "(top level)", UNITS[index][0], local))
    if unmapped:
        fail("instances that map to no unit: " + ", ".join(unmapped))

    # units beside their estimates
    rows = []
    sums = {cell: 0 for cell in CELLS}
    for (unit, estimate, _), counts in zip(UNITS, totals):
        for cell in CELLS:
            sums[cell] += counts[cell]
        estimate = estimate or ("", "", "")
        rows.append([unit, lut_equivalents(counts), counts["TRELLIS_FF"], counts["DP16KD"], counts["MULT18X18D"]]
                    + list(estimate))
    rows.append(["Total", lut_equivalents(sums), sums["TRELLIS_FF"], sums["DP16KD"], sums["MULT18X18D"]]
                + list(ESTIMATE_TOTAL))
    return [[number(cell) for cell in row] for row in rows], sums, instances


def hierarchy_totals(path):
    """Whole-design cell counts of the last design hierarchy block of a Yosys log"""
    with open(path) as handle:
        text = handle.read()
    if "=== design hierarchy ===" not in text:
        fail("no design hierarchy in " + path)
    block = text.rsplit("=== design hierarchy ===", 1)[1]
    if block.count("Count including submodules") < 2:
        fail("no design totals in " + path)
    totals = block.rsplit("Count including submodules", 1)[1]
    return {cell: int(count) for count, cell in re.findall(r"^\s+(\d+)\s+(\w+)\s*$", totals, re.M)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="JSON netlist from flow/synth_units.tcl")
    parser.add_argument("--stat-log", help="log of the same synthesis, whose totals the sums must equal")
    parser.add_argument("--flat-log", help="synthesis log of the flattened build, for comparison")
    parser.add_argument("--flat-netlist", help="flattened netlist, for counts by cell name")
    parser.add_argument("--detail", action="store_true", help="also list every instance")
    args = parser.parse_args()

    print("utilisation_units: reading %s" % args.netlist, flush=True)
    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    top = top_module(modules)
    found = {}
    walk(modules, top, "", found)
    print("utilisation_units: %d instances below %s" % (len(found) - 1, top), flush=True)

    rows, sums, instances = unit_table({path: local for path, (local, other, kind) in found.items()},
                                       {path: (other, kind) for path, (local, other, kind) in found.items()})
    print()
    print(table(rows, ["Unit", "LUT4 equivalents", "Flip-flops", "DP16KD", "MULT18X18D",
                       "Estimate LUTs", "Estimate RAMs", "Estimate mults"]))

    # the stat of the same run must give the same totals
    if args.stat_log:
        stat = hierarchy_totals(args.stat_log)
        differ = [cell for cell in CELLS if stat.get(cell, 0) != sums[cell]]
        if differ:
            fail("instance sums differ from the Yosys totals in %s: %s" % (
                args.stat_log, ", ".join("%s %d against %d" % (cell, sums[cell], stat.get(cell, 0)) for cell in differ)))
        print()
        print("utilisation_units: instance sums equal the Yosys totals of %s" % args.stat_log)

    # whole design against the flattened build
    if args.flat_log:
        flat = utilisation.read_counts(args.flat_log)
        print()
        compare = []
        for label, kept, flattened in (
                ("LUT4 equivalents", lut_equivalents(sums), utilisation.lut_equivalents(flat)),
                ("LUT4", sums["LUT4"], flat["LUT4"]),
                ("CCU2C", sums["CCU2C"], flat["CCU2C"]),
                ("TRELLIS_DPR16X4", sums["TRELLIS_DPR16X4"], flat["TRELLIS_DPR16X4"]),
                ("Flip-flops", sums["TRELLIS_FF"], flat["TRELLIS_FF"]),
                ("DP16KD", sums["DP16KD"], flat["DP16KD"]),
                ("MULT18X18D", sums["MULT18X18D"], flat["MULT18X18D"])):
            change = "%+.1f %%" % (100.0 * (kept - flattened) / flattened) if flattened else "n/a"
            compare.append([label, number(kept), number(flattened), change])
        print(table(compare, ["Cell", "Hierarchy kept", "Flattened", "Change"]))

    # the flattened build by cell name, whose totals are the real ones
    if args.flat_netlist:
        print()
        print("utilisation_units: reading %s" % args.flat_netlist, flush=True)
        flat_rows, _, _ = unit_table(flat_instances(args.flat_netlist), {})
        print()
        print(table(flat_rows, ["Unit (flattened, by cell name)", "LUT4 equivalents", "Flip-flops", "DP16KD",
                                "MULT18X18D", "Estimate LUTs", "Estimate RAMs", "Estimate mults"]))

    if args.detail:
        print()
        detail = [[path, unit, number(lut_equivalents(local)), number(local["TRELLIS_FF"]), local["DP16KD"],
                   local["MULT18X18D"]] for path, unit, local in instances]
        print(table(detail, ["Instance", "Unit", "LUT4 equivalents (local)", "Flip-flops", "DP16KD", "MULT18X18D"]))


if __name__ == "__main__":
    main()
