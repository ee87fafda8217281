#!/usr/bin/env python3
"""On-die LVDS termination in the packed configuration"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pins import IODB, load_package, natural_key, parse_lpf  # noqa: E402

PORTS = re.compile(r"fh_")


def read_config(path):
    """Enum settings of each tile in a Trellis text configuration."""
    tiles = {}
    tile = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith(".tile "):
                tile = line.split()[1]
                tiles.setdefault(tile, {})
            elif line.startswith("enum: ") and tile is not None:
                fields = line.split()
                if len(fields) == 3:
                    tiles[tile][fields[1]] = fields[2]
            elif line.startswith("."):
                tile = None
    return tiles


# The Trellis database keeps DIFFRESISTOR only in the PICL1 and PICR1 tiles,
# which sit one row below the row that iodb gives for their PIOs.
def pic_settings(tiles, row, col):
    prefix = f"R{row + 1}C{col}:PIC"
    found = {}
    for name, settings in tiles.items():
        if name.split("_", 1)[-1].startswith(prefix) and name.split(":", 1)[1].startswith(("PICL1", "PICR1")):
            found.update(settings)
    return found


def check(lpf, config, iodb):
    sites, _ = load_package(iodb)
    locate, iotype, errors, settings = parse_lpf(lpf)
    errors = [error for error in errors if "not understood" in error]
    tiles = read_config(config)
    if not tiles:
        errors.append(f"{config}: no tile found")
    ports = sorted((port for port in locate if PORTS.match(port)), key=natural_key)
    if not ports:
        errors.append(f"{lpf}: no fronthaul port")
    lines = []
    for port in ports:
        site = locate[port]
        info = sites.get(site)
        wanted = settings.get(port, {}).get("DIFFRESISTOR")
        if iotype.get(port) != "LVDS" or wanted is None:
            errors.append(f"{port}: not LVDS with DIFFRESISTOR in {lpf}")
            continue
        if info is None:
            errors.append(f"{port}: {site} is not a pin of the package")
            continue
        row, col = info["location"]
        found = pic_settings(tiles, row, col)
        key = f"PIO{info['pio']}.DIFFRESISTOR"
        value = found.get(key)
        lines.append(f"{port}: {site}, PIO {info['pio']} at R{row}C{col}, {key} {value}")
        if value != wanted:
            errors.append(f"{port}: {key} is {value}, the constraints ask for {wanted}")
    return lines, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--config", required=True, help="nextpnr --textcfg output or ecpunpack output")
    parser.add_argument("--iodb", default=IODB)
    args = parser.parse_args()
    if not os.path.exists(args.config):
        print(f"error: {args.config} not found")
        sys.exit(1)
    lines, errors = check(args.lpf, args.config, args.iodb)
    print(f"check_termination: {args.config}")
    for line in lines:
        print("  " + line)
    for error in errors:
        print("error: " + error)
    if errors:
        print(f"check_termination: failed with {len(errors)} errors")
        sys.exit(1)
    print(f"check_termination: termination set on all {len(lines)} fronthaul pairs")


if __name__ == "__main__":
    main()
