#!/usr/bin/python3
"""Check received report records slot by slot against the model's reports.hex."""

import argparse
import sys

DAMAGED, REPLAYED, GAP = 1, 2, 4
FLAG_NAMES = {DAMAGED: "damaged", REPLAYED: "replayed", GAP: "gap"}
USER, SLOT = 1, 2


RING_SLOTS = 341


def read_records(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit("check_reports: FAIL cannot read %s: %s" % (path, error))
    if not lines or not lines[0].startswith("#"):
        raise SystemExit("check_reports: FAIL %s has no header line" % path)
    records = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split(" ")
        if len(words) != 4 or any(len(w) != 8 for w in words):
            raise SystemExit("check_reports: FAIL %s:%d: unparsed line %r" % (path, number, line))
        try:
            records.append(tuple(int(w, 16) for w in words))
        except ValueError:
            raise SystemExit("check_reports: FAIL %s:%d: unparsed line %r" % (path, number, line))
    return records


def kind(record):
    return record[0] >> 28


def slot_of(record):
    return record[0] & 0xFFF


def flags_of(record):
    return (record[0] >> 24) & 0xF


def group(records):
    """Split into (slot, records, complete); a group is complete when its SLOT record closes it."""
    groups = []
    current = []
    for record in records:
        if kind(record) == USER:
            if current and slot_of(current[0]) != slot_of(record):
                groups.append((slot_of(current[0]), current, False))
                current = []
            current.append(record)
        elif kind(record) == SLOT:
            if current and slot_of(current[0]) != slot_of(record):
                groups.append((slot_of(current[0]), current, False))
                current = []
            current.append(record)
            groups.append((slot_of(record), current, True))
            current = []
        else:
            groups.append((slot_of(record), [record], False))
    if current:
        groups.append((slot_of(current[0]), current, False))
    return groups


def masked(record, mask, clear_gap_fields):
    words = list(record)
    words[0] &= ~(mask << 24)
    if clear_gap_fields and kind(record) == SLOT:
        words[2] &= 0x000000FF
    return tuple(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("got", help="records from the report link receiver")
    parser.add_argument("want", help="the model's reports.hex")
    parser.add_argument("--allow", default="", help="comma list: damaged, gap, replayed, lost, incomplete")
    parser.add_argument("--require", default="", help="comma list of flags that must appear")
    parser.add_argument("--min-slots", type=int, default=1, help="complete slots that must arrive")
    parser.add_argument("--ring-restart", action="store_true",
                        help="a clk_sdram reset may clear the ring once, so ring indices start again at 0")
    args = parser.parse_args()
    allow = {a for a in args.allow.split(",") if a}
    require = {a for a in args.require.split(",") if a}
    unknown = (allow | require) - {"damaged", "gap", "replayed", "lost", "incomplete"}
    if unknown:
        print("check_reports: FAIL unknown option %s" % ", ".join(sorted(unknown)))
        return 1

    got = read_records(args.got)
    want = read_records(args.want)
    model = {}
    order = []
    for slot, records, complete in group(want):
        if not complete or slot in model:
            print("check_reports: FAIL model file %s is not one group per slot" % args.want)
            return 1
        model[slot] = records
        order.append(slot)

    # slots that never arrive were never stored, so every later slot sits that
    # many ring entries lower than the model's numbering
    arrived = {slot for slot, records, complete in group(got) if complete}
    ring_shift = {}
    missing = 0
    for slot in order:
        ring_shift[slot] = missing
        if slot not in arrived:
            missing += 1

    # After a clk_sdram reset the ring starts again at entry 0, so the first
    # slot received at entry 0 against a higher model entry restarts the count.
    restart = None

    errors = []
    seen = {}
    covered = set()
    flagged = {name: 0 for name in FLAG_NAMES.values()}
    matched = incomplete = 0
    for slot, records, complete in group(got):
        if not complete:
            incomplete += 1
            if "incomplete" not in allow:
                errors.append("slot %d: %d records without a SLOT record" % (slot, len(records)))
            continue
        if slot not in model:
            errors.append("slot %d: not in the model" % slot)
            continue
        end = records[-1]
        extra = flags_of(end) & ~flags_of(model[slot][-1])
        for bit, name in FLAG_NAMES.items():
            if extra & bit:
                flagged[name] += 1
                if name not in allow:
                    errors.append("slot %d: unexpected %s flag" % (slot, name))
        if extra & GAP:
            first = (end[2] >> 20) & 0xFFF
            count = (end[2] >> 8) & 0xFFF
            covered.update((first + i) % 4096 for i in range(count))
        if slot in seen and not extra & REPLAYED:
            errors.append("slot %d: received twice without the replayed flag" % slot)
        seen[slot] = True
        if extra & DAMAGED:
            continue
        mine = [masked(r, extra, bool(extra & GAP)) for r in records]
        theirs = [masked(r, extra, bool(extra & GAP)) for r in model[slot]]
        if theirs and kind(theirs[-1]) == SLOT:
            words = list(theirs[-1])
            ring = ((words[1] >> 16) - ring_shift[slot]) % RING_SLOTS
            if args.ring_restart and restart is None and ring != 0 and kind(mine[-1]) == SLOT \
                    and mine[-1][1] >> 16 == 0:
                restart = slot
                print("check_reports: ring restarts at 0 with slot %d" % slot)
            if restart is not None:
                between = order[order.index(restart):order.index(slot)]
                ring = sum(1 for s in between if s in arrived) % RING_SLOTS
            words[1] = (ring << 16) | (words[1] & 0xFFFF)
            theirs[-1] = tuple(words)
        if mine != theirs:
            errors.append("slot %d: records differ from the model (%d received, %d expected)" %
                          (slot, len(mine), len(theirs)))
            for index in range(max(len(mine), len(theirs))):
                left = mine[index] if index < len(mine) else None
                right = theirs[index] if index < len(theirs) else None
                if left != right:
                    show = lambda r: "(none)" if r is None else " ".join("%08x" % w for w in r)
                    errors.append("  received %s" % show(left))
                    errors.append("  model    %s" % show(right))
                    break
        else:
            matched += 1

    lost = [s for s in order if s not in seen]
    for slot in lost:
        if slot in covered and "gap" in allow:
            continue
        if "lost" not in allow:
            errors.append("slot %d: lost without a gap flag" % slot)
    for name in require:
        if flagged.get(name, 0) == 0:
            errors.append("no slot carries the %s flag" % name)
    if len(seen) < args.min_slots:
        errors.append("%d complete slots received, at least %d expected" % (len(seen), args.min_slots))

    print("check_reports: %d model slots, %d received, %d matched, %d lost, %d incomplete groups, "
          "extra flags: %s" % (len(order), len(seen), matched, len(lost), incomplete,
                               ", ".join("%s %d" % item for item in flagged.items())))
    if errors:
        for line in errors[:30]:
            print("check_reports: ERROR %s" % line)
        print("check_reports: FAIL %d problems" % len([e for e in errors if not e.startswith("  ")]))
        return 1
    print("check_reports: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
