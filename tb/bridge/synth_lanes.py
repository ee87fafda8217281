#!/usr/bin/python3
"""Synthetic lane entries and expected replay stream for the bridge cases"""

# The bridge cases need long runs of short slots and lanes that leave frames
# out, which the model does not make. Each data word carries its slot number,
# lane and position, so a word that lands in the wrong slot or region is seen.

import argparse
import json
import os

RING_ENTRIES = 341
KIND_DATA, KIND_SOF, KIND_EOF = 0, 1, 2


def data_word(slot, lane, index):
    return (slot & 0xFFF) << 20 | lane << 18 | 1 << 17 | index


def expand_slots(listing):
    """One dictionary per slot sent; "repeat" adds consecutive numbers."""
    slots = []
    for item in listing:
        for step in range(item.get("repeat", 1)):
            slot = dict(item)
            slot["slot"] = (item["slot"] + step) & 0xFFF
            slot.pop("repeat", None)
            slots.append(slot)
    return slots


def lane_entries(case, slots, lane):
    bins = case["bins"]
    entries = []
    for position, slot in enumerate(slots):
        if lane in slot.get("lanes_missing", []):
            continue
        start = case["lead_idle_blocks"] + position * case["blocks_per_slot"]
        start += slot.get("lane_delay", {}).get(str(lane), 0)
        entries.append((start, KIND_SOF, 0xA << 28 | slot["slot"] << 12 | bins))

        # A frame cut short ends with an EOF whose CRC is good and length bad
        words = 24 * bins - slot.get("lane_short", {}).get(str(lane), 0)
        for index in range(words):
            entries.append((start + 1 + index, KIND_DATA, data_word(slot["slot"], lane, index)))
        entries.append((start + 1 + words, KIND_EOF, 3 if words == 24 * bins else 1))
    return entries


def replay_entries(case, slots):
    """Headers and words of every slot expected in the ring, by the gap rules."""
    bins = case["bins"]
    entries = []
    ring_index = 0
    previous = None
    gap_first, gap_count = 0, 0
    for slot in slots:
        number = slot["slot"]

        # count the numbers skipped since the last SOF
        if previous is not None and number != (previous + 1) & 0xFFF:
            if gap_count == 0:
                gap_first = (previous + 1) & 0xFFF
            gap_count += (number - previous - 1) & 0xFFF
        previous = number

        # slots that the case expects to be left out
        store = slot.get("store", "yes")
        if store == "no":
            continue
        if store == "full":
            if gap_count == 0:
                gap_first = number
            gap_count += 1
            continue

        # A lane whose SOF comes after another lane's EOF closes the slot and
        # opens a second one with the same number, which the gap rule counts
        # as 4,095 slots missed.
        delays = [slot.get("lane_delay", {}).get(str(lane), 0)
                  for lane in range(4) if lane not in slot.get("lanes_missing", [])]
        copies = 2 if delays and max(delays) > min(delays) + 24 * bins + 1 else 1
        damaged = (bool(slot.get("lanes_missing")) or bool(slot.get("lane_short")) or slot.get("damaged", False)
                   or copies == 2)
        for copy in range(copies):
            if copy == 1:
                gap_first, gap_count = (number + 1) & 0xFFF, 4095
            h0 = ring_index << 23 | (gap_count > 0) << 22 | damaged << 20 | number << 8 | bins
            h1 = (gap_first << 20 | min(gap_count, 4095) << 8) if gap_count else 0
            entries += [(1, h0), (1, h1)]
            for occasion in range(2):
                for lane in range(4):
                    for index in range(12 * bins):
                        entries.append((0, data_word(number, lane, 12 * bins * occasion + index)))
            gap_first, gap_count = 0, 0
            ring_index = (ring_index + 1) % RING_ENTRIES
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case file in tests/cases")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()
    with open(args.case) as handle:
        case = json.load(handle)
    slots = expand_slots(case["slots"])
    delays = [delay for slot in slots for delay in slot.get("lane_delay", {}).values()]
    if not 16 <= case["bins"] <= 251 or case["blocks_per_slot"] < 24 * case["bins"] + 2 + max(delays + [0]):
        raise SystemExit("synth_lanes: %s needs 16 to 251 bins and room for a frame in each slot" % args.case)
    os.makedirs(args.out, exist_ok=True)

    # write the lane entries
    for lane in range(4):
        entries = lane_entries(case, slots, lane)
        with open(os.path.join(args.out, "lane%d.ent" % lane), "w") as handle:
            handle.write("# block kind data\n")
            for block, kind, data in entries:
                handle.write("%08x %x %08x\n" % (block, kind, data))

    # write the expected replay stream
    replay = replay_entries(case, slots)
    with open(os.path.join(args.out, "replay.hex"), "w") as handle:
        handle.write("# hdr word\n")
        for hdr, word in replay:
            handle.write("%d %08x\n" % (hdr, word))
    print("synth_lanes: %s, %d slots sent, %d expected in the ring, %d replay entries"
          % (case["name"], len(slots), sum(1 for hdr, word in replay if hdr) // 2, len(replay)))


if __name__ == "__main__":
    main()
