#!/usr/bin/python3
"""clk_core resets that a scenario asks for, as lines for the top-level testbench."""

import argparse
import json
import os
import sys

from core_setup import capture_per_slot


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="model folder of the scenario")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.model, "scenario.json")) as handle:
        scenario = json.load(handle)
    capture = capture_per_slot(scenario)
    stored = [slot for slot, mode in zip(scenario["slots"], capture) if mode == "burst" or slot["slot"] % 2 == 0]

    # A slot is replayed only when the reset hits it after its header went out.
    lines = ["# slot stored_index replayed"]
    for index, slot in enumerate(stored):
        reset = slot.get("core_reset_before", False)
        replayed = slot.get("replayed", False)
        if replayed and not reset:
            raise SystemExit("reset_plan: slot %d is replayed without a clk_core reset" % slot["slot"])
        if reset and index == 0:
            raise SystemExit("reset_plan: a reset before the first stored slot is the configuration itself")
        if reset:
            lines.append("reset %03x %03x %x" % (slot["slot"], index, int(replayed)))
    if len(lines) == 1:
        raise SystemExit("reset_plan: the scenario asks for no clk_core reset")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("reset_plan: %d clk_core resets" % (len(lines) - 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
