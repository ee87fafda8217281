#!/usr/bin/python3
"""Check received report records slot by slot against the model's reports.hex."""

import argparse
import json
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import datapath as dp  # noqa: E402
from model import scenario as sc  # noqa: E402

DAMAGED, REPLAYED, GAP = 1, 2, 4
FLAG_NAMES = {DAMAGED: "damaged", REPLAYED: "replayed", GAP: "gap"}
USER, SLOT = 1, 2
OCCASION_BIT = 19


RING_SLOTS = 341


def fail(text):
    raise SystemExit("check_reports: FAIL %s" % text)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))


def read_records(path):
    lines = read_lines(path)
    if not lines or not lines[0].startswith("#"):
        fail("%s has no header line" % path)
    records = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split(" ")
        if len(words) != 4 or any(len(w) != 8 for w in words):
            fail("%s:%d: unparsed line %r" % (path, number, line))
        try:
            records.append(tuple(int(w, 16) for w in words))
        except ValueError:
            fail("%s:%d: unparsed line %r" % (path, number, line))
    return records


def kind(record):
    return record[0] >> 28


def slot_of(record):
    return record[0] & 0xFFF


def flags_of(record):
    return (record[0] >> 24) & 0xF


def occasion_of(record):
    return (record[0] >> OCCASION_BIT) & 1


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


def slot_fields(record):
    w0, w1, w2, w3 = record
    bins = (w3 >> 16) & 0xFF
    return {"slot": w0 & 0xFFF, "flags": (w0 >> 24) & 0xF, "weight_set": (w0 >> 20) & 0xF, "ring": w1 >> 16,
            "gap_first": w2 >> 20, "gap_count": (w2 >> 8) & 0xFFF, "bins": bins,
            "skipped": not dp.MIN_BINS <= bins <= dp.MAX_BINS}


# Two-slot floor rule

def floor_source(tag, fields, average):
    """Slot number whose own floor is averaged in, or None where the slot uses its own floor."""
    if not average or tag is None or fields["flags"] != 0:
        return None
    ring, slot, bins, weight_set = tag
    if fields["ring"] != (ring + 1) % RING_SLOTS or (fields["slot"] - slot) % 4096 not in (1, 2):
        return None
    if fields["bins"] != bins or fields["weight_set"] != weight_set:
        return None
    return slot


def tag_after(fields):
    if fields["flags"] != 0:
        return None
    return (fields["ring"], fields["slot"], fields["bins"], fields["weight_set"])


def describe(source):
    return "its own floor" if source is None else "the mean with slot %d" % source


def model_sources(order, fields, reset_slots, average):
    """The rule applied to the model's own SLOT records: {slot: (source of occasion 0, of occasion 1)}."""
    tags = [None, None]
    sources = {}
    for slot in order:
        if slot in reset_slots:
            tags = [None, None]
        if fields[slot]["skipped"]:
            continue
        sources[slot] = tuple(floor_source(tags[occasion], fields[slot], average) for occasion in (0, 1))
        tags = [tag_after(fields[slot])] * 2
    return sources


# Model stage files

def read_stage_table(path, columns):
    lines = read_lines(path)
    if not lines or lines[0].split()[1:] != columns:
        fail("%s does not start with the header # %s" % (path, " ".join(columns)))
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(columns):
            fail("%s:%d: unparsed line %r" % (path, number, line))
        try:
            rows.append([int(field, 16) for field in fields])
        except ValueError:
            fail("%s:%d: unparsed line %r" % (path, number, line))
    if not rows:
        fail("%s holds no lines" % path)
    return np.array(rows, dtype=np.int64)


def read_profiles(path):
    """{(slot, occasion): (32, 256) cell powers}, every cell exactly once."""
    rows = read_stage_table(path, ["slot", "occ", "beam", "cell", "p"])
    profiles = {}
    keys = rows[:, 0] * 2 + rows[:, 1]
    for key in np.unique(keys):
        part = rows[keys == key]
        profile = np.full((dp.BEAMS, dp.FFT_LEN), -1, dtype=np.int64)
        profile[part[:, 2], part[:, 3]] = part[:, 4]
        if len(part) != dp.BEAMS * dp.FFT_LEN or np.any(profile < 0):
            fail("%s: slot %d occasion %d does not hold every cell once" % (path, key >> 1, key & 1))
        profiles[(int(key >> 1), int(key & 1))] = profile
    return profiles


def read_floors(path):
    """{(slot, occasion): (own floors, floors used)}, every beam exactly once."""
    rows = read_stage_table(path, ["slot", "occ", "beam", "floor", "used", "threshold"])
    floors = {}
    keys = rows[:, 0] * 2 + rows[:, 1]
    for key in np.unique(keys):
        part = rows[keys == key]
        own = np.full(dp.BEAMS, -1, dtype=np.int64)
        used = np.full(dp.BEAMS, -1, dtype=np.int64)
        own[part[:, 2]] = part[:, 3]
        used[part[:, 2]] = part[:, 4]
        if len(part) != dp.BEAMS or np.any(own < 0):
            fail("%s: slot %d occasion %d does not hold every beam once" % (path, key >> 1, key & 1))
        floors[(int(key >> 1), int(key & 1))] = (own, used)
    return floors


# Expected records from the stage files

def occasion_result(profile, own, previous, registers, bins):
    """Candidates and users of one occasion, with previous the own floors averaged in or None."""
    settings = dp.resolve_occasion_settings(registers, bins)
    used = dp.used_floor(own, previous, previous is not None)
    threshold = dp.beam_threshold(used, registers["threshold"])
    candidates = dp.peak_search(profile, threshold, settings["guard"], registers["second_ratio"],
                                dp.capped_floor(used))
    users = dp.beam_merge(candidates, profile, registers["sidelobe_ratio"], settings["window"])
    return candidates, users


def expected_records(fields, sources, profiles, floors, registers):
    """Records of one slot with the model's fields, each occasion on the floor that sources names."""
    results = []
    for occasion in (0, 1):
        key = (fields["slot"], occasion)
        if key not in profiles or key not in floors:
            fail("slot %d occasion %d has no lines in profile.hex or floor.hex" % key)
        previous = None
        if sources[occasion] is not None:
            if (sources[occasion], occasion) not in floors:
                fail("slot %d occasion %d averages with slot %d, which has no lines in floor.hex" %
                     (fields["slot"], occasion, sources[occasion]))
            previous = floors[(sources[occasion], occasion)][0]
        results.append(occasion_result(profiles[key], floors[key][0], previous, registers, fields["bins"]))
    descriptors = [dp.occasion_descriptor(fields["slot"], occasion, fields["flags"], fields["weight_set"],
                                          fields["ring"], fields["bins"], fields["gap_first"], fields["gap_count"])
                   for occasion in (0, 1)]
    records = [dp.user_record(descriptors[occasion], user, user["floor"])
               for occasion in (0, 1) for user in results[occasion][1]]
    records.append(dp.slot_record(descriptors[1], [len(users) for _, users in results],
                                  [sum(c.get("report", True) for c in candidates) for candidates, _ in results]))
    return records


def check_stage_files(order, fields, sources, profiles, floors, registers):
    """Problems found where the stage files disagree with themselves or with the model's rule."""
    problems = []
    for slot in order:
        if fields[slot]["skipped"]:
            continue
        for occasion in (0, 1):
            key = (slot, occasion)
            if key not in profiles or key not in floors:
                problems.append("slot %d occasion %d has no lines in profile.hex or floor.hex" % key)
                continue
            profile = profiles[key]
            own, used = floors[key]
            guard = dp.resolve_occasion_settings(registers, fields[slot]["bins"])["guard"]
            if not np.array_equal(dp.own_floor(profile, np.argmax(profile, axis=-1), guard), own):
                problems.append("slot %d occasion %d: own floors of floor.hex differ from those of profile.hex" % key)
            source = sources[slot][occasion]
            previous = floors.get((source, occasion), (None,))[0] if source is not None else None
            if source is not None and previous is None:
                problems.append("slot %d occasion %d averages with slot %d, which has no lines in floor.hex" %
                                (slot, occasion, source))
            elif not np.array_equal(dp.used_floor(own, previous, previous is not None), used):
                problems.append("slot %d occasion %d: floor.hex does not use %s, as the two-slot rule on the "
                                "model's records says" % (slot, occasion, describe(source)))
    return problems


def occasion_part(records, occasion):
    """USER records of one occasion and that occasion's counts in the SLOT record."""
    users = [r for r in records if kind(r) == USER and occasion_of(r) == occasion]
    end = records[-1]
    shift = 8 * (1 - occasion)
    return users, (end[1] >> shift) & 0xFF, (end[3] >> shift) & 0xFF


def read_core_resets(path):
    """clk_core resets that the testbench applied, each as (slot, ring) of the next slot started, or None."""
    lines = read_lines(path)
    if not lines or not lines[0].startswith("#"):
        fail("%s has no header line" % path)
    resets = []
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        try:
            if words == ["reset", "none"]:
                resets.append(None)
            elif len(words) == 3 and words[0] == "reset":
                resets.append((int(words[1], 16), int(words[2], 16)))
            else:
                raise ValueError
        except ValueError:
            fail("%s:%d: unparsed line %r" % (path, number, line))
    return resets


def derive_sources(received, order, model_fields, arrived, resets, average, say):
    """The rule applied to the records that arrived: {index of group: (source of occasion 0, of occasion 1)}.

    The tags are carried as sets of the values that the core can hold. Slots of the model that did not
    arrive may have been processed unseen, so they add every tag that they could have left.
    """
    position = {slot: index for index, slot in enumerate(order)}
    tags = [{None}, {None}]
    previous_index, previous_ring = -1, -1
    next_reset = 0
    sources = {}
    problems = []
    for index, (slot, records) in enumerate(received):
        fields = slot_fields(records[-1])
        fields["weight_set"] = model_fields[slot]["weight_set"]

        # add what unseen slots could have left
        here = position[slot]
        unseen = [order[i] for i in range(previous_index + 1, here) if order[i] not in arrived]
        if unseen:
            rings = {(previous_ring + k) % RING_SLOTS for k in range(1, len(unseen) + 1)}
            rings |= {fields["ring"] - k for k in range(1, min(len(unseen), fields["ring"]) + 1)}
            for occasion in (0, 1):
                tags[occasion] |= {None}
                tags[occasion] |= {(ring, other, model_fields[other]["bins"], model_fields[other]["weight_set"])
                                   for other in unseen if not model_fields[other]["skipped"] for ring in rings}
        previous_index, previous_ring = max(previous_index, here), fields["ring"]

        # clear the tags at each clk_core reset before this slot
        while next_reset < len(resets) and resets[next_reset] == (slot, fields["ring"]):
            say("clk_core reset before slot %d (ring %d) clears the floor tags" % (slot, fields["ring"]))
            tags = [{None}, {None}]
            next_reset += 1

        if fields["skipped"]:
            continue
        decided = []
        for occasion in (0, 1):
            outcomes = {floor_source(tag, fields, average) for tag in tags[occasion]}
            if len(outcomes) != 1:
                problems.append("slot %d occasion %d: the floor cannot be decided from the records, it may use %s" %
                                (slot, occasion, " or ".join(sorted(describe(s) for s in outcomes))))
            decided.append(sorted(outcomes, key=lambda s: -1 if s is None else s)[0])
        sources[index] = tuple(decided)
        tags = [{tag_after(fields)}, {tag_after(fields)}]

    for reset in resets[next_reset:]:
        if reset is None:
            say("clk_core reset with no slot after it")
        else:
            problems.append("clk_core reset before slot %d (ring %d): no such slot arrived after the resets before it" %
                            reset)
    return sources, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("got", help="records from the report link receiver")
    parser.add_argument("want", help="the model's reports.hex")
    parser.add_argument("--scenario", required=True, help="the case, for the registers and the model's resets")
    parser.add_argument("--no-stages", action="store_true",
                        help="the model wrote no stage files, so every slot must follow the model's floor decision")
    parser.add_argument("--core-resets", help="clk_core resets that the testbench applied (core_resets.txt)")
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
    model_fields = {slot: slot_fields(records[-1]) for slot, records in model.items()}

    # registers and the model's own clk_core resets
    try:
        with open(args.scenario) as handle:
            scenario = json.load(handle)
        registers = sc.register_values(scenario)
    except (OSError, ValueError, KeyError) as error:
        fail("cannot take the registers from %s: %s" % (args.scenario, error))
    reset_slots = {s["slot"] for s in scenario.get("slots", []) if s.get("core_reset_before", False)}
    average = registers["floor_average"]
    resets = read_core_resets(args.core_resets) if args.core_resets else []

    def say(text):
        print("check_reports: %s" % text)

    # the model's floors, rebuilt from its stage files
    errors = []
    sources = model_sources(order, model_fields, reset_slots, average)
    profiles = floors = None
    recomputed = {}
    if not args.no_stages:
        folder = os.path.dirname(os.path.abspath(args.want))
        profiles = read_profiles(os.path.join(folder, "profile.hex"))
        floors = read_floors(os.path.join(folder, "floor.hex"))
        errors += check_stage_files(order, model_fields, sources, profiles, floors, registers)
        for slot in order:
            if model_fields[slot]["skipped"]:
                continue
            recomputed[slot] = expected_records(model_fields[slot], sources[slot], profiles, floors, registers)
            if recomputed[slot] != model[slot]:
                errors.append("slot %d: records formed from the stage files differ from reports.hex" % slot)
        say("%d model slots formed again from profile.hex and floor.hex, %d equal to reports.hex" %
            (len(recomputed), sum(recomputed[s] == model[s] for s in recomputed)))

    # slots that never arrive were never stored, so every later slot sits that
    # many ring entries lower than the model's numbering
    received = [(slot, records) for slot, records, complete in group(got) if complete and slot in model]
    arrived = {slot for slot, records in received}
    ring_shift = {}
    missing = 0
    for slot in order:
        ring_shift[slot] = missing
        if slot not in arrived:
            missing += 1

    # floor of every occasion that arrived, by the rule on what arrived
    derived, problems = derive_sources(received, order, model_fields, arrived, resets, average, say)
    errors += problems
    expected = {}
    counts = {"averaged": 0, "own": 0, "changed": 0}
    for index, (slot, records) in enumerate(received):
        if index not in derived or model_fields[slot]["skipped"]:
            continue
        for occasion in (0, 1):
            counts["own" if derived[index][occasion] is None else "averaged"] += 1
            if derived[index][occasion] != sources[slot][occasion]:
                counts["changed"] += 1
                say("slot %d occasion %d uses %s, where the model used %s" %
                    (slot, occasion, describe(derived[index][occasion]), describe(sources[slot][occasion])))
        if derived[index] == sources[slot]:
            continue
        if args.no_stages:
            errors.append("slot %d: its floor differs from the model's, and without stage files its records "
                          "cannot be formed" % slot)
            continue
        records = expected_records(model_fields[slot], derived[index], profiles, floors, registers)
        for occasion in (0, 1):
            if derived[index][occasion] == sources[slot][occasion] and \
                    occasion_part(records, occasion) != occasion_part(model[slot], occasion):
                errors.append("slot %d occasion %d: records formed on the model's floor differ from reports.hex" %
                              (slot, occasion))
        expected[index] = records
    say("floors of %d received occasions: %d averaged, %d on their own floor, %d differ from the model's" %
        (counts["averaged"] + counts["own"], counts["averaged"], counts["own"], counts["changed"]))

    # After a clk_sdram reset the ring starts again at entry 0, so the first
    # slot received at entry 0 against a higher model entry restarts the count.
    restart = None

    seen = {}
    covered = set()
    flagged = {name: 0 for name in FLAG_NAMES.values()}
    matched = incomplete = 0
    index = -1
    for slot, records, complete in group(got):
        if not complete:
            incomplete += 1
            if "incomplete" not in allow:
                errors.append("slot %d: %d records without a SLOT record" % (slot, len(records)))
            continue
        if slot not in model:
            errors.append("slot %d: not in the model" % slot)
            continue
        index += 1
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
        theirs = [masked(r, extra, bool(extra & GAP)) for r in expected.get(index, model[slot])]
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
            errors.append("slot %d: records differ from the expected ones (%d received, %d expected)" %
                          (slot, len(mine), len(theirs)))
            for position in range(max(len(mine), len(theirs))):
                left = mine[position] if position < len(mine) else None
                right = theirs[position] if position < len(theirs) else None
                if left != right:
                    show = lambda r: "(none)" if r is None else " ".join("%08x" % w for w in r)
                    errors.append("  received %s" % show(left))
                    errors.append("  expected %s" % show(right))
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
