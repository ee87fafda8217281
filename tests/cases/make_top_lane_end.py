#!/usr/bin/python3
"""First slot of top_lane_end_n22 with lane frames that end before their regions are full."""

import argparse
import os
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import frames as fr  # noqa: E402

BAD_HEADER = 0b1111
BURST_LENGTH = 100


def read_blocks(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("#")]


def write_blocks(path, blocks, note):
    with open(path, "w") as handle:
        handle.write("# block, %s\n" % note)
        for block in blocks:
            handle.write("%09x\n" % block)


def lead_idles(blocks):
    descrambler = fr.Descrambler()
    for index, block in enumerate(blocks):
        if block >> 32 == fr.SYNC_CONTROL and descrambler.descramble(block & 0xFFFFFFFF) >> 28 == fr.SOF_MARK:
            return index
    raise SystemExit("make_top_lane_end: no SOF found")


def looks_like_sof(payload):
    return payload >> 24 == fr.SOF_MARK << 4 and (payload >> 8) & 0xF == 0


def header_errors(blocks):
    return sum(1 for block in blocks if block >> 32 not in (fr.SYNC_DATA, fr.SYNC_CONTROL))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="model run of top_lane_end_n22, with core.script")
    parser.add_argument("out", help="folder to write")
    parser.add_argument("--bins", type=int, required=True, help="bin count of the first slot, at most the model's")
    parser.add_argument("--short-lane", type=int, help="lane whose frame is short")
    parser.add_argument("--short-blocks", type=int, default=0, help="data blocks left out of that frame")
    parser.add_argument("--bad-lane", type=int, help="lane with an invalid sync header")
    parser.add_argument("--bad-block", type=int, default=0, help="frame block with that header (0 is the SOF)")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(args.source, args.out)

    frame_blocks = 24 * args.bins + 2
    for lane in range(fr.LANES):
        path = os.path.join(args.source, "lane%d.blk" % lane)
        blocks = read_blocks(path)
        frames = fr.parse_lane(blocks)
        if len(frames) != 2 or not all(f["crc_good"] and f["length_good"] for f in frames):
            raise SystemExit("make_top_lane_end: %s does not hold two good frames" % path)
        first, second = frames
        if args.bins > first["bins"]:
            raise SystemExit("make_top_lane_end: %d bins is more than the model's %d" % (args.bins, first["bins"]))
        lead = lead_idles(blocks)
        period = (len(blocks) - lead) // 2

        # cut the first frame
        data = first["words"][:24 * args.bins]
        if lane == args.short_lane:
            data = data[:len(data) - args.short_blocks]
        plain = [fr.lane_frame(first["slot"], args.bins, data),
                 fr.lane_frame(second["slot"], second["bins"], second["words"])]
        rebuilt = fr.lane_stream(plain, lead, period, fr.Scrambler())
        if len(rebuilt) != len(blocks):
            raise SystemExit("make_top_lane_end: lane %d has %d blocks, %d before" % (lane, len(rebuilt), len(blocks)))

        # Break the header after the scrambler, so the payload and the
        # descrambler stay in step.
        note = "%d data blocks" % len(data)
        if lane == args.bad_lane:
            position = lead + args.bad_block
            if not 1 <= args.bad_block <= len(data):
                raise SystemExit("make_top_lane_end: block %d is not a data block" % args.bad_block)
            rebuilt[position] = BAD_HEADER << 32 | (rebuilt[position] & 0xFFFFFFFF)
            crc = fr.crc32_words([fr.sof_payload(first["slot"], args.bins)] + data)
            if looks_like_sof(crc):
                raise SystemExit("make_top_lane_end: the orphaned EOF of lane %d would open a frame" % lane)
            note += ", invalid sync header at frame block %d" % args.bad_block
            if header_errors(rebuilt) != 1:
                raise SystemExit("make_top_lane_end: lane %d has %d header errors" % (lane, header_errors(rebuilt)))
        else:
            check = fr.parse_lane(rebuilt)
            if len(check) != 2 or check[0]["bins"] != args.bins or len(check[0]["words"]) != len(data) \
                    or not check[0]["crc_good"] or check[0]["length_good"] != (len(data) == 24 * args.bins) \
                    or check[1]["words"] != second["words"] or not check[1]["crc_good"]:
                raise SystemExit("make_top_lane_end: lane %d not rebuilt as asked" % lane)
        write_blocks(os.path.join(args.out, "lane%d.blk" % lane), rebuilt,
                     "written by tests/cases/make_top_lane_end.py")
        print("make_top_lane_end: lane %d, slot %d with %d bins, %s" % (lane, first["slot"], args.bins, note))

    # Arm a burst of 100 slots, as in the field, and give the testbench the
    # bin count and the end of the longest frame.
    script = os.path.join(args.out, "core.script")
    with open(script) as handle:
        lines = handle.read().splitlines()
    lines = [line for line in lines if not line.startswith("param burst_length ")]
    position = next(i for i, line in enumerate(lines) if line.startswith("param "))
    lines[position:position] = ["param burst_length %x" % BURST_LENGTH,
                                "param lane_end_bins %x" % args.bins,
                                "param lane_end_blocks %x" % frame_blocks,
                                "param lane_end_header_errors %x" % int(args.bad_lane is not None)]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("make_top_lane_end: script with a burst of %d slots and %d-block frames" % (BURST_LENGTH, frame_blocks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
