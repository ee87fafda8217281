#!/usr/bin/python3
"""Compare testbench dumps with the model's files."""

import argparse
import difflib
import os
import re
import sys

# fields (name, bits) of every model file
FORMATS = {
    "weights.hex": [("set", 4), ("beam", 5), ("antenna", 6), ("wr", 16), ("wi", 16)],
    "replay.hex": [("hdr", 1), ("word", 32)],
    "corr.hex": [("slot", 12), ("occ", 1), ("antenna", 6), ("bin", 8), ("y_re", 16), ("y_im", 16)],
    "lanes.hex": [("slot", 12), ("occ", 1), ("beam", 5), ("bin", 8), ("re", 18), ("im", 18)],
    "ifft.hex": [("slot", 12), ("occ", 1), ("beam", 5), ("cell", 8), ("re", 18), ("im", 18)],
    "profile.hex": [("slot", 12), ("occ", 1), ("beam", 5), ("cell", 8), ("p", 24)],
    "floor.hex": [("slot", 12), ("occ", 1), ("beam", 5), ("floor", 28), ("used", 28), ("threshold", 28)],
    "cand.hex": [("slot", 12), ("occ", 1), ("beam", 5), ("rank", 1), ("report", 1), ("cell", 8), ("pm", 24), ("p0", 24),
                 ("pp", 24), ("floor", 24)],
    "reports.hex": [("w0", 32), ("w1", 32), ("w2", 32), ("w3", 32)],
}

# A noise-only slot can leave no candidate, so only this file may hold no records.
MAY_BE_EMPTY = {"cand.hex"}

HEX = re.compile(r"^[0-9a-f]+$")
SHOW = 10


class FormatError(Exception):
    pass


def header_names(line):
    """Field names of a header line; '(bits)' suffixes and commas are ignored."""
    text = line[1:].replace(",", " ")
    return [re.sub(r"\(\d+\)$", "", word) for word in text.split()]


def read_dump(path, fields):
    """Return the record lines of a dump after checking its header and every line."""
    if not os.path.isfile(path):
        raise FormatError("%s: missing" % path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise FormatError("%s: empty" % path)
    if not lines[0].startswith("#"):
        raise FormatError("%s:1: no header line" % path)
    names = header_names(lines[0])
    wanted = [name for name, _ in fields]
    if names != wanted:
        raise FormatError("%s:1: header names %s, expected %s" % (path, " ".join(names),
                                                                   " ".join(wanted)))
    records = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split(" ")
        if len(words) != len(fields):
            raise FormatError("%s:%d: %d fields, expected %d: %r" % (path, number, len(words),
                                                                     len(fields), line))
        for word, (name, bits) in zip(words, fields):
            if len(word) != (bits + 3) // 4 or not HEX.match(word) or int(word, 16) >> bits:
                raise FormatError("%s:%d: field %s %r is not %d-bit hexadecimal" %
                                  (path, number, name, word, bits))
        records.append(line)
    return records


def compare(got_path, want_path, fields, allow_empty=False):
    """Print a report and return the number of differences (or raise FormatError)."""
    got = read_dump(got_path, fields)
    want = read_dump(want_path, fields)
    if not want and not allow_empty:
        raise FormatError("%s: no records" % want_path)
    differences = []
    if len(got) == len(want):
        for index, (left, right) in enumerate(zip(got, want)):
            if left != right:
                differences.append((index, index, left, right))
    else:
        # Align by content so that a lost or extra record shows as one difference.
        matcher = difflib.SequenceMatcher(None, got, want, autojunk=False)
        for tag, g0, g1, w0, w1 in matcher.get_opcodes():
            if tag == "equal":
                continue
            for offset in range(max(g1 - g0, w1 - w0)):
                left = got[g0 + offset] if g0 + offset < g1 else None
                right = want[w0 + offset] if w0 + offset < w1 else None
                differences.append((g0 + offset, w0 + offset, left, right))
    name = os.path.basename(want_path)
    if differences:
        print("compare %s: %d records differ (%d from the testbench, %d from the model)" %
              (name, len(differences), len(got), len(want)))
        header = " ".join(n for n, _ in fields)
        print("  line    side        %s" % header)
        for got_index, want_index, left, right in differences[:SHOW]:
            print("  %6d  testbench   %s" % (got_index + 2, left if left is not None else "(none)"))
            print("  %6d  model       %s" % (want_index + 2, right if right is not None else "(none)"))
        if len(differences) > SHOW:
            print("  ... %d more" % (len(differences) - SHOW))
    else:
        print("compare %s: %d records match" % (name, len(want)))
    return len(differences)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("got", help="testbench dump folder or file")
    parser.add_argument("want", help="model folder or file")
    parser.add_argument("files", nargs="*", help="file names when comparing folders")
    parser.add_argument("--format", help="file format when the names differ, e.g. reports.hex")
    parser.add_argument("--allow-empty", action="store_true",
                        help="accept a model file with a header and no records")
    parser.add_argument("--stages", metavar="FILE",
                        help="stage files to compare or leave out, as tb/signoff/netlist_tb.py --stages writes them")
    args = parser.parse_args()

    # add the stage files that the netlist can show, and name those left out
    left_out = 0
    if args.stages:
        try:
            lines = open(args.stages).read().splitlines()
        except OSError as error:
            print("compare: FAIL cannot read %s: %s" % (args.stages, error))
            return 1
        listed = 0
        for number, line in enumerate(lines, start=1):
            if line.startswith("#"):
                continue
            words = line.split()
            listed += 1
            if len(words) == 2 and words[0] == "compare" and words[1] in FORMATS:
                args.files.append(words[1])
            elif len(words) > 2 and words[0] == "leave" and words[1] in FORMATS:
                print("compare %s: left out, no driver for %s" % (words[1], ", ".join(words[2:])))
                left_out += 1
            else:
                print("compare: FAIL %s:%d: unparsed line %r" % (args.stages, number, line))
                return 1
        if not listed:
            print("compare: FAIL %s lists no stage file" % args.stages)
            return 1

    if os.path.isdir(args.want):
        if not args.files:
            print("compare: FAIL no file names given for folders")
            return 1
        pairs = [(os.path.join(args.got, n), os.path.join(args.want, n), n) for n in args.files]
    else:
        pairs = [(args.got, args.want, args.format or os.path.basename(args.want))]

    failed = 0
    for got, want, name in pairs:
        if name not in FORMATS:
            print("compare: FAIL unknown file format %s" % name)
            failed += 1
            continue
        try:
            if compare(got, want, FORMATS[name], args.allow_empty or name in MAY_BE_EMPTY):
                failed += 1
        except FormatError as error:
            print("compare: FAIL %s" % error)
            failed += 1
    if failed:
        print("compare: FAIL %d of %d files" % (failed, len(pairs)))
        return 1
    print("compare: PASS %d files%s" % (len(pairs), ", %d left out" % left_out if args.stages else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
