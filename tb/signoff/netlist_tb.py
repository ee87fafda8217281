#!/usr/bin/python3
"""Write the top-level testbench with its probes moved off the chip."""

import argparse
import json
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


# Core nets that each stage file's records are taken from, slot numbers included
BANK = ["u_core.u_back.start_occasion", "u_core.u_back.next_bank", "u_core.u_back.event_desc"]
STAGE_PROBES = {
    "corr.hex": ["u_core.occ_start", "u_core.occ_desc"] +
                ["u_core.u_corr." + name for name in ("y_valid", "y_occ", "y_antenna", "y_bin", "y_re", "y_im")],
    "lanes.hex": ["u_core.bank_full", "u_core.bank_full_id", "u_core.bank_full_desc"] +
                 ["u_core." + name for name in ("drain_valid", "drain_bank", "drain_beam", "drain_bin",
                                                "drain_out_valid", "drain_re", "drain_im")],
    "ifft.hex": BANK + ["u_core.u_back.u_ifft." + name
                        for name in ("out_valid", "out_bank", "out_beam", "out_pos", "out_re", "out_im")],
    "profile.hex": BANK + ["u_core.u_back.u_power." + name
                           for name in ("out_valid", "out_bank", "out_beam", "out_cell", "out_power")],
    "floor.hex": BANK + ["u_core.u_back.u_profile." + name
                         for name in ("floor_valid", "floor_bank", "floor_beam", "floor_own", "floor_used",
                                      "floor_threshold")],
    "cand.hex": BANK + ["u_core.u_back.u_profile." + name
                        for name in ("cand_valid", "cand_bank", "cand_beam", "cand_rank", "cand_report",
                                     "cand_cell", "cand_pm", "cand_p0", "cand_pp", "cand_floor")],
}

# Probe nets that decide no stage file of the normal test. The core reset only
# clears partial beams, and the normal test never resets the core once the
# probes are open.
OTHER_PROBES = {
    "u_core.rst_n": "partial beams are not dropped on a core reset",
    "u_core.rf_valid": "read by the trace tests only",
    "u_core.rf_ready": "read by the trace tests only",
    "u_core.rf_data": "read by the trace tests only",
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


def driven_names(path):
    """Net names of the JSON netlist whose every bit has a driver: a cell output,
    an input port or a constant. Synthesis can keep a name as a bare declaration
    after the logic behind it was remapped, and such a net reads zero."""
    with open(path) as handle:
        design = json.load(handle)
    # Yosys writes an attribute value as a string of binary digits
    tops = [module for module in design["modules"].values()
            if int(str(module.get("attributes", {}).get("top", "0")), 2) != 0]
    if len(tops) != 1:
        sys.exit("netlist_tb: FAIL %s has %d top modules" % (path, len(tops)))
    top = tops[0]
    driven = set()
    for port in top["ports"].values():
        if port["direction"] in ("input", "inout"):
            driven.update(bit for bit in port["bits"] if isinstance(bit, int))
    for cell in top["cells"].values():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) in ("output", "inout"):
                driven.update(bit for bit in bits if isinstance(bit, int))
    names = set()
    for name, net in top["netnames"].items():
        if all(not isinstance(bit, int) or bit in driven for bit in net["bits"]):
            names.add(name)
    return names


PROBE_REF = r"`(CORE|BACK)((?:\.\w+)+)"
RTL_ONLY = r"^`ifndef NETLIST_SIM\n.*?^`endif // NETLIST_SIM\n"


def flat_name(macro, path):
    return ("u_core" if macro == "CORE" else "u_core.u_back") + path


def probe_nets(text):
    """Flat names of the core nets that the testbench's probes read, define lines left out."""
    body = re.sub(r"^`define .*$", "", text, flags=re.M)
    return sorted({flat_name(macro, path) for macro, path in re.findall(PROBE_REF, body)})


def point_at_netlist(text, names, kept, lost):
    """Point each core probe at its net if it survived synthesis, else at a zero."""
    def replace(match):
        macro, path = match.group(1), match.group(2)
        flat = flat_name(macro, path)
        if flat in names:
            kept.add(flat)
            return "u_dut.\\%s " % flat
        lost.add(flat)
        return "u_probes.zero"

    return re.sub(PROBE_REF, replace, text)


def stage_decision(text, driven):
    """(stage file, probe nets without a driver) for every file that the bench writes."""
    written = re.findall(r'open_dump\(\w+, "([\w.]+)"', text)
    if sorted(written) != sorted(STAGE_PROBES):
        sys.exit("netlist_tb: FAIL the bench writes %s, the stage table names %s"
                 % (" ".join(written), " ".join(sorted(STAGE_PROBES))))
    probes = set(probe_nets(text))
    listed = {net for nets in STAGE_PROBES.values() for net in nets} | set(OTHER_PROBES)
    if probes != listed:
        sys.exit("netlist_tb: FAIL probe nets missing from the stage table: %s; in the table but not read: %s"
                 % (" ".join(sorted(probes - listed)) or "none", " ".join(sorted(listed - probes)) or "none"))
    return [(name, sorted(set(STAGE_PROBES[name]) - driven)) for name in written]


def driving_net(netlist, net):
    """The name that the cells use for a net that write_verilog assigns from another name."""
    pattern = re.compile(r"^\s*assign %s = (\\\S+ (?:\[\d+\])?|[A-Za-z_]\w*(?:\[\d+\])?);$"
                         % re.escape(net.strip()))
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                return match.group(1).strip()
    return net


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
    parser.add_argument("--json", help="the same netlist in Yosys JSON, to keep only probe nets with a driver")
    parser.add_argument("--require", action="append", default=[], metavar="NET",
                        help="probe net that must have a driver in the netlist, or the bench is not written")
    parser.add_argument("--list-probes", metavar="FILE",
                        help="only write the flat names of the probed core nets to FILE, for synthesis to keep")
    parser.add_argument("--require-listed", metavar="FILE",
                        help="every net named in FILE must have a driver in the netlist")
    parser.add_argument("--stages", metavar="FILE",
                        help="write to FILE which stage files have every probe net driven (needs --json)")
    parser.add_argument("--include-dir", action="append", default=["tb/core", "tb/top"],
                        help="folder of the testbench's include files")
    args = parser.parse_args()
    source, target = args.source, args.target
    text = open(source).read()

    if args.list_probes:
        nets = probe_nets(re.sub(RTL_ONLY, "", inline_includes(text, args.include_dir), flags=re.M | re.S))
        if not nets:
            sys.exit("netlist_tb: FAIL no core probes found in %s" % source)
        with open(args.list_probes, "w") as handle:
            handle.write("".join(net + "\n" for net in nets))
        print("netlist_tb: %d probe nets listed in %s" % (len(nets), args.list_probes))
        return
    if args.require_listed:
        args.require += open(args.require_listed).read().split()
    if args.stages and not (args.netlist and args.json):
        sys.exit("netlist_tb: FAIL --stages needs --netlist and --json")

    # read the stage probes from the netlist wherever their nets survived
    if args.netlist:
        names = netlist_names(args.netlist)
        if not names:
            sys.exit("netlist_tb: FAIL no wires found in %s" % args.netlist)
        if args.json:
            driven = driven_names(args.json)
            undriven = sorted(name for name in names - driven if name.startswith("u_core."))
            names &= driven
            print("netlist_tb: %d core net names declared without a driver" % len(undriven))
        text = inline_includes(text, args.include_dir)

        # decide the stage files to compare before the probes are rewritten
        if args.stages:
            decision = stage_decision(re.sub(RTL_ONLY, "", text, flags=re.M | re.S), names)
            with open(args.stages, "w") as handle:
                handle.write("# Generated by tb/signoff/netlist_tb.py from %s\n" % args.json)
                for name, nets in decision:
                    handle.write("compare %s\n" % name if not nets else "leave %s %s\n" % (name, " ".join(nets)))
            for name, nets in decision:
                if nets:
                    print("netlist_tb: stage file %s left out, no driver for %s" % (name, ", ".join(nets)))
                else:
                    print("netlist_tb: stage file %s compared, every probe net driven" % name)

        kept, lost = set(), set()
        text = point_at_netlist(text, names, kept, lost)
        if "u_core.clk" not in names:
            sys.exit("netlist_tb: FAIL the netlist has no u_core.clk for the probes")
        # An escaped name needs its closing space, which a define would lose.
        text = text.replace("`PROBE_CLK", "u_dut.\\u_core.clk ")
        print("netlist_tb: %d probe nets read from the netlist" % len(kept))
        for flat in sorted(lost):
            note = " (%s)" % OTHER_PROBES[flat] if flat in OTHER_PROBES else ""
            print("netlist_tb: %s removed or renamed by synthesis, probe reads zero%s" % (flat, note))
        if "u_core.occ_start" in lost:
            text = "`define NETLIST_NO_OCC_START\n" + text
            print("netlist_tb: no occasion-start net, so the stop on a stream without occasions is left out")
        needed = sorted(set(args.require) - kept)
        if needed:
            sys.exit("netlist_tb: FAIL required probe nets without a driver in the netlist: %s"
                     % ", ".join(needed))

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
    text, dropped = re.subn(RTL_ONLY, "", text, flags=re.M | re.S)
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
        # Force the net that the cells read, because write_verilog connects them to one
        # name per net and assigns every other name from it.
        if args.netlist:
            driver = driving_net(args.netlist, net)
            if driver != net.strip():
                print("netlist_tb: plant %s forces %s, which drives %s" % (name, driver, net))
                net = driver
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
