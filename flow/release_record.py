#!/usr/bin/env python3
"""Write the record of a release run from its stage logs and result files.

Reads the output of `make release` (the stage lines of flow/stages.py) and the
files that the stages leave in the build folder, and writes one Markdown
record. Every figure is copied from those files; a stage log, a file or a line
that is missing stops the script with FAIL, so the record is never written from
part of a run.
"""

import argparse
import os
import re
import sys

# statistics points of make stats-points and make stats-lengths (N, sigma)
POINTS = [(bins, sigma) for bins in (16, 64, 139, 251) for sigma in (13, 26, 52)]
LENGTHS = [(bins, 13) for bins in (23, 46, 91, 182)]
POINTS_HEADER = r"^\| N \| sigma \| E\[P\] \| THRESHOLD \| .* \| Met \|$"
POINTS_RESULT = r"^points: targets (met at every point|NOT met)$"


def point_rows(points):
    return [r"^\| %d \| %d \| [0-9.]+ \| .* \| (yes|no) \|$" % point for point in points]


MERGE_LINES = [r"^tb-merge: \S+ seed \d+ rec_ready \d+ % jitter \d+: (pass|FAIL)$", r"^tb-merge: \d+ passed, \d+ failed$"]

# stage: patterns of the lines copied from build/stages/<stage>.log (each must match at least once)
STAGE_LINES = {
    "stats-points": [POINTS_HEADER] + point_rows(POINTS) + [POINTS_RESULT],
    "stats-lengths": [POINTS_HEADER] + point_rows(LENGTHS) + [POINTS_RESULT],
    "pin-compare": [r"^compare_pins: (every pin and I/O standard as in release 1\.0|failed with \d+ errors)$"],
    "model-murphi": [r"^murphi \S+: (pass|FAIL).*"],
    "model-murphi-plant": [r"^murphi \S+: (planted fault caught|FAIL).*"],
    "model-murphi-liveness": [r"^murphi \S+: (pass|planted fault caught|FAIL).*"],
    "tb-core-full": [r"^\[\d+/\d+\] \S+ (PASS|FAILED).*", r"^\d+ passed, \d+ failed"],
    "tb-bridge-full": [r"^tb_bridge: (high water|longest stall).*", r"^\d+ passed, \d+ failed"],
    "tb-top-full": [r"^\[\d+/\d+\] \S+ (PASS|FAILED).*"],
    "tb-top-long": [r"^\[\d+/\d+\] \S+ (PASS|FAILED).*"],
    "tb-top-stream": [r"^\[\d+/\d+\] \S+ (PASS|FAILED).*"],
    "tb-top-burst": [r"^\[\d+/\d+\] \S+ (PASS|FAILED).*"],
    "tb-top-switch": [r"^\[\d+/\d+\] \S+ (PASS|FAILED).*"],
    "tb-top-long-plant": [r"^\[\d+/\d+\] \S+ (PASS|FAILED).*"],
    "tb-merge": MERGE_LINES,
    "tb-merge-frac": [r"^tb_merge_frac: \d+ vectors, \d+ saturated, \d+ zero, \d+ errors$", r"^tb_merge_frac: (PASS|FAIL)$"],
    "tb-merge-icarus": MERGE_LINES,
    "tb-merge-plant": [r"^tb-merge-plant: \d+ caught, \d+ missed$"],
    "coverage": [r"^coverage: (PASS|FAIL) line coverage.*"],
    "four-state": [r"^\[\d+/\d+\] \S+ (PASS|FAILED).*"],
    "logic-depth": [r"^logic-depth: .* endpoints over \d+ levels.*"],
    "netlist-smoke": [r"^\[\d+/\d+\] \S+ (PASS|FAILED).*", r"^\d+ passed, \d+ failed"],
    "hold-plant": [r"^hold-plant: .*"],
    "io-budget-check": [r"^io-budget-check: .*"],
    "crossings": [r"^crossings: (PASS|FAIL).*"],
    "io-regs": [r"^check_io_regs: .*"],
    "lvds-termination-full": [r"^check_termination: (termination set on all \d+ fronthaul pairs|failed with \d+ errors)$"],
}

# lines copied from other files of the build folder, after the stage's own lines
FILE_LINES = {
    "netlist-smoke": [
        ("signoff/logs/build_netlist.log", [r"^netlist_tb: .*"]),
        ("signoff/logs/netlist_smoke.log", [r"^check_reports: .*", r"^compare.*"]),
        ("signoff/placed/logs/build_netlist_placed.log", [r"^netlist_tb: stage file .*", r"^cell_library: \d+ cells .*"]),
        ("signoff/placed/logs/netlist_placed_smoke.log", [r"^check_reports: .*", r"^compare.*"]),
    ],
}

# long-run tests and the figures copied from their figures.txt
LONG_RUNS = [
    ("tb-top-stream", "top_long_stream_fast"),
    ("tb-top-stream", "top_long_stream_slow"),
    ("tb-top-burst", "top_long_burst"),
    ("tb-top-burst", "top_long_burst_slow"),
    ("tb-top-switch", "top_long_switch"),
]
LONG_FIGURES = [
    "fronthaul_payload_rate", "sdram_write_rate", "sdram_read_rate", "sdram_busy_efficiency",
    "core_input_ms_max", "slot_to_report_mean", "slot_to_report_max", "report_record_rate",
    "report_peak_payload_rate", "ring_high_water", "burst_drain_time", "replay_fifo_high_water",
    "lane_fifo_high_water", "slots_dropped", "release_errors", "slots_aborted", "simulated_time",
]


def fail(message):
    sys.exit("release_record: FAIL " + message)


def read(path):
    if not os.path.isfile(path):
        fail("%s not found" % path)
    with open(path, errors="replace") as handle:
        return handle.read()


def stage_results(text, stages):
    """Result and wall time of every stage from the stage runner's output."""
    results = {}
    for match in re.finditer(r"^== (\S+): (pass|FAIL)(?: in (\d+) s)?(.*)$", text, flags=re.M):
        name, state, seconds, rest = match.groups()
        results[name] = (state, seconds, rest.strip(" ;,"))
    missing = [name for name in stages if name not in results]
    if missing:
        fail("no result line for stages %s" % ", ".join(missing))
    total = re.search(r"^total (\d+) s$", text, flags=re.M)
    if not total:
        fail("no total line in the stage output")
    return results, int(total.group(1))


def copied_lines(text, patterns, source):
    lines = []
    for pattern in patterns:
        found = [line for line in text.splitlines() if re.match(pattern, line)]
        if not found:
            fail("no line matching %r in %s" % (pattern, source))
        lines.extend(line for line in found if line not in lines)
    return lines


def figures(path):
    values = {}
    for line in read(path).splitlines():
        parts = line.split()
        if len(parts) >= 2:
            values[parts[0]] = " ".join(parts[1:])
    return values


def table_after(text, header, source):
    """The Markdown table that starts with the header line."""
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.startswith(header):
            table = [line]
            for row in lines[index + 1:]:
                if not row.startswith("|") and not row.startswith("build/flow"):
                    break
                if row.startswith("|"):
                    table.append(row)
            return table
    fail("no table %r in %s" % (header, source))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stages-output", required=True, help="what make release printed")
    parser.add_argument("--build", default="build", help="build folder of the run")
    parser.add_argument("--title", default="Release run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--picture", help="copy the committed seed's placement picture here and name it")
    args = parser.parse_args()

    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import stages as stage_list  # the release stage list
    stages = list(stage_list.STAGES["release"])
    output = read(args.stages_output)
    results, total = stage_results(output, stages)
    commit = re.search(r"^commit (\S+)$", output, flags=re.M)
    if not commit or commit.group(1) == "unknown":
        fail("no commit line in %s" % args.stages_output)
    commit = commit.group(1)
    if commit.endswith("-dirty"):
        fail("the run was made on a tree with uncommitted changes (%s)" % commit)
    logs = os.path.join(args.build, "stages")

    out = ["# %s" % args.title, "",
           "Generated by flow/release_record.py from the output of `make release` and the",
           "files that its stages wrote. The run was made on commit %s from a clean" % commit,
           "checkout with an empty build folder.", "",
           "## Stages", "",
           "| Stage | Result | Wall time (s) |", "|---|---|---:|"]
    for name in stages:
        state, seconds, rest = results[name]
        known = re.search(r"listed as a known issue: ([^;]*)", rest)
        note = state if state == "pass" else "FAIL" + (", known issue: %s" % known.group(1) if known else "")
        out.append("| %s | %s | %s |" % (name, note, seconds or ""))
    passed = sum(1 for name in stages if results[name][0] == "pass")
    out += ["", "%d of %d stages passed; the run took %d s (%.1f h) with all stages side by side." %
            (passed, len(stages), total, total / 3600.0), ""]

    out += ["## Lines from the stage logs", ""]
    for name in stages:
        if name not in STAGE_LINES:
            continue
        source = os.path.join(logs, name + ".log")
        lines = copied_lines(read(source), STAGE_LINES[name], source)
        for path, patterns in FILE_LINES.get(name, []):
            path = os.path.join(args.build, path)
            lines += ["", "# from %s" % os.path.relpath(path, args.build)] + copied_lines(read(path), patterns, path)
        out += ["### %s" % name, "", "```"] + lines + ["```", ""]

    out += ["## Long runs", "",
            "From the figures file of each test (build/tbtop/long/<target>/<test>/figures.txt).", "",
            "| Figure | " + " | ".join(test for _, test in LONG_RUNS) + " |",
            "|---|" + "---|" * len(LONG_RUNS)]
    table = {}
    for target, test in LONG_RUNS:
        table[test] = figures(os.path.join(args.build, "tbtop", "long", target, test, "figures.txt"))
    for key in LONG_FIGURES:
        if not any(key in table[test] for _, test in LONG_RUNS):
            fail("figure %s in no long run" % key)
        out.append("| %s | " % key + " | ".join(table[test].get(key, "") for _, test in LONG_RUNS) + " |")
    out.append("")

    source = os.path.join(logs, "pnr-seeds.log")
    seeds = read(source)
    out += ["## Place and route seeds", "", "From build/stages/pnr-seeds.log.", ""]
    out += [row for row in table_after(seeds, "| Run | clk_fh", source) if row.startswith("|")]
    out += [""] + copied_lines(seeds, [r"^fail: .*", r"^\d+ of \d+ runs meet every clock",
                                       r"^committed run .*", r"^other runs meeting every clock.*"]
                               if "fail: " in seeds else
                               [r"^\d+ of \d+ runs meet every clock", r"^committed run .*",
                                r"^other runs meeting every clock.*"], source)
    out += ["", "Hold, worst slack in ns (endpoints) per clock pair and seed:", ""]
    out += table_after(seeds, "| Launch clock | Capture clock", source)
    out += [""] + copied_lines(seeds, [r"^seed\d+: \d+ endpoints, .*"], source) + [""]

    source = os.path.join(logs, "pnr-report.log")
    report = read(source)
    out += ["## Committed seed", "", "From build/stages/pnr-report.log.", ""]
    out += ["```"] + copied_lines(report, [r"^  (TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_IO|EHXPLLL|IOLOGIC|SIOLOGIC): .*"],
                                  source) + ["```", ""]
    out += ["Worst path per clock:", ""] + table_after(report, "| From | To | Total (ns)", source) + [""]
    if args.picture:
        # the committed seed as pnr-seeds named it
        committed = re.search(r"^committed run \S*?seed(\d+)\b", seeds, flags=re.M)
        if not committed:
            fail("no committed run in %s" % os.path.join(logs, "pnr-seeds.log"))
        relative = os.path.join("flow", "seed" + committed.group(1), "placement.png")
        picture = os.path.join(args.build, relative)
        with open(picture if os.path.isfile(picture) else fail("%s not found" % picture), "rb") as source_file:
            data = source_file.read()
        with open(args.picture, "wb") as target_file:
            target_file.write(data)
        out += ["Placement of the committed seed (build/%s): %s" %
                (relative, os.path.relpath(args.picture, os.path.dirname(os.path.abspath(args.out)))), ""]

    source = os.path.join(logs, "utilisation-units.log")
    units = read(source)
    out += ["## Utilisation per unit", "", "From build/stages/utilisation-units.log.", ""]
    out += table_after(units, "| Unit | LUT4 equivalents", source) + [""]

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print("release_record: wrote %s, %d of %d stages passed" % (args.out, passed, len(stages)))


if __name__ == "__main__":
    main()
