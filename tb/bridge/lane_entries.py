#!/usr/bin/python3
"""Lane receiver entries from the model's block files"""

# Writes laneL.ent next to laneL.blk: the {kind, data} entries that a receiver
# in lock delivers for the stream, with the index of the block that ends each
# entry, so that a feeder can replay them at line pace.

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import frames  # noqa: E402

KIND_DATA, KIND_SOF, KIND_EOF = 0, 1, 2


def read_blocks(path):
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("#"):
            raise SystemExit("lane_entries: %s has no header line" % path)
        return [int(line.split()[0], 16) for line in handle if line.strip()]


def lane_entries(blocks):
    """(block index, kind, data) for every SOF, data word and EOF."""
    descrambler = frames.Descrambler()
    entries = []
    frame = None
    for index, block in enumerate(blocks):
        header = block >> 32
        payload = descrambler.descramble(block & 0xFFFFFFFF)
        if header == frames.SYNC_DATA:
            if frame is None:
                continue
            if len(frame["words"]) < 24 * frame["bins"]:
                frame["words"].append(payload)
                entries.append((index, KIND_DATA, payload))
            else:
                frame["long"] = True
            continue
        if header != frames.SYNC_CONTROL:
            raise SystemExit("lane_entries: invalid sync header %x in block %d" % (header, index))
        if frame is None:
            if payload >> 28 == frames.SOF_MARK:
                frame = {"bins": payload & 0xFF, "sof": payload, "words": []}
                entries.append((index, KIND_SOF, payload))
            continue
        crc_good = frames.crc32_words([frame["sof"]] + frame["words"]) == payload
        length_good = len(frame["words"]) == 24 * frame["bins"] and not frame.get("long")
        entries.append((index, KIND_EOF, int(crc_good) | int(length_good) << 1))
        frame = None
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="model output folder with lane0.blk to lane3.blk")
    args = parser.parse_args()
    for lane in range(frames.LANES):
        blocks = read_blocks(os.path.join(args.folder, "lane%d.blk" % lane))
        entries = lane_entries(blocks)
        with open(os.path.join(args.folder, "lane%d.ent" % lane), "w") as handle:
            handle.write("# block kind data\n")
            for index, kind, data in entries:
                handle.write("%08x %x %08x\n" % (index, kind, data))
        eofs = [data for _, kind, data in entries if kind == KIND_EOF]
        print("lane_entries: lane %d, %d blocks, %d entries, %d frames, %d with a bad CRC or length"
              % (lane, len(blocks), len(entries), len(eofs), sum(1 for data in eofs if data != 3)))


if __name__ == "__main__":
    main()
