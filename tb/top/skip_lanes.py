#!/usr/bin/python3
"""Copy a model run and give the frames of some slots a bin count outside 16 to 251."""

import argparse
import os
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import frames as fr  # noqa: E402


def read_blocks(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    return [int(line, 16) for line in lines]


def write_blocks(path, blocks):
    with open(path, "w") as handle:
        handle.write("# block\n")
        for block in blocks:
            handle.write("%09x\n" % block)


def lead_idles(blocks):
    """Control blocks before the first SOF, found by descrambling."""
    descrambler = fr.Descrambler()
    for index, block in enumerate(blocks):
        if descrambler.descramble(block & 0xFFFFFFFF) >> 28 == fr.SOF_MARK and block >> 32 == fr.SYNC_CONTROL:
            return index
    raise SystemExit("skip_lanes: no SOF found")


def frame_ok(blocks, start, bins, data_words):
    """The frame at block `start` has the bin count, the data blocks and a good CRC over all of them."""
    descrambler = fr.Descrambler()
    payloads = [descrambler.descramble(block & 0xFFFFFFFF) for block in blocks]
    sof = payloads[start]
    if blocks[start] >> 32 != fr.SYNC_CONTROL or sof >> 28 != fr.SOF_MARK or sof & 0xFF != bins:
        return False
    data = payloads[start + 1:start + 1 + data_words]
    if any(block >> 32 != fr.SYNC_DATA for block in blocks[start + 1:start + 1 + data_words]):
        return False
    end = start + 1 + data_words
    return blocks[end] >> 32 == fr.SYNC_CONTROL and payloads[end] == fr.crc32_words([sof] + data)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="folder of a model run")
    parser.add_argument("out", help="folder to write")
    parser.add_argument("--slot-index", type=int, nargs="+", default=[-1],
                        help="frames to change, counted from 0 (default the last)")
    parser.add_argument("--bins", type=int, nargs="+", default=[15],
                        help="bin count written into each SOF, one for every frame or one for all")
    parser.add_argument("--data-bins", type=int, help="bins of samples that each frame carries (default --bins)")
    parser.add_argument("--blocks-per-slot", type=int, required=True)
    parser.add_argument("--closing-frame", action="store_true",
                        help="send one more frame, numbered after the last, whose SOF closes the slot before it")
    args = parser.parse_args()

    if len(args.bins) == 1:
        args.bins *= len(args.slot_index)
    if len(args.bins) != len(args.slot_index):
        raise SystemExit("skip_lanes: %d bin counts for %d frames" % (len(args.bins), len(args.slot_index)))
    for bins in args.bins:
        if 16 <= bins <= 251:
            raise SystemExit("skip_lanes: %d bins would not be skipped" % bins)
    carried = args.bins if args.data_bins is None else [args.data_bins] * len(args.bins)
    changes = list(zip(args.slot_index, args.bins, [24 * bins for bins in carried]))
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(args.source, args.out)

    for lane in range(fr.LANES):
        path = os.path.join(args.source, "lane%d.blk" % lane)
        blocks = read_blocks(path)
        frames = fr.parse_lane(blocks)
        if not frames or not all(frame["crc_good"] and frame["length_good"] for frame in frames):
            raise SystemExit("skip_lanes: %s does not hold good frames only" % path)
        lead = lead_idles(blocks)
        plain = [fr.lane_frame(frame["slot"], frame["bins"], frame["words"]) for frame in frames]

        # Keep the first samples of each slot, or repeat them up to the new length.
        for index, bins, wanted in changes:
            words = frames[index]["words"]
            data = (words * (wanted // len(words) + 1))[:wanted]
            plain[index] = fr.lane_frame(frames[index]["slot"], bins, data)

        # A frame with fewer than 16 bins is closed by the next SOF only.
        extra = 0
        if args.closing_frame:
            last = frames[-1]
            plain.append(fr.lane_frame((last["slot"] + 1) % 4096, last["bins"], last["words"]))
            extra = args.blocks_per_slot
        rebuilt = fr.lane_stream(plain, lead, args.blocks_per_slot, fr.Scrambler())
        if len(rebuilt) != len(blocks) + extra:
            raise SystemExit("skip_lanes: lane %d has %d blocks, %d before" % (lane, len(rebuilt), len(blocks)))
        for index, bins, wanted in changes:
            if not frame_ok(rebuilt, lead + (index % len(frames)) * args.blocks_per_slot, bins, wanted):
                raise SystemExit("skip_lanes: lane %d frame %d not rebuilt" % (lane, index))
            print("skip_lanes: lane %d, slot %d now has %d bins in its SOF and %d data blocks"
                  % (lane, frames[index]["slot"], bins, wanted))
        write_blocks(os.path.join(args.out, "lane%d.blk" % lane), rebuilt)

    # Name each skipped slot and its bin count in the register script, for the testbench.
    script = os.path.join(args.out, "core.script")
    with open(script) as handle:
        lines = handle.read().splitlines()
    position = max(i for i, line in enumerate(lines) if line.startswith("param ")) + 1
    lines[position:position] = ["param skip_bins_%d %x" % (index % len(frames), bins)
                                for index, bins, _ in changes]
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
