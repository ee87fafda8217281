#!/usr/bin/env python3
"""I/O register placement check on a routed design"""

import argparse
import json
import re
import sys

# port pattern, register the I/O cell must hold, clock net it must use
RULES = [
    (r"sd_dq\[\d+\]$", "input", r"clk_sdram_rd$"),
    (r"sd_(a|ba|dqm)\[\d+\]$", "output", r"clk_sdram$"),
    (r"sd_(cke|cs_n|ras_n|cas_n|we_n)$", "output", r"clk_sdram$"),
    (r"usb_data\[\d+\]$", "both", r"usb_clk"),
    (r"usb_(rxf_n|txe_n)$", "input", r"usb_clk"),
    (r"usb_(rd_n|wr_n|oe_n)$", "output", r"usb_clk"),
]
# outputs launched from fabric flops, whose routed delay is reported
FABRIC_OUTPUTS = r"sd_dq\[\d+\]$"
# I/O cell registers that global set/reset must leave high at configuration
PRESETS = [
    (r"usb_(rd_n|wr_n|oe_n)$", "OUTREG.REGSET"),
    (r"usb_(data|be)\[\d+\]$", "TSREG.REGSET"),
]


def location(bel):
    match = re.match(r"X(\d+)/Y(\d+)/[A-Z]*?([A-D])$", bel or "")
    return (int(match.group(1)), int(match.group(2)), match.group(3)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("--report", help="nextpnr report with --detailed-timing-report")
    args = parser.parse_args()

    with open(args.routed) as handle:
        module = next(iter(json.load(handle)["modules"].values()))
    net_name = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                net_name.setdefault(bit, name)

    # the pad cell of every port bit
    port_of_bit = {}
    for port, info in module["ports"].items():
        for index, bit in enumerate(info["bits"]):
            port_of_bit[bit] = port if len(info["bits"]) == 1 else f"{port}[{index}]"
    pads, logic = {}, {}
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if cell["type"] == "TRELLIS_IO":
            for bit in cell["connections"].get("B", []):
                if bit in port_of_bit:
                    pads[port_of_bit[bit]] = (name, location(bel), cell)
        elif cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            logic[location(bel)] = (name, cell)

    errors, checked = [], 0
    for port, (pad_name, where, pad) in sorted(pads.items()):
        rule = next((rule for rule in RULES if re.match(rule[0], port)), None)
        if rule is None:
            continue
        checked += 1
        _, kind, clock = rule
        if where not in logic:
            errors.append(f"{port}: no I/O logic beside its pad")
            continue
        _, cell = logic[where]
        parameters = cell["parameters"]
        has_input = parameters.get("FF.INREGMODE") == "FF"
        has_output = parameters.get("OUTREG.OUTREGMODE") == "FF"
        if kind in ("input", "both") and not has_input:
            errors.append(f"{port}: input register not in the I/O cell")
        if kind in ("output", "both") and not has_output:
            errors.append(f"{port}: output register not in the I/O cell")
        for pattern, setting in PRESETS:
            if re.match(pattern, port):
                if parameters.get(setting) != "SET" or parameters.get("GSR") != "ENABLED":
                    errors.append(f"{port}: {setting} {parameters.get(setting)} with GSR "
                                  f"{parameters.get('GSR')}, expected SET with GSR ENABLED")
        clock_bits = cell["connections"].get("CLK", [])
        clock_net = net_name.get(clock_bits[0], "") if clock_bits else ""
        clock_net = re.sub(r"^\$glbnet\$", "", clock_net)
        if not re.search(clock, clock_net):
            errors.append(f"{port}: I/O register clocked by '{clock_net}', expected {clock}")
    missing = [pattern for pattern, _, _ in RULES if not any(re.match(pattern, port) for port in pads)]
    for pattern in missing:
        errors.append(f"no port matches {pattern}")
    print(f"check_io_regs: {checked} port bits checked")

    # routed delay of the fabric-launched outputs
    if args.report:
        with open(args.report) as handle:
            report = json.load(handle)
        timings = report.get("detailed_net_timings")
        if timings is None:
            errors.append("the report has no detailed net timings")
        else:
            pad_cells = {pads[port][0]: port for port in pads if re.match(FABRIC_OUTPUTS, port)}
            delays = {}
            for net in timings:
                for endpoint in net.get("endpoints", []):
                    if endpoint["cell"] in pad_cells and endpoint["port"] == "I":
                        delay = endpoint["delay"]
                        delays[pad_cells[endpoint["cell"]]] = max(delay) if isinstance(delay, list) else delay
            if len(delays) != len(pad_cells):
                errors.append(f"routed delay found for {len(delays)} of {len(pad_cells)} fabric outputs")
            elif delays:
                low, high = min(delays.values()), max(delays.values())
                print(f"check_io_regs: fabric flop to pad routing of {len(delays)} outputs: {low:.2f} to {high:.2f} ns")

    for error in errors:
        print("error: " + error)
    if errors:
        print(f"check_io_regs: FAIL, {len(errors)} errors")
        sys.exit(1)
    print("check_io_regs: PASS")


if __name__ == "__main__":
    main()
