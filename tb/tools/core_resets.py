#!/usr/bin/python3
"""List the clk_core resets of a scenario by their slot in the replay stream."""

import argparse
import json
import os
import sys

from core_setup import capture_per_slot


def replay_slots(path):
    """(slot number, ring index) of every slot header pair in replay.hex."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise SystemExit("core_resets: FAIL %s has no header" % path)
    slots = []
    previous_header = False
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 2:
            raise SystemExit("core_resets: FAIL %s:%d: %r" % (path, number, line))
        header, word = int(fields[0], 16), int(fields[1], 16)
        if header and not previous_header:
            slots.append(((word >> 8) & 0xFFF, (word >> 23) & 0x1FF))
        previous_header = bool(header)
    return slots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="model folder of the scenario")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(os.path.join(args.model, "scenario.json")) as handle:
            scenario = json.load(handle)
        replayed = replay_slots(os.path.join(args.model, "replay.hex"))
    except (OSError, ValueError) as error:
        raise SystemExit("core_resets: FAIL %s" % error)

    # match the stored slots to the replay stream
    capture = capture_per_slot(scenario)
    stored = [slot for slot, mode in zip(scenario["slots"], capture)
              if mode == "burst" or slot["slot"] % 2 == 0]
    if [slot["slot"] for slot in stored] != [number for number, _ in replayed]:
        raise SystemExit("core_resets: FAIL stored slots %s, replay stream holds %s"
                         % ([slot["slot"] for slot in stored], [number for number, _ in replayed]))
    for slot, mode in zip(scenario["slots"], capture):
        if slot.get("core_reset_before") and not (mode == "burst" or slot["slot"] % 2 == 0):
            raise SystemExit("core_resets: FAIL slot %d is not stored, so no reset can come before it"
                             % slot["slot"])

    resets = [(index, number, ring) for index, ((number, ring), slot) in enumerate(zip(replayed, stored))
              if slot.get("core_reset_before")]
    # The testbench writes the first weight set again after a reset and runs the
    # scheduled commits before any reset, so the two cannot be combined.
    if resets and scenario.get("weight_schedule"):
        raise SystemExit("core_resets: FAIL a scenario with clk_core resets takes no weight schedule")

    lines = ["# replay_slot slot ring"]
    lines += ["%02x %03x %03x" % reset for reset in resets]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("core_resets: %d resets in %d replayed slots" % (len(resets), len(replayed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
