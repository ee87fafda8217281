#!/usr/bin/python3
"""Lane streams of top_lane_overflow_n36 with the last three frames back to back behind the first."""

import argparse
import os
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import frames as fr  # noqa: E402

BURST_LENGTH = 100


def read_blocks(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("#")]


def write_blocks(path, blocks):
    with open(path, "w") as handle:
        handle.write("# block, written by tests/cases/make_top_lane_overflow.py\n")
        for block in blocks:
            handle.write("%09x\n" % block)


def lead_idles(blocks):
    descrambler = fr.Descrambler()
    for index, block in enumerate(blocks):
        if block >> 32 == fr.SYNC_CONTROL and descrambler.descramble(block & 0xFFFFFFFF) >> 28 == fr.SOF_MARK:
            return index
    raise SystemExit("make_top_lane_overflow: no SOF found")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="model run of top_lane_overflow_n36, with core.script")
    parser.add_argument("out", help="folder to write")
    parser.add_argument("--gap", type=int, required=True,
                        help="idle blocks from the first frame's EOF to the second frame's SOF")
    parser.add_argument("--refresh-off", type=int, required=True,
                        help="frame block of the first slot at which REFRESH_INTERVAL 1 is written")
    parser.add_argument("--refresh-on", type=int, required=True,
                        help="blocks after the first frame's EOF at which REFRESH_INTERVAL 2000 is written")
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(args.source, args.out)

    frame_blocks = None
    for lane in range(fr.LANES):
        path = os.path.join(args.source, "lane%d.blk" % lane)
        blocks = read_blocks(path)
        frames = fr.parse_lane(blocks)
        if len(frames) != 4 or not all(f["crc_good"] and f["length_good"] for f in frames):
            raise SystemExit("make_top_lane_overflow: %s does not hold four good frames" % path)
        numbers = [f["slot"] for f in frames]
        if any((numbers[k + 1] - numbers[k]) % 4096 != 1 for k in range(3)) or len({f["bins"] for f in frames}) != 1:
            raise SystemExit("make_top_lane_overflow: %s does not hold consecutive slots of one bin count" % path)
        lead = lead_idles(blocks)
        plain = [fr.lane_frame(f["slot"], f["bins"], f["words"]) for f in frames]
        frame_blocks = len(plain[0])
        if not args.refresh_off < frame_blocks:
            raise SystemExit("make_top_lane_overflow: block %d is not in a frame of %d blocks" %
                             (args.refresh_off, frame_blocks))

        # lead, first frame, gap, then three frames back to back
        stream = [(fr.SYNC_CONTROL, fr.IDLE)] * lead + plain[0] + [(fr.SYNC_CONTROL, fr.IDLE)] * args.gap
        for frame in plain[1:]:
            stream += frame
        tail = len(blocks) - len(stream)
        if tail < 0:
            raise SystemExit("make_top_lane_overflow: lane %d needs %d blocks, the model sent %d" %
                             (lane, len(stream), len(blocks)))
        stream += [(fr.SYNC_CONTROL, fr.IDLE)] * tail
        scrambler = fr.Scrambler()
        rebuilt = [header << 32 | scrambler.scramble(payload) for header, payload in stream]

        # check the rebuilt lane
        check = fr.parse_lane(rebuilt)
        if [f["slot"] for f in check] != numbers or any(c["words"] != f["words"] or not c["crc_good"]
                                                        for c, f in zip(check, frames)):
            raise SystemExit("make_top_lane_overflow: lane %d not rebuilt as asked" % lane)
        write_blocks(os.path.join(args.out, "lane%d.blk" % lane), rebuilt)
        print("make_top_lane_overflow: lane %d, slot %d at block %d, slots %d to %d from block %d, %d idle blocks after" %
              (lane, numbers[0], lead, numbers[1], numbers[3], lead + frame_blocks + args.gap, tail))

    # Arm a burst of 100 slots and give the testbench the frame timing and
    # the blocks at which REFRESH_INTERVAL changes.
    script = os.path.join(args.out, "core.script")
    with open(script) as handle:
        lines = handle.read().splitlines()
    lines = [line for line in lines if not line.startswith("param burst_length ")]
    position = next(i for i, line in enumerate(lines) if line.startswith("param "))
    lines[position:position] = ["param burst_length %x" % BURST_LENGTH,
                                "param overflow_frame_blocks %x" % frame_blocks,
                                "param overflow_gap_blocks %x" % args.gap,
                                "param overflow_refresh_off %x" % args.refresh_off,
                                "param overflow_refresh_on %x" % args.refresh_on]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("make_top_lane_overflow: script with a burst of %d slots, %d-block frames, %d-block gap" %
          (BURST_LENGTH, frame_blocks, args.gap))
    return 0


if __name__ == "__main__":
    sys.exit(main())
