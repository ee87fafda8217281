#!/usr/bin/env python3
"""Pin and bank plan check"""

import argparse
import json
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# bank voltage and the ports each bank may carry
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 3.3, 3: 2.5, 6: 2.5, 7: 3.3, 8: 3.3}
IO_VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}
PORT_BANKS = [
    (r"fh_", {6}),
    (r"rpt_", {3}),
    (r"sd_", {7, 0}),
    (r"usb_", {1, 2}),
    (r"clk25$", {7}),
    (r"rst_n_pin$|led_n", {1, 2}),
]
CLOCK_FUNCTIONS = {
    "clk25": "GPLL0T_IN",
    "fh_clk_p": "PCLKT6",
    "usb_clk": "PCLKT",
}
OUTPUT_LVDS = re.compile(r"rpt_p")
FREQUENCIES = {
    "clk25": 25.0,
    "fh_clk_p": 300.0,
    "usb_clk": 100.0,
    "clk_fh": 150.0,
    "clk_sdram": 143.0,
    "clk_core": 50.0,
    "clk_rpt": 150.0,
}


def load_package(path):
    with open(path) as handle:
        data = json.load(handle)
    pins = data["packages"][PACKAGE]
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    sites = {}
    by_location = {}
    for name, loc in pins.items():
        info = meta[(loc["row"], loc["col"], loc["pio"])]
        sites[name] = {
            "bank": info["bank"],
            "pio": loc["pio"],
            "function": info.get("function", ""),
            "location": (loc["row"], loc["col"]),
        }
        by_location[(loc["row"], loc["col"], loc["pio"])] = name
    return sites, by_location


def parse_lpf(path):
    locate, iotype, frequency, errors, settings = {}, {}, {}, [], {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([A-Z0-9]+)";', line)
            if match:
                if match.group(1) in locate:
                    errors.append(f"line {number}: {match.group(1)} located twice")
                locate[match.group(1)] = match.group(2)
                continue
            match = re.fullmatch(r'IOBUF PORT "([^"]+)" (.*);', line)
            if match:
                fields = dict(item.split("=", 1) for item in match.group(2).split())
                if "IO_TYPE" not in fields:
                    errors.append(f"line {number}: no IO_TYPE")
                iotype[match.group(1)] = fields.get("IO_TYPE")
                settings[match.group(1)] = {k: v for k, v in fields.items() if k != "IO_TYPE"}
                continue
            match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ;', line)
            if match:
                frequency[match.group(2)] = float(match.group(3))
                continue
            errors.append(f"line {number}: not understood: {line}")
    for clock, target in FREQUENCIES.items():
        if clock not in frequency:
            errors.append(f"clock {clock}: no FREQUENCY constraint")
        elif frequency[clock] != target:
            errors.append(f"clock {clock}: constrained at {frequency[clock]} MHz, the specification's is {target} MHz")
    for clock in frequency:
        if clock not in FREQUENCIES:
            errors.append(f"clock {clock}: constrained but not a clock of the specification")
    return locate, iotype, errors, settings


def top_ports(netlist_path, top):
    with open(netlist_path) as handle:
        module = json.load(handle)["modules"][top]
    ports = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1 and not name.endswith("]"):
            ports.append((name, port["direction"]))
        else:
            ports.extend((f"{name}[{i}]", port["direction"]) for i in range(width))
    return ports


def complement_site(info, by_location):
    complement = "B" if info["pio"] == "A" else "D"
    return by_location.get(info["location"] + (complement,))


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def check(ports, locate, iotype, sites, by_location):
    errors = []
    used = {}
    for port, direction in ports:
        if port not in locate:
            errors.append(f"{port}: no pin")
            continue
        if port not in iotype:
            errors.append(f"{port}: no I/O standard")
            continue
        site = locate[port]
        if site not in sites:
            errors.append(f"{port}: {site} is not a pin of {PACKAGE}")
            continue
        info = sites[site]
        if site in used:
            errors.append(f"{port}: {site} already holds {used[site]}")
        used[site] = port
        bank = info["bank"]
        standard = iotype[port]
        if IO_VOLTAGE.get(standard) != BANK_VCCIO.get(bank):
            errors.append(f"{port}: {standard} in bank {bank} at {BANK_VCCIO.get(bank)} V")
        base = re.sub(r"\[\d+\]$", "", port)
        for pattern, banks in PORT_BANKS:
            if re.match(pattern, base) and bank not in banks:
                errors.append(f"{port}: bank {bank}, plan says {sorted(banks)}")
        if standard == "LVDS":
            if info["pio"] not in ("A", "C"):
                errors.append(f"{port}: LVDS on a complement pin ({info['pio']})")
            if OUTPUT_LVDS.match(base) and info["pio"] != "A":
                errors.append(f"{port}: true LVDS output needs an A pin")
            partner = complement_site(info, by_location)
            if partner is None:
                errors.append(f"{port}: complement pin not bonded")
            else:
                used.setdefault(partner, f"{port} (complement)")
                if partner in locate.values():
                    errors.append(f"{port}: complement {partner} is used by another port")
        if base in CLOCK_FUNCTIONS and CLOCK_FUNCTIONS[base] not in info["function"]:
            errors.append(f"{port}: {site} is not a {CLOCK_FUNCTIONS[base]} pin")
    port_names = {port for port, _ in ports}
    for port in locate:
        if port not in port_names:
            errors.append(f"{port}: located but not a port of the design")
    return errors


def write_table(path, ports, locate, iotype, sites, by_location, settings):
    rows = []
    bank_pins = {}
    for port, direction in ports:
        site = locate.get(port, "")
        info = sites.get(site, {})
        standard = iotype.get(port, "")
        partner = ""
        if standard == "LVDS" and info:
            partner = complement_site(info, by_location) or ""
        bank = info.get("bank", "")
        bank_pins[bank] = bank_pins.get(bank, 0) + (2 if partner else 1)
        extra = " ".join(f"{key}={value}" for key, value in sorted(settings.get(port, {}).items()))
        rows.append((bank, port, direction, site, partner, standard, extra, info.get("function", "")))
    rows.sort(key=lambda row: (str(row[0]), natural_key(row[1])))
    with open(path, "w") as handle:
        handle.write(".. Generated by flow/check_pins.py from constraints/prach.lpf and the Trellis database.\n\n")
        handle.write("Pin plan\n========\n\n")
        handle.write("Each bank's VCCIO must be the voltage given here, because the I/O standards of\n"
                     "its pins are checked against it. A bank without a voltage carries no port.\n\n")
        handle.write(".. list-table:: Banks\n   :header-rows: 1\n\n")
        handle.write("   * - Bank\n     - VCCIO\n     - Pins used\n")
        for bank in range(9):
            voltage = f"{BANK_VCCIO[bank]} V" if bank in BANK_VCCIO else ""
            handle.write(f"   * - {bank}\n     - {voltage}\n     - {bank_pins.get(bank, 0)}\n")
        handle.write("\nAn LVDS port is placed on the true pin of a pair, and the complement column\n"
                     "gives the pin of the other side, which carries no other port. The settings\n"
                     "column lists the constraint file's I/O settings other than the standard.\n\n")
        handle.write(".. list-table:: Ports\n   :header-rows: 1\n\n")
        handle.write("   * - Bank\n     - Port\n     - Direction\n     - Pin\n     - Complement\n"
                     "     - Standard\n     - Settings\n     - Pin function\n")
        for row in rows:
            handle.write("   * - " + "\n     - ".join(str(field) for field in row) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="prach_top")
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--table")
    args = parser.parse_args()

    sites, by_location = load_package(args.iodb)
    locate, iotype, errors, settings = parse_lpf(args.lpf)
    ports = top_ports(args.netlist, args.top)
    print(f"checking {len(ports)} port bits against {args.lpf}")
    errors += check(ports, locate, iotype, sites, by_location)
    if args.table:
        write_table(args.table, ports, locate, iotype, sites, by_location, settings)
    for error in errors:
        print("error: " + error)
    if errors:
        print(f"pin check failed with {len(errors)} errors")
        sys.exit(1)
    print("pin check passed")


if __name__ == "__main__":
    main()
