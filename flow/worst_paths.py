#!/usr/bin/env python3
"""Worst path of every clock from a nextpnr report"""

import argparse
import json
import re
import sys


def short(name, width=70):
    name = re.sub(r"^\$glbnet\$", "", name)
    return name if len(name) <= width else name[:width - 3] + "..."


def print_resets(report, name):
    nets = report.get("detailed_net_timings")
    if not nets:
        sys.exit("worst_paths: no detailed_net_timings in " + name)
    globals_ = [net for net in nets if net["net"].startswith("reset_global_")]
    if not globals_:
        sys.exit("worst_paths: no reset_global net in " + name)

    # The net into each DCCA is not in nextpnr's report, so only the global
    # net from the DCCA to the flip-flops is listed.
    print("| Reset global | Loads | DCCA to the nearest load (ns) | DCCA to the farthest load (ns) |")
    print("|---|---|---|---|")
    for net in sorted(globals_, key=lambda item: item["net"]):
        delays = [endpoint["delay"] for endpoint in net["endpoints"]]
        if not delays:
            sys.exit("worst_paths: no loads on " + net["net"])
        nearest = min(min(delay) if isinstance(delay, list) else delay for delay in delays)
        farthest = max(max(delay) if isinstance(delay, list) else delay for delay in delays)
        print(f"| {net['net']} ({net['driver']}) | {len(delays)} | {nearest:.2f} | {farthest:.2f} |")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json written with --detailed-timing-report")
    parser.add_argument("--cross", action="store_true", help="list the cross-domain paths too")
    parser.add_argument("--resets", action="store_true", help="list the routed delays of the reset globals")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    if args.resets:
        print_resets(report, args.report)
        return
    paths = report.get("critical_paths")
    if not paths:
        sys.exit("worst_paths: no critical paths in " + args.report)

    # one row per path: totals by kind, LUT levels, ends
    print("| From | To | Total (ns) | Logic | Routing | LUTs | Longest net (ns) | Start | End |")
    print("|---|---|---|---|---|---|---|---|---|")
    shown = 0
    for path in paths:
        same_clock = path["from"] == path["to"]
        if not same_clock and not args.cross:
            continue
        steps = path["path"]
        if not steps:
            sys.exit("worst_paths: empty path in " + args.report)
        totals = {"clk-to-q": 0.0, "source": 0.0, "logic": 0.0, "routing": 0.0, "setup": 0.0}
        for step in steps:
            if step["type"] not in totals:
                sys.exit("worst_paths: unknown step type " + step["type"])
            totals[step["type"]] += step["delay"]
        luts = sum(1 for step in steps if step["type"] == "logic" and step["to"]["port"] == "F")
        longest = max((step["delay"] for step in steps if step["type"] == "routing"), default=0.0)
        total = sum(totals.values())
        start = steps[0]["from"]
        end = steps[-1]["to"]
        print(f"| {short(path['from'], 40)} | {short(path['to'], 40)} | {total:.2f} | "
              f"{totals['clk-to-q'] + totals['logic'] + totals['setup']:.2f} | {totals['routing'] + totals['source']:.2f} | {luts} | "
              f"{longest:.2f} | {short(start['cell'])}.{start['port']} ({start['loc'][0]},{start['loc'][1]}) | "
              f"{short(end['cell'])}.{end['port']} ({end['loc'][0]},{end['loc'][1]}) |")
        shown += 1
    if shown == 0:
        sys.exit("worst_paths: no path of one clock in " + args.report)


if __name__ == "__main__":
    main()
