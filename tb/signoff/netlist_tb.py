#!/usr/bin/python3
"""Write the top-level testbench with its probes moved off the chip."""

import argparse
import os
import re
import sys

PROBES = {
    "CORE": "u_probes",
    "BACK": "u_probes.u_back",
    "PROBE_CLK": "u_probes.clk",
    "HOST_RESET": "u_probes.host_reset",
    "RESET_IN_SDRAM": "u_probes.reset_in",
    "RESET_IN_CORE": "u_probes.reset_in",
    "RESET_IN_RPT": "u_probes.reset_in",
    "RESET_SDRAM": "u_probes.reset_out",
    "RESET_CORE": "u_probes.reset_out",
    "RESET_RPT": "u_probes.reset_out",
}


def netlist_names(path):
    """Wire names that the flat netlist declares."""
    names = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:wire|reg)\s*(?:\[\d+:\d+\])?\s*\\(\S+)\s*;", line)
            if match:
                names.add(match.group(1))
    return names


def point_at_netlist(text, names, kept, lost):
    """Point each core probe at its net if it survived synthesis, else at a zero."""
    def replace(match):
        macro, path = match.group(1), match.group(2)
        flat = ("u_core" if macro == "CORE" else "u_core.u_back") + path
        if flat in names:
            kept.add(flat)
            return "u_dut.\\%s " % flat
        lost.add(flat)
        return "u_probes.zero"

    return re.sub(r"`(CORE|BACK)((?:\.\w+)+)", replace, text)


def inline_includes(text, folders):
    """Replace each include line by the file's text, so its probes can be rewritten too."""
    def replace(match):
        for folder in folders:
            path = os.path.join(folder, match.group(2))
            if os.path.isfile(path):
                return "%s// %s, read from the netlist\n%s" % (match.group(1), match.group(2),
                                                               open(path).read())
        sys.exit("netlist_tb: FAIL include %s not found in %s" % (match.group(2), " ".join(folders)))

    return re.sub(r'^(\s*)`include "([\w.]+)"\s*$', replace, text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--stuck", help="netlist net held at --stuck-value under +plant_stuck")
    parser.add_argument("--stuck-value", default="1'b0")
    parser.add_argument("--plant", nargs=2, action="append", default=[], metavar=("NAME", "NET"),
                        help="netlist net held at --stuck-value under +plant_NAME")
    parser.add_argument("--netlist", help="flat netlist whose surviving core nets the stage probes read")
    parser.add_argument("--include-dir", action="append", default=["tb/core", "tb/top"],
                        help="folder of the testbench's include files")
    args = parser.parse_args()
    source, target = args.source, args.target
    text = open(source).read()

    # read the stage probes from the netlist wherever their nets survived
    if args.netlist:
        names = netlist_names(args.netlist)
        if not names:
            sys.exit("netlist_tb: FAIL no wires found in %s" % args.netlist)
        text = inline_includes(text, args.include_dir)
        kept, lost = set(), set()
        text = point_at_netlist(text, names, kept, lost)
        if "u_core.clk" not in names:
            sys.exit("netlist_tb: FAIL the netlist has no u_core.clk for the probes")
        # An escaped name needs its closing space, which a define would lose.
        text = text.replace("`PROBE_CLK", "u_dut.\\u_core.clk ")
        print("netlist_tb: %d probe nets read from the netlist" % len(kept))
        for flat in sorted(lost):
            print("netlist_tb: %s removed or renamed by synthesis, probe reads zero" % flat)

    # redefine every probe point
    seen = set()

    def replace(match):
        seen.add(match.group(1))
        return "`define %s %s" % (match.group(1), PROBES[match.group(1)])

    text = re.sub(r"^`define (%s) .*$" % "|".join(PROBES), replace, text, flags=re.M)
    missing = set(PROBES) - seen
    if missing:
        sys.exit("netlist_tb: FAIL no define for %s in %s" % (", ".join(sorted(missing)), source))

    # Drop the RTL-only monitors of the long and trace tests, which watch nets
    # that synthesis does not keep. The smoke test runs neither.
    text, dropped = re.subn(r"^`ifndef NETLIST_SIM\n.*?^`endif // NETLIST_SIM\n", "", text, flags=re.M | re.S)
    print("netlist_tb: %d RTL-only monitor blocks left out" % dropped)

    # no reference into the chip may remain
    inside = re.findall(r"u_dut\.\w+", text)
    if inside:
        sys.exit("netlist_tb: FAIL references into the chip remain: %s" % ", ".join(sorted(set(inside))))

    # add the probe points next to the chip
    text, count = re.subn(r"^(\s*)prach_top u_dut \(", r"\1netlist_probes u_probes ();\n\n\1prach_top u_dut (",
                          text, flags=re.M)
    if count != 1:
        sys.exit("netlist_tb: FAIL no single prach_top instance in %s" % source)
    # optional stuck-at faults on netlist nets, to show that the comparisons fail
    plants = list(args.plant)
    if args.stuck:
        plants.insert(0, ("stuck", args.stuck))
    for name, net in plants:
        plant = ("\n  initial\n    if ($test$plusargs(\"plant_%s\")) begin\n"
                 "      $display(\"tb_top: planted stuck-at %s on %s\");\n"
                 "      force u_dut.%s = %s;\n    end\n\nendmodule" %
                 (name, args.stuck_value, net.replace("\\", "\\\\"), net, args.stuck_value))
        text, count = re.subn(r"^endmodule\s*$", lambda match: plant, text, count=1, flags=re.M)
        if count != 1:
            sys.exit("netlist_tb: FAIL no endmodule in %s" % source)

    with open(target, "w") as handle:
        handle.write("// Generated by tb/signoff/netlist_tb.py from %s\n" % source)
        handle.write(text)
    print("netlist_tb: wrote %s" % target)


if __name__ == "__main__":
    main()
