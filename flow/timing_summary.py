#!/usr/bin/env python3
"""Timing and utilisation summary of place and route runs"""

import json
import os
import re
import sys

# clock, its net in the routed design, target in MHz
CLOCKS = {
    "clk_fh": ("clk_fh", 150.0),
    "eclk_fh": ("eclk_fh", 300.0),
    "clk_sdram": ("clk_sdram", 143.0),
    "clk_host": ("usb_clk", 100.0),
    "clk_core": ("clk_core", 50.0),
    "clk_rpt": ("clk_rpt", 150.0),
}
CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL", "IOLOGIC", "SIOLOGIC"]


def clock_name(net):
    name = re.sub(r"^\$glbnet\$", "", net)
    name = re.sub(r"\$TRELLIS_IO_IN$", "", name)
    return name


# An edge clock that reaches only I/O gearing and the clock divider has no
# fabric path for nextpnr to time; the I/O gearing is listed as unchecked by
# the hold check.
EDGE_CLOCKS = {"eclk_fh"}
EDGE_LOADS = {("IOLOGIC", "ECLK"), ("CLKDIVF", "CLKI"), ("TRELLIS_ECLKBUF", "ECLKI")}


def edge_clock_loads(run_dir, net):
    """Cell inputs on an edge clock, from the routed netlist"""
    path = os.path.join(run_dir, "routed.json")
    if not os.path.exists(path):
        path = os.path.join(run_dir, "diagnostic", "routed.json")
    if not os.path.exists(path):
        return None, f"{run_dir}: no routed netlist to read the loads of {net}"
    with open(path) as handle:
        module = next(iter(json.load(handle)["modules"].values()))
    bits = {bit for name, info in module["netnames"].items()
            if name == net or name.startswith(net + "$eclk") for bit in info["bits"]}
    loads = {}
    for cell in module["cells"].values():
        for port, connected in cell["connections"].items():
            if cell["port_directions"].get(port) == "input" and any(bit in bits for bit in connected):
                loads[(cell["type"], port)] = loads.get((cell["type"], port), 0) + 1
    if not loads:
        return None, f"{run_dir}: {net} has no load in the routed netlist"
    other = sorted(set(loads) - EDGE_LOADS)
    if other:
        return None, f"{run_dir}: {net} reaches {other}, which nextpnr does not time"
    return ", ".join(f"{count} {kind}.{port}" for (kind, port), count in sorted(loads.items())), None


def summarise(run_dir):
    path = os.path.join(run_dir, "report.json")
    if not os.path.exists(path):
        return None, [f"{run_dir}: no report.json, the run did not finish"]
    with open(path) as handle:
        report = json.load(handle)
    problems = []
    fmax = {}
    for net, figures in report["fmax"].items():
        fmax[clock_name(net)] = (figures["achieved"], figures["constraint"])
    for clock, (net, target) in CLOCKS.items():
        matches = [name for name in fmax if name == net]
        if not matches and clock in EDGE_CLOCKS:
            loads, problem = edge_clock_loads(run_dir, net)
            if problem:
                problems.append(problem)
            else:
                print(f"{run_dir}: {clock} has no path that nextpnr times, its loads are {loads}")
            continue
        if not matches:
            problems.append(f"{run_dir}: clock {clock} ({net}) has no timed path in the report")
            continue
        achieved, constraint = fmax[matches[0]]
        if constraint + 0.01 < target:
            problems.append(f"{run_dir}: {clock} constrained at {constraint:.2f} MHz, below {target} MHz")
        if achieved < constraint:
            problems.append(f"{run_dir}: {clock} reaches {achieved:.2f} MHz against {constraint:.2f} MHz")
    hold = None
    hold_path = os.path.join(run_dir, "hold.json")
    if not os.path.exists(hold_path):
        problems.append(f"{run_dir}: hold not analysed, no hold.json")
    else:
        with open(hold_path) as handle:
            hold = json.load(handle)
        worst = min((group["worst"] for group in hold["groups"].values()), default=None)
        hold["worst_slack"] = worst
        if hold["result"] != "pass":
            problems.append(f"{run_dir}: hold check result {hold['result']}, worst slack {worst} ns")
    return {"fmax": fmax, "utilization": report["utilization"], "paths": report.get("critical_paths", []),
            "hold": hold}, problems


def main():
    args = sys.argv[1:]
    committed = None
    if args[:1] == ["--committed"]:
        if len(args) < 2:
            sys.exit("usage: timing_summary.py [--committed RUN_DIR] RUN_DIR...")
        committed = args[1]
        args = args[1:]
    runs = args
    if not runs:
        sys.exit("usage: timing_summary.py [--committed RUN_DIR] RUN_DIR...")
    all_problems = []
    print("| Run | " + " | ".join(CLOCKS) + " | hold (ns) |")
    print("|---|" + "---|" * (len(CLOCKS) + 1))
    results = {}
    for run in runs:
        summary, problems = summarise(run)
        all_problems += problems
        results[run] = summary
        if summary is None:
            print(f"| {run} | " + " | ".join("no result" for _ in CLOCKS) + " | no result |")
            continue
        cells = []
        for clock, (net, _) in CLOCKS.items():
            matches = [name for name in summary["fmax"] if name == net]
            if matches:
                achieved, constraint = summary["fmax"][matches[0]]
                cells.append(f"{achieved:.1f} / {constraint:.1f}")
            elif clock in EDGE_CLOCKS:
                cells.append("no fabric path")
            else:
                cells.append("missing")
        hold = summary["hold"]
        if hold is None:
            cells.append("not analysed")
        else:
            cells.append(f"{hold['worst_slack']:.3f}, {hold['result']}" if hold["worst_slack"] is not None
                         else f"no pairs, {hold['result']}")
        print(f"| {os.path.basename(run)} | " + " | ".join(cells) + " |")
    for run, summary in results.items():
        if summary is None:
            continue
        print(f"\nUtilisation of {os.path.basename(run)}:")
        for cell in CELLS:
            if cell in summary["utilization"]:
                used = summary["utilization"][cell]
                print(f"  {cell}: {used['used']} of {used['available']}")
        break
    for problem in all_problems:
        print("fail: " + problem)
    passing = [run for run, summary in results.items() if summary is not None
               and not [p for p in all_problems if p.startswith(run + ":")]]
    print(f"\n{len(passing)} of {len(runs)} runs meet every clock")
    if committed is None:
        sys.exit(0 if len(passing) == len(runs) else 1)

    # release rule: the committed seed and at least one other
    others = [run for run in passing if run != committed]
    print(f"committed run {committed}: {'meets every clock' if committed in passing else 'FAILS'}")
    print(f"other runs meeting every clock: {len(others)}")
    sys.exit(0 if committed in passing and others else 1)

if __name__ == "__main__":
    main()
