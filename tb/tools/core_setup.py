#!/usr/bin/python3
"""Register script for a scenario, from the model's scenario.json and weights.hex."""

import argparse
import json
import os
import sys

CORE_CTRL = 0x2000
ZC_OCC0 = 0x2004
ZC_OCC1 = 0x2008
THRESHOLD = 0x200C
SIDELOBE_RATIO = 0x2010
WEIGHT_CTRL = 0x2014
WEIGHT_STATUS = 0x2018
SECOND_RATIO = 0x2028
DELAY_RULES = 0x202C
FLOOR_CTRL = 0x2030
WEIGHTS = 0x4000
PAUSE_CYCLES = 30000


def capture_per_slot(scenario):
    """Capture mode of each slot, as model/scenario.py gives it."""
    schedule = {entry["from_slot"]: entry["capture"] for entry in scenario.get("capture_schedule", [])}
    current = scenario.get("capture", "streaming")
    result = []
    for slot in scenario["slots"]:
        current = schedule.get(slot["slot"], current)
        result.append(current)
    return result


def register_words(registers):
    """SECOND_RATIO, DELAY_RULES and FLOOR_CTRL from the resolved registers of scenario.json."""
    names = ("second_ratio", "delay_manual", "delay_window", "second_guard", "floor_average", "shift_manual",
             "power_shift")
    missing = [name for name in names if name not in registers]
    if missing:
        raise SystemExit("core_setup: scenario.json registers lack %s" % ", ".join(missing))
    window = registers["delay_window"]
    guard = registers["second_guard"]
    if not (1 <= window <= 8 and 2 * window <= guard <= 63):
        raise SystemExit("core_setup: DELAY_RULES would refuse window %d and guard %d" % (window, guard))
    if not 0 <= registers["second_ratio"] <= 0xFFFF or not 0 <= registers["power_shift"] <= 15:
        raise SystemExit("core_setup: second_ratio or power_shift out of range")
    delay_rules = int(registers["delay_manual"]) << 16 | guard << 8 | window
    floor_ctrl = registers["power_shift"] << 8 | int(registers["shift_manual"]) << 4 | int(registers["floor_average"])
    return registers["second_ratio"], delay_rules, floor_ctrl


def read_weights(path):
    sets = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise SystemExit("core_setup: %s has no header" % path)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit("core_setup: %s:%d: %r" % (path, number, line))
        index, beam, antenna, wr, wi = (int(f, 16) for f in fields)
        sets.setdefault(index, {})[(beam, antenna)] = (wi << 16) | wr
    for index, weights in sets.items():
        if len(weights) != 32 * 64:
            raise SystemExit("core_setup: set %d has %d weights" % (index, len(weights)))
    return sets


def weight_writes(weights):
    return ["write %04x %08x" % (WEIGHTS + 4 * (64 * beam + antenna), weights[(beam, antenna)])
            for beam in range(32) for antenna in range(64)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="model folder of the scenario")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.model, "scenario.json")) as handle:
        scenario = json.load(handle)
    sets = read_weights(os.path.join(args.model, "weights.hex"))
    registers = scenario["registers"]
    occasions = scenario["occasions"]
    first_set = min(entry["index"] for entry in scenario.get("weight_sets", [{"index": 0}]))

    # stream figures for the top-level testbench
    numbers = [slot["slot"] for slot in scenario["slots"]]
    capture = capture_per_slot(scenario)
    burst = capture[0] == "burst"
    stored = [n for n, mode in zip(numbers, capture) if mode == "burst" or n % 2 == 0]
    switches = [index for index in range(1, len(numbers)) if capture[index] != capture[index - 1]]
    if len(switches) > 1:
        raise SystemExit("core_setup: the testbench takes one change of capture mode, the scenario has %d"
                         % len(switches))
    first_phase = switches[0] if switches else len(numbers)
    lanes = scenario.get("lanes", {})
    lines = ["# script for %s" % scenario.get("name", args.model)]
    lines.append("param lead_blocks %x" % lanes.get("lead_idle_blocks", 64))
    lines.append("param slot_blocks %x" % lanes.get("blocks_per_slot", 24 * max(s["bins"] for s in scenario["slots"]) + 2))
    lines.append("param slots %x" % len(numbers))
    lines.append("param first_slot %x" % numbers[0])
    lines.append("param stored %x" % len(stored))
    lines.append("param burst %x" % int(burst))
    lines.append("param burst_length %x" % len([n for n in stored if numbers.index(n) < first_phase]))
    if switches:
        lines.append("param switch_index %x" % switches[0])
        lines.append("param switch_burst %x" % int(capture[switches[0]] == "burst"))

    # configuration before the first slot
    lines += weight_writes(sets[first_set])
    lines.append("write %04x %08x" % (WEIGHT_CTRL, (first_set << 8) | 1))
    lines.append("write %04x %08x" % (ZC_OCC0, (occasions[0]["nzc"] << 8) | occasions[0]["root"]))
    lines.append("write %04x %08x" % (ZC_OCC1, (occasions[1]["nzc"] << 8) | occasions[1]["root"]))
    lines.append("write %04x %08x" % (THRESHOLD, registers["threshold"]))
    lines.append("write %04x %08x" % (SIDELOBE_RATIO, registers["sidelobe_ratio"]))
    second_ratio, delay_rules, floor_ctrl = register_words(registers)
    lines.append("write %04x %08x" % (SECOND_RATIO, second_ratio))
    lines.append("write %04x %08x" % (DELAY_RULES, delay_rules))
    lines.append("write %04x %08x" % (FLOOR_CTRL, floor_ctrl))
    lines.append("write %04x %08x" % (CORE_CTRL, 1))
    lines.append("start")

    # Commit a scheduled set during occasion 1 of the slot before, so the store
    # switches when it preloads antenna 0 of the scheduled slot.
    for entry in scenario.get("weight_schedule", []):
        later = [n for n in stored if numbers.index(n) >= numbers.index(entry["from_slot"])]
        if not later:
            continue
        position = stored.index(later[0])
        if position == 0:
            raise SystemExit("core_setup: a schedule entry on the first stored slot is not supported")
        lines.append("poll_clear %04x %08x" % (WEIGHT_CTRL, 1))
        lines += weight_writes(sets[entry["set"]])
        lines.append("wait_occ %03x 1" % stored[position - 1])
        lines.append("write %04x %08x" % (WEIGHT_CTRL, (entry["set"] << 8) | 1))

    # Clear CORE_CTRL bit 0 during occasion 1 of the slot before, so the core
    # meets the paused slot's header while disabled.
    pauses = [slot["slot"] for slot in scenario["slots"] if slot.get("core_pause_before")]
    if pauses and scenario.get("weight_schedule"):
        raise SystemExit("core_setup: a core pause and a weight schedule cannot be combined")
    for number in pauses:
        if number not in stored or stored.index(number) == 0:
            raise SystemExit("core_setup: slot %d is not a stored slot after the first, so no pause can come before it"
                             % number)
        lines.append("wait_occ %03x 1" % stored[stored.index(number) - 1])
        lines.append("pause_core %x" % PAUSE_CYCLES)
    lines.append("end")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("core_setup: %d lines for %d weight sets" % (len(lines), len(sets)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
