#!/usr/bin/python3
"""Write the four-state checker of prach_top's outputs and unit handshakes."""

import argparse
import re
import sys

# domain resets of the top level and the clock each is released on
DOMAINS = {
    "por_rst_n": "clk_host",
    "rst_host_n": "clk_host",
    "rst_fh_n": "clk_fh",
    "rst_sdram_n": "clk_sdram",
    "rst_core_n": "clk_core",
    "rst_rpt_n": "clk_rpt",
}

# output ports of the chip: domain resets, and the I/O cell of each bidirectional bus
OUTPUTS = {
    "rpt_p": ["rst_rpt_n"],
    "sd_clk": ["rst_sdram_n"], "sd_cke": ["rst_sdram_n"], "sd_cs_n": ["rst_sdram_n"],
    "sd_ras_n": ["rst_sdram_n"], "sd_cas_n": ["rst_sdram_n"], "sd_we_n": ["rst_sdram_n"],
    "sd_ba": ["rst_sdram_n"], "sd_a": ["rst_sdram_n"], "sd_dqm": ["rst_sdram_n"],
    "usb_rd_n": ["rst_host_n"], "usb_wr_n": ["rst_host_n"], "usb_oe_n": ["rst_host_n"],
    "usb_siwu_n": ["rst_host_n"], "usb_reset_n": ["rst_host_n"], "usb_wakeup_n": ["rst_host_n"],
    "usb_gpio": ["rst_host_n"],
    "led_n": ["rst_host_n", "rst_fh_n", "rst_sdram_n", "rst_core_n", "rst_rpt_n"],
}
BUSES = {
    "sd_dq": ("u_bridge.u_dq_pins", ["rst_sdram_n"]),
    "usb_data": ("u_host.u_io_data", ["rst_host_n"]),
    "usb_be": ("u_host.u_io_be", ["rst_host_n"]),
}

HANDSHAKE = re.compile(r"(valid|ready|req|ack)")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def matching(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parentheses")


def connections(body):
    """Named port connections as {port: expression}."""
    ports = {}
    index = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(body, index)
        if not match:
            return ports
        end = matching(body, match.end() - 1)
        ports[match.group(1)] = body[match.end():end - 1].strip()
        index = end


def instances(text):
    """(path, module, connections) of every instance, generate loops unrolled."""
    found = []
    loops = []
    for match in re.finditer(r"for\s*\(\s*genvar\s+(\w+)\s*=\s*(\d+)\s*;\s*\w+\s*<\s*(\d+)\s*;[^)]*\)\s*"
                             r"begin\s*:\s*(\w+)", text):
        depth, index = 1, match.end()
        while depth:
            word = re.compile(r"\b(begin|end)\b").search(text, index)
            depth += 1 if word.group(1) == "begin" else -1
            index = word.end()
        loops.append((match.end(), index, match.group(4), int(match.group(2)), int(match.group(3))))
    pattern = re.compile(r"\b([A-Za-z_]\w*)\s*(#\s*\()?")
    index = 0
    while True:
        match = pattern.search(text, index)
        if not match:
            return found
        index = match.end()
        module = match.group(1)
        after = match.end()
        if match.group(2):
            after = matching(text, match.end() - 1)
        name = re.compile(r"\s*([A-Za-z_]\w*)\s*\(").match(text, after)
        if not name or module in ("module", "assign", "if", "for", "always_ff", "always_comb"):
            continue
        end = matching(text, name.end() - 1)
        if not re.compile(r"\s*;").match(text, end):
            continue
        ports = connections(text[name.end():end - 1])
        if not ports:
            continue
        loop = [item for item in loops if item[0] <= match.start() < item[1]]
        if loop:
            _, _, label, first, last = loop[0]
            for value in range(first, last):
                found.append(("%s[%d].%s" % (label, value, name.group(1)), module, ports))
        else:
            found.append((name.group(1), module, ports))
        index = end


def port_domains(ports):
    """Reset nets of an instance, by the prefix of the reset port's name."""
    by_prefix = {}
    for port, expression in ports.items():
        if expression not in DOMAINS:
            continue
        named = re.match(r"rst_(\w+)_n$", port) or re.match(r"(\w+)_rst_n$", port)
        if named:
            by_prefix[named.group(1)] = expression
        elif port == "rst_n":
            by_prefix[""] = expression
    return by_prefix


def domain_of(port, by_prefix):
    for prefix, net in by_prefix.items():
        if prefix and port.startswith(prefix + "_"):
            return [net]
    if "" in by_prefix:
        return [by_prefix[""]]
    nets = sorted(set(by_prefix.values()))
    return nets


def top_ports(text):
    header = text[text.index("module prach_top"):text.index(");")]
    ports = []
    for match in re.finditer(r"\b(input|output|inout)\s+wire\s*(\[[^\]]*\])?\s*(\w+)", header):
        ports.append((match.group(1), match.group(3)))
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True, help="table of the signals checked")
    parser.add_argument("--dut", default="tb_four_state.u_dut")
    parser.add_argument("--done", default="tb_four_state.accesses_done",
                        help="testbench flag that its own sequence finished")
    args = parser.parse_args()
    text = strip_comments(open(args.top).read())

    # signals and their domains
    signals = []
    for direction, port in top_ports(text):
        if direction == "input":
            continue
        if port in BUSES:
            cell, resets = BUSES[port]
            signals.append(("bus", port, "%s.%s" % (args.dut, cell), resets))
        elif port in OUTPUTS:
            signals.append(("output", port, "%s.%s" % (args.dut, port), OUTPUTS[port]))
        else:
            sys.exit("four_state: FAIL output %s has no domain in the table" % port)
    units = 0
    for path, module, ports in instances(text):
        by_prefix = port_domains(ports)
        checked = [port for port in ports if HANDSHAKE.search(port)]
        if not checked:
            continue
        units += 1
        for port in checked:
            resets = domain_of(port, by_prefix)
            if not resets:
                sys.exit("four_state: FAIL %s.%s has no domain reset" % (path, port))
            signals.append(("port", "%s.%s" % (path, port), "%s.%s.%s" % (args.dut, path, port), resets))
    if units == 0:
        sys.exit("four_state: FAIL no unit instance found in %s" % args.top)

    # checker
    out = ["// Generated by tb/signoff/four_state.py from %s" % args.top, "",
           "`timescale 1ns/1ps", "", "module four_state_check;", ""]
    out.append("  // cycles since each domain's reset was released")
    for reset, clock in DOMAINS.items():
        out.append("  int unsigned released_%s = 0;" % reset)
        out.append("  always @(posedge %s.%s or negedge %s.%s)" % (args.dut, clock, args.dut, reset))
        out.append("    if (%s.%s !== 1'b1) released_%s = 0;" % (args.dut, reset, reset))
        out.append("    else if (released_%s < 32'hffff_ffff) released_%s++;" % (reset, reset))
    out.append("")
    out.append("  int unsigned errors = 0;")
    out.append("  int unsigned samples [%d];" % len(signals))
    out.append("  bit reported [%d];" % len(signals))
    out.append("  initial foreach (samples[i]) begin samples[i] = 0; reported[i] = 1'b0; end")
    out.append("")
    out.append("  task automatic unknown(input int index, input string name, input string value);")
    out.append("    errors++;")
    out.append("    if (!reported[index]) begin")
    out.append("      reported[index] = 1'b1;")
    out.append("      $display(\"%0t four_state: ERROR %s is %s\", $realtime, name, value);")
    out.append("    end")
    out.append("  endtask")
    out.append("")
    out.append("  // sample each signal on the clocks of its domains")
    rows = []
    for index, (kind, name, path, resets) in enumerate(signals):
        ready = " && ".join("released_%s > 10" % reset for reset in resets)
        clocks = sorted(set(DOMAINS[reset] for reset in resets))
        event = " or ".join("posedge %s.%s" % (args.dut, clock) for clock in clocks)
        out.append("  always @(%s)" % event)
        out.append("    if (%s) begin" % ready)
        out.append("      samples[%d]++;" % index)
        if kind == "bus":
            out.append("      if ($isunknown(%s.pad_tristate))" % path)
            out.append("        unknown(%d, \"%s output enable\", $sformatf(\"%%b\", %s.pad_tristate));"
                       % (index, name, path))
            out.append("      else if ($isunknown(%s.pad_out & ~%s.pad_tristate))" % (path, path))
            out.append("        unknown(%d, \"%s while driven\", $sformatf(\"%%b\", %s.pad_out));"
                       % (index, name, path))
        else:
            out.append("      if ($isunknown(%s))" % path)
            out.append("        unknown(%d, \"%s\", $sformatf(\"%%b\", %s));" % (index, name, path))
        out.append("    end")
        rows.append((kind, name, ", ".join(resets), ", ".join(clocks)))
    out.append("")
    out.append("  // end the run and judge")
    out.append("  int unsigned limit_us = 600;")
    out.append("  int unsigned unsampled;")
    out.append("  initial begin")
    out.append("    void'($value$plusargs(\"four_state_us=%d\", limit_us));")
    out.append("    while (%s !== 1'b1 && $realtime < limit_us * 1us)" % args.done)
    out.append("      #1us;")
    out.append("    unsampled = 0;")
    for reset in DOMAINS:
        out.append("    $display(\"four_state: %s released for %%0d cycles\", released_%s);" % (reset, reset))
    for index, (kind, name, path, resets) in enumerate(signals):
        out.append("    if (samples[%d] == 0) begin unsampled++; "
                   "$display(\"four_state: ERROR %s never sampled out of reset\"); end" % (index, name))
    out.append("    if (%s !== 1'b1) begin errors++; "
               "$display(\"four_state: ERROR the testbench sequence did not finish\"); end" % args.done)
    out.append("    $display(\"four_state: %0d signals, %0d unknown samples, %0d signals never sampled\",")
    out.append("             %d, errors, unsampled);" % len(signals))
    out.append("    if (errors != 0 || unsampled != 0)")
    out.append("      $fatal(1, \"four_state: FAIL\");")
    out.append("    $display(\"four_state: PASS after %0.1f us\", $realtime / 1000.0);")
    out.append("    $finish;")
    out.append("  end")
    out.append("")
    out.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    with open(args.list, "w") as handle:
        handle.write("kind\tsignal\tresets\tclocks\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print("four_state: %d signals (%d outputs, %d unit ports of %d instances) written to %s"
          % (len(signals), sum(1 for s in signals if s[0] != "port"),
             sum(1 for s in signals if s[0] == "port"), units, args.out))


if __name__ == "__main__":
    main()
