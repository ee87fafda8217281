#!/usr/bin/env python3
"""Routed figures of the external interfaces"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_check import REGISTER_CLOCKS, Clocks  # noqa: E402
from sdf_timing import Graph, Routed, Sdf, TimingError, lpf_frequencies  # noqa: E402

NOT_MODELED = "not available"
IO_LOGIC = ("IOLOGIC", "SIOLOGIC")

# routed rows of the specification's interface budgets, in its order
BUDGET_ROWS = [
    "clk_sdram_out phase after clk_sdram",
    "PLL A to the sd_clk ODDRX1F clock pin",
    "sd_clk I/O cell to pad",
    "PLL A to the command I/O register clock pins",
    "command I/O cell to pad",
    "dq write data, PLL A to pad through the fabric flops",
    "dq output enable, PLL A to pad through the fabric flops",
    "clk_sdram_rd phase after clk_sdram",
    "PLL A to the dq input register clock pins",
    "dq pad to I/O cell",
    "PLL A through the dq input registers to the clk_sdram flops",
    "fh_clk_p pad to the IDDRX2F ECLK pins",
    "fh_clk_p pad to the IDDRX2F CLK pins through CLKDIVF",
    "fh_data pad to I/O cell",
    "DELAYF output to IDDRX2F DI",
    "usb_clk pad to the I/O register clock pins",
    "USB input pad to I/O cell",
    "USB I/O cell to output pad",
    "PLL B to the ODDRX1F clock pins",
    "report lane I/O cell to pad",
]


def say(text):
    print(text, flush=True)


class Interfaces:
    def __init__(self, routed, graph, clocks):
        self.routed = routed
        self.graph = graph
        self.clocks = clocks
        self.pads = {}
        for cell, info in routed.cells.items():
            if info["type"] == "TRELLIS_IO":
                port = routed.port_of_pad(cell)
                if port:
                    self.pads[port] = cell
        self.missing = []

    def ports(self, pattern):
        found = sorted((port for port in self.pads if re.fullmatch(pattern, port)), key=natural)
        if not found:
            self.missing.append(pattern)
        return found

    def io_logic(self, pad):
        """I/O logic cell beside a pad, found through the pad's SDF nets"""
        for sink, _, _, _ in self.graph.fanout.get((pad, "O"), ()):
            if self.routed.cells[sink[0]]["type"] in IO_LOGIC:
                return sink[0]
        for port in ("IOLDO", "IOLTO"):
            for driver, _, _, _ in self.graph.fanin.get((pad, port), ()):
                if self.routed.cells[driver[0]]["type"] in IO_LOGIC:
                    return driver[0]
        return None

    def net(self, sink):
        result = self.graph.net_delay(sink)
        return None if result is None else result[1:]

    def clock_at(self, cell, port):
        pin = self.clocks.trace(cell, port)
        if pin is None:
            raise TimingError(f"{cell}.{port} has no clock")
        return pin

    def arc(self, cell, source, target):
        return self.graph.cell_arcs.get(cell, {}).get((source, target))


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def span(values):
    values = [value for value in values if value is not None]
    if not values:
        return None
    return min(value[0] for value in values), max(value[1] for value in values)


def via(pin):
    """Cells along a traced clock path"""
    names = []
    for segment, low, high in pin["segments"]:
        if len(segment) == 3:
            names.append(segment[0])
    return ", ".join(names) or "direct"


class Table:
    def __init__(self, title):
        self.title = title
        self.rows = []

    def add(self, path, count, figures, note=""):
        self.rows.append((path, count, figures, note))

    def lines(self):
        out = [f"## {self.title}", "", "| Path | Bits | Min (ns) | Max (ns) | Note |", "|---|---|---|---|---|"]
        for path, count, figures, note in self.rows:
            if figures is None:
                out.append(f"| {path} | {count} | {NOT_MODELED} | {NOT_MODELED} | {note} |")
            else:
                out.append(f"| {path} | {count} | {figures[0]:.3f} | {figures[1]:.3f} | {note} |")
        return out + [""]


def clock_rows(table, interfaces, label, cells, port):
    pins = [interfaces.clock_at(cell, port) for cell in cells]
    if not pins:
        table.add(label, 0, None, "no cells found")
        return 0, None
    figures = span([(pin["low"], pin["high"]) for pin in pins])
    table.add(label, len(pins), figures, f"{pins[0]['clock']} through {via(pins[0])}")
    return len(pins), figures


def input_rows(table, interfaces, label, pads):
    nets = [interfaces.net((interfaces.io_logic(pad), "PADDI")) for pad in pads if interfaces.io_logic(pad)]
    table.add(f"{label}: input buffer and package", len(pads), None, "nextpnr has no pad or buffer delay")
    table.add(f"{label}: pad to I/O cell (PADDI)", len(nets), span(nets))
    table.add(f"{label}: I/O cell input to register", len(nets), None, "no PADDI arc or check in the SDF")
    return len(nets), span(nets)


def output_rows(table, interfaces, label, pads, pin="IOLDO"):
    nets = [interfaces.net((pad, pin)) for pad in pads]
    table.add(f"{label}: I/O register clock to output", len(pads), None, "no clock-to-output arc in the SDF")
    table.add(f"{label}: I/O cell to pad ({pin})", len([n for n in nets if n]), span(nets))
    table.add(f"{label}: output buffer and package", len(pads), None, "nextpnr has no pad or buffer delay")
    return len([n for n in nets if n]), span(nets)


def fabric_output_rows(table, interfaces, label, pads, pin):
    """Fabric flop to pad: clock insertion, clock to Q and the routed net"""
    totals, missing = [], 0
    for pad in pads:
        net = interfaces.graph.net_delay((pad, pin))
        if net is None:
            missing += 1
            continue
        (driver, driver_port), low, high = net
        if interfaces.routed.cells[driver]["type"] != "TRELLIS_FF":
            missing += 1
            continue
        clock = interfaces.clock_at(driver, "CLK")
        arc = interfaces.arc(driver, "CLK", driver_port)
        if arc is None:
            missing += 1
            continue
        totals.append((clock["low"] + arc[0] + low, clock["high"] + arc[1] + high))
    note = "clock insertion, clock to Q and net" + (f"; {missing} pads not driven by a timed flop" if missing else "")
    table.add(f"{label}: fabric flop clock pin to pad ({pin})", len(totals), span(totals), note)
    return len(totals), span(totals)


def phase(clocks, name, reference):
    first, second = clocks.clocks.get(name), clocks.clocks.get(reference)
    if not first or not second or first.period is None or first.family != second.family:
        return None
    value = (first.offset - second.offset) % first.period
    return value, value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True, help="SDF written by nextpnr --sdf")
    parser.add_argument("--netlist", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--lpf", required=True, help="constraints with the clock frequencies")
    parser.add_argument("--report", help="write the tables in Markdown to this file")
    parser.add_argument("--rows", help="write the budget rows, tab-separated, to this file")
    args = parser.parse_args()

    budget = {}
    try:
        say(f"io-timing: reading {args.sdf} and {args.netlist}")
        sdf = Sdf(args.sdf)
        routed = Routed(args.netlist)
        graph = Graph(sdf)
        clocks = Clocks(routed, graph, lpf_frequencies(args.lpf))
        interfaces = Interfaces(routed, graph, clocks)
        for cell, info in routed.cells.items():
            for port in REGISTER_CLOCKS.get(info["type"], ()):
                if routed.bit(cell, port) is not None:
                    clocks.trace(cell, port)
        clocks.derive_periods()
        tables = []

        # USB FIFO
        say("io-timing: USB FIFO")
        table = Table("USB FIFO on usb_clk")
        usb_in = [interfaces.pads[p] for p in interfaces.ports(r"usb_(data\[\d+\]|rxf_n|txe_n)")]
        usb_out = [interfaces.pads[p] for p in interfaces.ports(r"usb_(data\[\d+\]|rd_n|wr_n|oe_n|be\[\d+\])")]
        usb_cells = sorted({interfaces.io_logic(pad) for pad in usb_in + usb_out} - {None})
        table.add("usb_clk input buffer and package", 1, None, "nextpnr has no pad or buffer delay")
        budget["usb_clk pad to the I/O register clock pins"] = \
            clock_rows(table, interfaces, "usb_clk pad to I/O register clock pins", usb_cells, "CLK")
        budget["USB input pad to I/O cell"] = input_rows(table, interfaces, "inputs", usb_in)
        budget["USB I/O cell to output pad"] = output_rows(table, interfaces, "outputs", usb_out)
        tables.append(table)

        # SDRAM
        say("io-timing: SDRAM")
        table = Table("SDRAM")
        clock_pad = [interfaces.pads[p] for p in interfaces.ports(r"sd_clk")]
        command = [interfaces.pads[p] for p in interfaces.ports(r"sd_(a\[\d+\]|ba\[\d+\]|dqm\[\d+\]|cke|cs_n|ras_n|cas_n|we_n)")]
        data = [interfaces.pads[p] for p in interfaces.ports(r"sd_dq\[\d+\]")]
        figures = phase(clocks, "clk_sdram_out", "clk_sdram")
        table.add("clk_sdram_out phase after clk_sdram", 1, figures, "PLL A output phases")
        budget["clk_sdram_out phase after clk_sdram"] = 1, figures
        budget["PLL A to the sd_clk ODDRX1F clock pin"] = \
            clock_rows(table, interfaces, "SDRAM clock: PLL output to ODDRX1F clock pin",
                       [interfaces.io_logic(pad) for pad in clock_pad if interfaces.io_logic(pad)], "CLK")
        budget["sd_clk I/O cell to pad"] = output_rows(table, interfaces, "SDRAM clock", clock_pad)
        budget["PLL A to the command I/O register clock pins"] = \
            clock_rows(table, interfaces, "command and address: PLL output to I/O register clock pins",
                       [interfaces.io_logic(pad) for pad in command if interfaces.io_logic(pad)], "CLK")
        budget["command I/O cell to pad"] = output_rows(table, interfaces, "command and address", command)
        budget["dq write data, PLL A to pad through the fabric flops"] = \
            fabric_output_rows(table, interfaces, "dq write data", data, "I")
        budget["dq output enable, PLL A to pad through the fabric flops"] = \
            fabric_output_rows(table, interfaces, "dq output enable", data, "T")
        table.add("dq output buffer and package", len(data), None, "nextpnr has no pad or buffer delay")
        figures = phase(clocks, "clk_sdram_rd", "clk_sdram")
        table.add("clk_sdram_rd phase after clk_sdram", 1, figures, "PLL A output phases")
        budget["clk_sdram_rd phase after clk_sdram"] = 1, figures
        read_cells = [interfaces.io_logic(pad) for pad in data if interfaces.io_logic(pad)]
        budget["PLL A to the dq input register clock pins"] = \
            clock_rows(table, interfaces, "read capture: PLL output to dq input register clock pins", read_cells, "CLK")
        budget["dq pad to I/O cell"] = input_rows(table, interfaces, "dq read data", data)
        rereg = []
        for cell in read_cells:
            arc = interfaces.arc(cell, "CLK", "INFF")
            launch = interfaces.clock_at(cell, "CLK")
            for sink, low, high, _ in graph.fanout.get((cell, "INFF"), ()):
                if arc:
                    rereg.append((launch["low"] + arc[0] + low, launch["high"] + arc[1] + high))
        table.add("dq input register clock pin to the clk_sdram flops", len(rereg), span(rereg),
                  "clock insertion, clock to INFF and net")
        budget["PLL A through the dq input registers to the clk_sdram flops"] = len(rereg), span(rereg)
        tables.append(table)

        # Report link
        say("io-timing: report link")
        table = Table("Report link on clk_rpt")
        lanes = [interfaces.pads[p] for p in interfaces.ports(r"rpt_p\[\d+\]")]
        budget["PLL B to the ODDRX1F clock pins"] = \
            clock_rows(table, interfaces, "PLL output to ODDRX1F clock pins",
                       [interfaces.io_logic(pad) for pad in lanes if interfaces.io_logic(pad)], "CLK")
        budget["report lane I/O cell to pad"] = output_rows(table, interfaces, "lanes", lanes)
        tables.append(table)

        # Fronthaul
        say("io-timing: fronthaul")
        table = Table("Fronthaul")
        lanes = [interfaces.pads[p] for p in interfaces.ports(r"fh_data_p\[\d+\]")]
        gearing = [interfaces.io_logic(pad) for pad in lanes if interfaces.io_logic(pad)]
        table.add("fh_clk_p input buffer and package", 1, None, "nextpnr has no pad or buffer delay")
        budget["fh_clk_p pad to the IDDRX2F ECLK pins"] = \
            clock_rows(table, interfaces, "forwarded clock pad to IDDRX2F ECLK", gearing, "ECLK")
        budget["fh_clk_p pad to the IDDRX2F CLK pins through CLKDIVF"] = \
            clock_rows(table, interfaces, "forwarded clock pad to IDDRX2F CLK through CLKDIVF", gearing, "CLK")
        budget["fh_data pad to I/O cell"] = input_rows(table, interfaces, "data", lanes)
        direct = [interfaces.net((cell, "DI")) for cell in gearing]
        table.add("data: DELAYF output (INDD) to IDDRX2F DI", len([d for d in direct if d]), span(direct))
        budget["DELAYF output to IDDRX2F DI"] = len([d for d in direct if d]), span(direct)
        table.add("data: DELAYF delay", len(lanes), None, "trained at run time, 25 ps steps")
        tables.append(table)
    except TimingError as error:
        say(f"io-timing: error: {error}")
        return 2

    # Keep the budget rows in the order of the specification's budgets.
    rows = Table("Budget rows")
    for label in BUDGET_ROWS:
        count, figures = budget[label]
        rows.add(label, count, figures)
    tables.append(rows)

    lines = [f"# Interface figures of {args.sdf}", ""]
    for table in tables:
        lines += table.lines()
    if clocks.missing_arcs:
        lines.append("Clock cells without a delay arc in the SDF, taken as 0 ns: "
                     + ", ".join(sorted(clocks.missing_arcs)) + ".")
        lines.append("")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    if args.rows:
        with open(args.rows, "w") as handle:
            for label, count, figures, _ in rows.rows:
                low, high = (f"{value:.3f}" for value in figures) if figures else (NOT_MODELED, NOT_MODELED)
                handle.write(f"{label}\t{count}\t{low}\t{high}\n")
    if interfaces.missing:
        say("io-timing: FAIL, no port matches " + ", ".join(interfaces.missing))
        return 1
    empty = [row[0] for table in tables for row in table.rows if row[1] == 0]
    if empty:
        say("io-timing: FAIL, no cells found for " + "; ".join(empty))
        return 1
    unrouted = [row[0] for row in rows.rows if row[2] is None]
    if unrouted:
        say("io-timing: FAIL, no routed figure for the budget rows " + "; ".join(unrouted))
        return 1
    say("io-timing: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
