#!/usr/bin/python3
"""Lane streams of top_core_off_n16 with a full ring of 0-bin slots in front."""

import argparse
import os
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import frames as fr  # noqa: E402

RING_SLOTS = 341
BLOCK_NS = 36 * 1.6666667
CORE_NS = 20.0

# A 0-bin slot is stored with regions of 16 bins, which the core replays and
# drops (or skips) at one word per clk_core cycle.
SKIP_CYCLES = 96 * 16 + 2

# The core may take each new 16-bin slot in 64 N + 8,192 + 16,383 clk_core cycles
# and send up to 129 records of 0.4 us each.
NEW_SLOT_NS = (64 * 16 + 8192 + 16383) * CORE_NS + 129 * 400.0


def read_blocks(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("#")]


def write_blocks(path, blocks):
    with open(path, "w") as handle:
        handle.write("# block, written by tests/cases/make_top_core_off.py\n")
        for block in blocks:
            handle.write("%09x\n" % block)


def lead_idles(blocks):
    descrambler = fr.Descrambler()
    for index, block in enumerate(blocks):
        if block >> 32 == fr.SYNC_CONTROL and descrambler.descramble(block & 0xFFFFFFFF) >> 28 == fr.SOF_MARK:
            return index
    raise SystemExit("make_top_core_off: no SOF found")


def padded(frame, blocks):
    return frame + [(fr.SYNC_CONTROL, fr.IDLE)] * (blocks - len(frame))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="model run of top_core_off_n16, with core.script")
    parser.add_argument("out", help="folder to write")
    parser.add_argument("--old-blocks", type=int, default=12, help="blocks of each 0-bin slot")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(args.source, args.out)

    # Streaming capture stores even numbers only, so two slots are sent per entry.
    old_slots = 2 * RING_SLOTS
    old_span = old_slots * args.old_blocks

    # Leave the disabled core time to drop the whole ring, and the testbench
    # time to enable it, before the first new SOF.
    drop_ns = RING_SLOTS * SKIP_CYCLES * CORE_NS
    quiet = old_span + int((drop_ns + 400000.0) / BLOCK_NS)

    for lane in range(fr.LANES):
        path = os.path.join(args.source, "lane%d.blk" % lane)
        blocks = read_blocks(path)
        frames = fr.parse_lane(blocks)
        if not frames or not all(f["crc_good"] and f["length_good"] for f in frames):
            raise SystemExit("make_top_core_off: %s does not hold good frames only" % path)
        first = frames[0]["slot"]
        if first < old_slots or any(f["slot"] != first + i for i, f in enumerate(frames)):
            raise SystemExit("make_top_core_off: the model's slots must be numbered on from %d" % old_slots)
        lead = lead_idles(blocks)
        period = (len(blocks) - lead) // len(frames)
        new_span = len(frames) * period

        # Run the new slots' processing bound past the stream, in the worst
        # case after every old slot was replayed and skipped after the enable.
        new_stored = len([f for f in frames if f["slot"] % 2 == 0])
        tail = int((new_stored * NEW_SLOT_NS + 300000.0) / BLOCK_NS)

        plain = [(fr.SYNC_CONTROL, fr.IDLE)] * lead
        for number in range(first - old_slots, first):
            plain += padded(fr.lane_frame(number, 0, []), args.old_blocks)
        plain += [(fr.SYNC_CONTROL, fr.IDLE)] * (quiet - old_span)
        for frame in frames:
            plain += padded(fr.lane_frame(frame["slot"], frame["bins"], frame["words"]), period)
        plain += [(fr.SYNC_CONTROL, fr.IDLE)] * tail
        scrambler = fr.Scrambler()
        rebuilt = [header << 32 | scrambler.scramble(payload) for header, payload in plain]

        check = fr.parse_lane(rebuilt)
        if len(check) != old_slots + len(frames) or [f["words"] for f in check[old_slots:]] != \
                [f["words"] for f in frames] or not all(f["crc_good"] and f["length_good"] for f in check):
            raise SystemExit("make_top_core_off: lane %d not rebuilt" % lane)
        write_blocks(os.path.join(args.out, "lane%d.blk" % lane), rebuilt)
        print("make_top_core_off: lane %d, %d slots of 0 bins from %d, %d quiet blocks, %d slots from %d"
              % (lane, old_slots, first - old_slots, quiet - old_span, len(frames), first))

    # The whole stream counts as one period for the testbench's own timing.
    body = quiet + new_span + tail
    script = os.path.join(args.out, "core.script")
    with open(script) as handle:
        lines = handle.read().splitlines()
    names = ("slot_blocks", "slots", "first_slot", "stored", "burst_length")
    lines = [line for line in lines if not (line.startswith("param ") and line.split()[1] in names)]
    position = next(i for i, line in enumerate(lines) if line.startswith("param "))
    stored = RING_SLOTS + new_stored
    lines[position:position] = ["param slot_blocks %x" % body, "param slots 1",
                                "param first_slot %x" % (first - old_slots), "param stored %x" % stored,
                                "param old_slots %x" % old_slots, "param old_blocks %x" % args.old_blocks,
                                "param new_start %x" % quiet, "param new_slots %x" % len(frames),
                                "param new_stored %x" % new_stored,
                                "param new_blocks %x" % period]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("make_top_core_off: first new SOF %d blocks after the first SOF, stream of %d blocks" % (quiet, body))
    return 0


if __name__ == "__main__":
    sys.exit(main())
