#!/usr/bin/python3
"""Check that the model's files of a scenario still show the effects that the scenario claims."""

import argparse
import copy
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import run as model_run  # noqa: E402

USER = 1
RANK_BIT = 18
EFFECTS = ("averaged", "averaging_changes_users", "own_floor", "reset_changes_users", "second_candidate")


def fail(text):
    print("check_claims: FAIL %s" % text)
    sys.exit(1)


def read_table(path, columns):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    if not lines or lines[0].split()[1:] != columns:
        fail("%s does not start with the header # %s" % (path, " ".join(columns)))
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(columns):
            fail("%s:%d: unparsed line %r" % (path, number, line))
        try:
            rows.append(dict(zip(columns, (int(field, 16) for field in fields))))
        except ValueError:
            fail("%s:%d: unparsed line %r" % (path, number, line))
    return rows


def floors_by_slot(rows):
    """{slot: {(occasion, beam): (own, used)}} in file order, and the slot order."""
    floors = {}
    order = []
    for row in rows:
        if row["slot"] not in floors:
            floors[row["slot"]] = {}
            order.append(row["slot"])
        floors[row["slot"]][(row["occ"], row["beam"])] = (row["floor"], row["used"])
    return floors, order


def users_from_records(records):
    """{slot: sorted list of (occasion, beam, rank, cell)} from USER records."""
    users = {}
    for w0, w1, w2, w3 in records:
        if w0 >> 28 != USER:
            continue
        key = (w0 >> 19 & 1, w2 >> 24 & 0x1F, w0 >> RANK_BIT & 1, w3 >> 24)
        users.setdefault(w0 & 0xFFF, []).append(key)
    return {slot: sorted(keys) for slot, keys in users.items()}


def model_users(scenario):
    """Run the model on a variant of the scenario; {slot: sorted (occasion, beam, rank, cell)}."""
    output = model_run.run(scenario)
    return users_from_records(output["records"])


def show(users):
    return ", ".join("occ %d beam %d rank %d cell %d" % key for key in users) or "none"


def check_averaged(claim, floors, order):
    slot = claim["slot"]
    if slot not in floors:
        return "slot %d has no floor.hex lines" % slot
    position = order.index(slot)
    if position == 0:
        return "slot %d is the first processed slot, it has no previous floor" % slot
    previous = floors[order[position - 1]]
    beams = floors[slot]
    if len(beams) != 64 or set(previous) != set(beams):
        return "slot %d has %d floor lines, the slot before %d" % (slot, len(beams), len(previous))
    wrong = [key for key, (own, used) in beams.items() if used != (own + previous[key][0] + 1) >> 1]
    if wrong:
        occasion, beam = wrong[0]
        return "slot %d occasion %d beam %d: used %d is not the mean of own %d and previous %d" % (
            slot, occasion, beam, beams[wrong[0]][1], beams[wrong[0]][0], previous[wrong[0]][0])
    if all(own == used for own, used in beams.values()):
        return "slot %d: every floor used equals the own floor, so averaging shows nowhere" % slot
    print("check_claims: slot %d averaged with slot %d in all 64 beams" % (slot, order[position - 1]))
    return None


def check_own(slot, floors):
    if slot not in floors:
        return "slot %d has no floor.hex lines" % slot
    averaged = [key for key, (own, used) in floors[slot].items() if own != used]
    if averaged:
        return "slot %d occasion %d beam %d uses %d, not its own floor %d" % (
            (slot,) + averaged[0] + floors[slot][averaged[0]][::-1])
    return None


def check_changes(claim, users, variant_users, what):
    slot = claim["slot"]
    mine = users.get(slot, [])
    theirs = variant_users.get(slot, [])
    if mine == theirs:
        return "slot %d reports the same users %s %s" % (slot, what, show(mine))
    print("check_claims: slot %d reports %s, %s %s" % (slot, show(mine), what, show(theirs)))
    return None


def check_second(claim, candidates, users):
    slot, occasion, beam = claim["slot"], claim["occasion"], claim["beam"]
    ranks = [c for c in candidates if (c["slot"], c["occ"], c["beam"]) == (slot, occasion, beam)]
    if not any(c["rank"] == 1 and c["report"] == 1 for c in ranks):
        return "slot %d occasion %d beam %d has no rank 1 candidate to report in cand.hex" % (slot, occasion, beam)
    reported = [key for key in users.get(slot, []) if key[:3] == (occasion, beam, 1)]
    if not reported:
        return "slot %d occasion %d beam %d: no USER record with the rank bit" % (slot, occasion, beam)
    print("check_claims: slot %d occasion %d beam %d reports a second candidate at cell %d" % (
        slot, occasion, beam, reported[0][3]))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenario", help="scenario file with its claims")
    parser.add_argument("model", help="the model's folder of that scenario")
    args = parser.parse_args()

    try:
        with open(args.scenario) as handle:
            scenario = json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (args.scenario, error))
    claims = scenario.get("claims")
    if not claims:
        fail("%s claims nothing" % args.scenario)
    if not scenario.get("purpose"):
        fail("%s has no purpose" % args.scenario)
    unknown = [c.get("effect") for c in claims if c.get("effect") not in EFFECTS]
    if unknown:
        fail("unknown effects %s" % ", ".join(map(str, unknown)))

    floors, order = floors_by_slot(read_table(os.path.join(args.model, "floor.hex"),
                                              ["slot", "occ", "beam", "floor", "used", "threshold"]))
    candidates = read_table(os.path.join(args.model, "cand.hex"),
                            ["slot", "occ", "beam", "rank", "report", "cell", "pm", "p0", "pp", "floor"])
    records = [tuple(row[name] for name in ("w0", "w1", "w2", "w3"))
               for row in read_table(os.path.join(args.model, "reports.hex"), ["w0", "w1", "w2", "w3"])]
    users = users_from_records(records)

    # Rerun the model on the variants that the claims compare against.
    variants = {}
    if any(c["effect"] == "averaging_changes_users" for c in claims):
        off = copy.deepcopy(scenario)
        if not off["registers"].get("floor_average", True):
            fail("averaging_changes_users needs a scenario with averaging on")
        off["registers"]["floor_average"] = False
        print("check_claims: running the model with averaging off", flush=True)
        variants["off"] = model_users(off)
    if any(c["effect"] == "reset_changes_users" for c in claims):
        plain = copy.deepcopy(scenario)
        for slot in plain["slots"]:
            slot.pop("core_reset_before", None)
            slot.pop("replayed", None)
        print("check_claims: running the model without the clk_core resets", flush=True)
        variants["plain"] = model_users(plain)

    problems = []
    for claim in claims:
        effect = claim["effect"]
        if effect == "averaged":
            problem = check_averaged(claim, floors, order)
        elif effect == "averaging_changes_users":
            problem = check_averaged(claim, floors, order) or \
                check_changes(claim, users, variants["off"], "against averaging off")
        elif effect == "own_floor":
            problem = check_own(claim["slot"], floors)
            if not problem:
                print("check_claims: slot %d uses its own floor in all 64 beams" % claim["slot"])
        elif effect == "reset_changes_users":
            problem = check_own(claim["slot"], floors) or \
                check_changes(claim, users, variants["plain"], "against no reset")
        else:
            problem = check_second(claim, candidates, users)
        if problem:
            problems.append("%s: %s" % (effect, problem))

    for problem in problems:
        print("check_claims: ERROR %s" % problem)
    if problems:
        fail("%d of %d claims not shown" % (len(problems), len(claims)))
    print("check_claims: PASS %d claims shown" % len(claims))
    return 0


if __name__ == "__main__":
    sys.exit(main())
