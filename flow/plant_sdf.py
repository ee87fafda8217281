#!/usr/bin/env python3
"""Late clock planted in a copy of an SDF"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sdf_timing import LINE_INTERCONNECT, LINE_TIMESCALE, SCALES, TimingError, split_pin  # noqa: E402


def shift(triple, delay):
    values = [float(value) + delay for value in triple.split(":")]
    return ":".join(f"{value:g}" for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="SDF to copy")
    parser.add_argument("target", help="planted copy")
    parser.add_argument("--sink", metavar="CELL/PIN", help="clock pin whose net is made late")
    parser.add_argument("--worst", metavar="JSON", help="take the capture clock pin of the worst path in hold.json")
    parser.add_argument("--add", type=float, default=3.0, help="extra delay in ns")
    args = parser.parse_args()

    if args.worst:
        try:
            with open(args.worst) as handle:
                worst = json.load(handle)["worst"][0]
        except (OSError, ValueError, KeyError, IndexError) as error:
            sys.exit(f"plant_sdf: no worst path in {args.worst}: {error}")
        args.sink = f"{worst['cell']}/{worst['clock_pin']}"
    if not args.sink:
        sys.exit("plant_sdf: give --sink or --worst")
    cell, _, pin = args.sink.rpartition("/")
    changed = 0
    try:
        with open(args.source) as handle:
            lines = handle.read().split("\n")
        scale = None
        for index, line in enumerate(lines):
            timescale = LINE_TIMESCALE.match(line)
            if timescale:
                scale = 1.0 / SCALES[timescale.group(1)]
            match = LINE_INTERCONNECT.match(line)
            if not match or split_pin(match.group(2)) != (cell, pin):
                continue
            if scale is None:
                raise TimingError("interconnect before the TIMESCALE line")
            rise = shift(match.group(3), args.add * scale)
            fall = shift(match.group(4), args.add * scale) if match.group(4) is not None else None
            head = line[:line.index("(INTERCONNECT")]
            text = f"{head}(INTERCONNECT {match.group(1)} {match.group(2)} ({rise})"
            lines[index] = text + (f" ({fall}))" if fall is not None else ")")
            changed += 1
    except (OSError, TimingError) as error:
        sys.exit(f"plant_sdf: {error}")
    if changed != 1:
        sys.exit(f"plant_sdf: {changed} nets end at {args.sink}, expected exactly one")
    with open(args.target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"plant_sdf: net into {args.sink} made {args.add:g} ns later in {args.target}")


if __name__ == "__main__":
    main()
