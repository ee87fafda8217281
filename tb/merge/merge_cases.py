#!/usr/bin/env python3
"""Beam merge unit bench: write the cases and check the records against the model"""

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model import datapath as dp  # noqa: E402

BEAMS = 32
CELLS = 256
PMAX = (1 << 24) - 1
BUDGET = 16383

CASES = ("random", "ties", "wrap", "window_edge", "suppress", "worst", "pairing", "table_clear", "parabola")
SHAPES = ("plateau", "slope", "inverted", "smallest", "saturating", "dividing")


def fail(message):
    sys.exit("merge_cases: " + message)


def descriptor(rng, slot, occasion, ring):
    return dp.occasion_descriptor(slot, occasion, int(rng.integers(0, 16)), int(rng.integers(0, 16)), ring,
                                  int(rng.integers(16, 252)), int(rng.integers(0, 4096)), int(rng.integers(0, 4096)))


def noise_profile(rng, level):
    return rng.integers(0, level + 1, size=(BEAMS, CELLS), dtype=np.int64)


def place(profile, cands):
    """Sort the candidates into merge order and write their P into the profile."""
    cands.sort(key=lambda c: (c["beam"], c["rank"]))
    for c in cands:
        if not 0 <= c["p0"] <= PMAX:
            fail(f"candidate power {c['p0']} does not fit 24 bits")
        profile[c["beam"], c["cell"]] = c["p0"]
    return cands


def candidate(beam, rank, cell, p0, floor, report=True):
    return {"beam": beam, "rank": rank, "report": report, "cell": cell % CELLS, "pm": 0, "p0": int(p0), "pp": 0,
            "floor": int(floor)}


def random_occasion(rng):
    """Users lighting neighbouring beams at nearby cells, weak sidelobes far away, and noise."""
    window = int(rng.integers(1, 9))
    profile = noise_profile(rng, int(rng.choice([3, 50, 5000])))
    taken = {}
    for _ in range(int(rng.integers(0, 14))):
        beam = int(rng.integers(0, BEAMS))
        cell = int(rng.integers(0, CELLS))
        power = int(min(PMAX, 10 ** rng.uniform(1.5, 7.3)))
        spots = [(beam, cell, power)]
        for side in (-1, 1):
            if 0 <= beam + side < BEAMS and rng.random() < 0.6:
                share = power if rng.random() < 0.15 else int(power * rng.uniform(0.05, 1.0))
                spots.append((beam + side, cell + int(rng.integers(-window - 1, window + 2)), share))
        if rng.random() < 0.4:
            far = int(rng.integers(0, BEAMS))
            spots.append((far, cell + int(rng.integers(-window, window + 1)), max(1, power // int(rng.integers(2, 400)))))
        for spot_beam, spot_cell, spot_power in spots:
            spot_cell %= CELLS
            for rank in (0, 1):
                key = (spot_beam, rank)
                if key in taken:
                    if taken[key][0] == spot_cell:
                        break
                    continue
                taken[key] = (spot_cell, spot_power)
                break
    cands = [candidate(beam, rank, cell, power, rng.integers(0, 1 << 24), rank == 0 or rng.random() < 0.6)
             for (beam, rank), (cell, power) in taken.items()]
    cands = place(profile, cands)
    shape_neighbours(rng, profile, cands)
    ratio = int(rng.choice([0, 1, 2, 10, 63, 1000, 65535]))
    return profile, cands, ratio, window


def shape_neighbours(rng, profile, cands):
    """Give most candidates a parabola that the interpolation divides, and leave some flat or inverted."""
    owned = {(c["beam"], c["cell"]) for c in cands}
    for c in cands:
        if rng.random() < 0.2:
            continue
        for beam, cell in ((c["beam"] - 1, c["cell"]), (c["beam"] + 1, c["cell"]),
                           (c["beam"], c["cell"] - 1), (c["beam"], c["cell"] + 1)):
            if 0 <= beam < BEAMS and (beam, cell % CELLS) not in owned:
                profile[beam, cell % CELLS] = int(c["p0"] * rng.uniform(0.0, 1.0))
    place(profile, cands)


def worst_occasion(rng):
    """Two candidates in every beam, all reported: beams b and b+1 sit nine cells apart, one beyond W = 8."""
    profile = noise_profile(rng, 40)
    cands = []
    for beam in range(BEAMS):
        for rank in (0, 1):
            cell = 9 * beam + 128 * rank + 3
            cands.append(candidate(beam, rank, cell, 200000 + 1000 * beam + 10 * rank, rng.integers(0, 1 << 24)))
    cands = place(profile, cands)
    for c in cands:
        b, n = c["beam"], c["cell"]
        for beam, cell, part in ((b - 1, n, 0.5), (b + 1, n, 0.3), (b, n - 1, 0.45), (b, n + 1, 0.35)):
            if 0 <= beam < BEAMS:
                profile[beam, cell % CELLS] = int(c["p0"] * part)
    place(profile, cands)
    return profile, cands, 65535, 8


def crafted(kind, rng, variant):
    """Occasions built around one rule, each checked below to show that the rule decides."""
    profile = noise_profile(rng, 20)
    window = 1 + variant % 8
    base = int(rng.integers(0, CELLS))
    p = int(rng.integers(1000, PMAX // 4))
    cands = []
    ratio = 100
    if kind == "ties":
        beam = int(rng.integers(1, 21))
        if variant % 4 == 0:
            # equal powers in neighbour beams: the lower beam wins
            cands += [candidate(beam, 0, base, p, 7), candidate(beam + 1, 0, base + window, p, 8)]
        elif variant % 4 == 3:
            # a weak candidate enters a cell first, a stronger one of a later beam replaces it
            ratio = 8
            cands += [candidate(beam, 0, base, p // 4, 1), candidate(beam + 6, 0, base, 4 * p, 2),
                      candidate(beam + 3, 0, base + window, p // 8, 3)]
        elif variant % 4 == 1:
            # equal powers at one cell across beams, P R exactly M survives, one less drops
            ratio = 4
            cands += [candidate(beam, 0, base, p, 1), candidate(beam + 5, 0, base, p, 2),
                      candidate(beam - 1, 0, base + 40, 4 * p, 3), candidate(beam + 7, 0, base + 40 + window, p, 4),
                      candidate(beam + 9, 0, base + 40 - window, p - 1, 5)]
        else:
            # rank 1 of a neighbour beats rank 0 on a tie only from the lower beam
            cands += [candidate(beam - 1, 0, base + 100, 2 * p, 1), candidate(beam - 1, 1, base, p, 2),
                      candidate(beam, 0, base + window, p, 3), candidate(beam + 1, 0, base + 60, 2 * p, 4),
                      candidate(beam + 1, 1, base + 2 * window, p, 5)]
    elif kind == "wrap":
        # the neighbour sits W cells away across cell 0
        beam = int(rng.integers(1, 21))
        low = variant % window
        high = (low - window) % CELLS
        cands += [candidate(beam, 0, low, p, 1), candidate(beam + 1, 0, high, 2 * p, 2),
                  candidate(beam + 9, 0, high, p // 200 + 1, 3),
                  candidate(0, 0, 255, p, 4), candidate(31, 0, 0, p, 5), candidate(30, 0, 1, p // 2, 6)]
        ratio = 50
    elif kind == "suppress":
        # a suppressor drops a far beam's weak entry at its delay
        beam = int(rng.integers(1, 8))
        q = int(rng.integers(100000, PMAX // 4))
        cands += [candidate(beam, 0, base + 30, 4 * q, 1), candidate(beam, 1, base, q, 2, False),
                  candidate(beam + 10, 0, base + window, q // 1000 + 1, 3)]
        # a suppressor groups away a neighbour beam's candidate, on a tie in odd variants
        beam += 11
        share = q if variant % 2 else q // 2
        cands += [candidate(beam, 0, base + 90, 4 * q, 4), candidate(beam, 1, base + 60, q, 5, False),
                  candidate(beam + 1, 0, base + 60 + window, share, 6)]
        # a suppressor that survives and groups nothing
        beam += 7
        cands += [candidate(beam, 0, base + 150, 4 * q, 7), candidate(beam, 1, base + 180, q, 8, False)]
        ratio = 100
    elif kind == "window_edge":
        beam = int(rng.integers(2, 26))
        # a stronger neighbour at exactly W groups, one at W + 1 does not
        cands += [candidate(beam, 0, base, p, 1), candidate(beam - 1, 0, base - window, 2 * p, 2),
                  candidate(beam + 3, 0, base + 64, p, 3), candidate(beam + 4, 0, base + 64 + window + 1, 2 * p, 4)]
        # a weak candidate at exactly W from a strong one drops, one at W + 1 does not
        far = (beam + 12) % BEAMS
        strong = base + 128 + window
        cands += [candidate(far, 0, strong - window, p // 1000 + 1, 5), candidate((far + 3) % BEAMS, 0, strong, p, 6),
                  candidate((far + 6) % BEAMS, 0, strong + window + 1, p // 1000 + 1, 7)]
        ratio = 30
    if len({(c["beam"], c["rank"]) for c in cands}) != len(cands):
        fail(f"a {kind} occasion puts two candidates on one beam and rank")
    cands = place(profile, cands)
    shape_neighbours(rng, profile, cands)
    return profile, cands, ratio, window


def clear_occasion(rng, variant):
    """Strong candidates at the last cells in one occasion and elsewhere in the next, whose
    weak candidate near the last cells survives only if the table was cleared in between.
    The next occasion's beam 0 candidates arrive while the table is being cleared."""
    profile = noise_profile(rng, 20)
    cands = [candidate(0, 0, 60, 300000, 1), candidate(0, 1, 190, 200000, 2)]
    for beam in range(16, 24):
        cell = 248 + beam - 16 if variant % 2 == 0 else 100 + beam - 16
        cands.append(candidate(beam, 0, cell, PMAX - beam, 3))
    if variant % 2 == 1:
        cands.append(candidate(5, 0, 250, 1000, 4))
    cands = place(profile, cands)
    shape_neighbours(rng, profile, cands)
    if variant % 2 == 1 and (5, 0) not in {(u["beam"], u["rank"]) for u in dp.beam_merge(cands, profile, 100, 4)}:
        fail("the weak candidate of a table_clear occasion is not reported")
    return profile, cands, 100, 4


def shape(kind, p0, step):
    """Pm and Pp around P0 for one edge of the fraction rule; step is at least 2."""
    if kind == "plateau":
        return p0, p0
    if kind == "slope":
        return p0 + step, p0 - step
    if kind == "inverted":
        return p0 + step, p0 - step // 2
    if kind == "smallest":
        return p0, p0 - 1
    if kind == "saturating":
        return p0 - step, p0
    return p0 - step, p0 - 1


def classify(pm, p0, pp):
    num = int(pp) - int(pm)
    den = 2 * (2 * int(p0) - int(pm) - int(pp))
    if den == 0:
        return "plateau" if num == 0 else "slope"
    if den < 0:
        return "inverted"
    if den == 2:
        return "smallest"
    return "saturating" if 2 * abs(num) == den else "dividing"


def parabola_occasion(rng, variant):
    """Candidates whose neighbours sit at the edges of the fraction rule, with den exactly 0 in
    both directions. In even variants P0 is at full scale, as for a user that saturates P."""
    window = 1 + variant % 8
    profile = noise_profile(rng, 20)
    level = PMAX if variant % 2 == 0 else int(rng.integers(100000, PMAX // 2))
    base = int(rng.integers(0, CELLS))
    beams = list(range(1, BEAMS, 4)) + [BEAMS - 1]
    cands = []
    shapes = []
    for index, beam in enumerate(beams):
        step = int(rng.integers(2, level // 4))
        angle = SHAPES[(index + variant) % len(SHAPES)]
        delay = SHAPES[(index + variant + 3) % len(SHAPES)]
        p0 = level - step if "slope" in (angle, delay) or "inverted" in (angle, delay) else level
        cands.append(candidate(beam, 0, base + 28 * index, p0, rng.integers(0, 1 << 24)))
        shapes.append((angle, delay, step))
    cands = place(profile, cands)
    for c, (angle, delay, step) in zip(cands, shapes):
        b, n, p0 = c["beam"], c["cell"], c["p0"]
        pm, pp = shape(angle, p0, step)
        if b < BEAMS - 1:
            profile[b - 1, n], profile[b + 1, n] = pm, pp
        pm, pp = shape(delay, p0, step)
        profile[b, (n - 1) % CELLS], profile[b, (n + 1) % CELLS] = pm, pp
    return profile, cands, 100, window


def check_parabola(cands, ratio, window, profile):
    """Every candidate is reported, and every edge of the rule occurs in the angle and in the delay."""
    users = dp.beam_merge(cands, profile, ratio, window)
    if len(users) != len(cands):
        fail(f"a parabola occasion reports {len(users)} of {len(cands)} candidates")
    angles = {classify(profile[u["beam"] - 1, u["cell"]], u["p0"], profile[u["beam"] + 1, u["cell"]])
              for u in users if 0 < u["beam"] < BEAMS - 1}
    delays = {classify(profile[u["beam"], (u["cell"] - 1) % CELLS], u["p0"],
                       profile[u["beam"], (u["cell"] + 1) % CELLS]) for u in users}
    for name, found in (("angle", angles), ("delay", delays)):
        if found != set(SHAPES):
            fail(f"a parabola occasion misses {sorted(set(SHAPES) - found)} in the {name}")


def check_crafted(kind, cands, ratio, window, profile):
    """Show that the rule the occasion was built for decides its outcome."""
    users = dp.beam_merge(cands, profile, ratio, window)
    reported = {(u["beam"], u["rank"]) for u in users}
    survivors = dp.sidelobe_rule(cands, ratio, window)
    dropped = len(cands) - len(survivors)
    grouped = len(survivors) - len(users)
    if kind == "ties" and grouped == 0 and dropped == 0:
        fail("a ties occasion neither groups nor drops a candidate")
    if kind == "window_edge" and (grouped == 0 or dropped == 0):
        fail("a window-edge occasion misses its grouping or its sidelobe drop")
    if kind == "wrap" and grouped == 0:
        fail("a wrap occasion groups nothing across cell 0")
    if kind == "suppress":
        # without the suppressors the far and the neighbour entry are reported, and
        # all three suppressors would be reported as candidates
        without = dp.beam_merge([c for c in cands if c["report"]], profile, ratio, window)
        reporting = dp.beam_merge([dict(c, report=True) for c in cands], profile, ratio, window)
        if len(without) != len(users) + 2 or len(reporting) != len(users) + 3:
            fail(f"a suppress occasion gives {len(users)} users, {len(without)} without its suppressors and "
                 f"{len(reporting)} with them reported")
    return users, reported


def build_case(name, seed):
    rng = np.random.default_rng(seed)
    occasions = []
    slot, ring = int(rng.integers(0, 4096)), int(rng.integers(0, 341))

    def add_slot(make, period, occasions_of_slot=(0, 1)):
        nonlocal slot, ring
        for occasion in occasions_of_slot:
            profile, cands, ratio, window = make()
            occasions.append({"skip": False, "period": period, "desc": descriptor(rng, slot, occasion, ring),
                              "ratio": ratio, "window": window, "cands": cands, "profile": profile})
        slot = (slot + 2) % 4096
        ring = (ring + 1) % 341

    def add_skip(period):
        nonlocal slot, ring
        occasions.append({"skip": True, "period": period, "desc": descriptor(rng, slot, 0, ring),
                          "ratio": 0, "window": 0, "cands": [], "profile": None})
        slot = (slot + 2) % 4096
        ring = (ring + 1) % 341

    if name == "random":
        for _ in range(10):
            add_slot(lambda: random_occasion(rng), int(rng.choice([8192, 8192, 12000, 16320])))
    elif name == "worst":
        for _ in range(4):
            add_slot(lambda: worst_occasion(rng), 8192)
    elif name in ("ties", "wrap", "window_edge", "suppress"):
        for variant in range(8):
            def make(variant=variant):
                profile, cands, ratio, window = crafted(name, rng, variant)
                check_crafted(name, cands, ratio, window, profile)
                return profile, cands, ratio, window
            add_slot(make, 8192)
    elif name == "parabola":
        variants = iter(range(16))

        def make_parabola():
            profile, cands, ratio, window = parabola_occasion(rng, next(variants))
            check_parabola(cands, ratio, window, profile)
            return profile, cands, ratio, window
        for _ in range(8):
            add_slot(make_parabola, 8192)
    elif name == "table_clear":
        for variant in range(0, 12, 2):
            add_slot(lambda: clear_occasion(rng, variant), 8192, (0,))
            add_slot(lambda: clear_occasion(rng, variant + 1), 8192, (1,))
    elif name == "pairing":
        add_slot(lambda: random_occasion(rng), 8192)
        add_skip(300)
        add_slot(lambda: random_occasion(rng), 8192, (0,))
        add_slot(lambda: random_occasion(rng), 8192, (0, 1))
        add_skip(300)
        add_slot(lambda: random_occasion(rng), 8192, (1,))
        add_slot(lambda: random_occasion(rng), 8192, (0,))
        add_skip(300)
        add_skip(300)
        add_slot(lambda: random_occasion(rng), 8192)
    else:
        fail("unknown case " + name)
    return occasions


def expected_records(occasions):
    """USER records in candidate order, and the SLOT record that pairs occasion 1 with occasion 0."""
    records = []
    held = None
    timing = []
    for occ in occasions:
        fields = dp.descriptor_fields(occ["desc"])
        if occ["skip"]:
            held = None
            records.append(dp.slot_record(occ["desc"], (0, 0), (0, 0)))
            continue
        users = dp.beam_merge(occ["cands"], occ["profile"], occ["ratio"], occ["window"])
        for user in users:
            records.append(dp.user_record(occ["desc"], user, user["floor"]))
        counts = (len(users), sum(c["report"] for c in occ["cands"]))
        timing.append(counts)
        if fields["occasion"] == 0:
            held = (fields["slot"], fields["ring"], counts)
        else:
            if held is not None and held[0] == fields["slot"] and held[1] == fields["ring"]:
                records.append(dp.slot_record(occ["desc"], (held[2][0], counts[0]), (held[2][1], counts[1])))
            held = None
    return records, timing


def write_case(name, seed, out):
    os.makedirs(out, exist_ok=True)
    occasions = build_case(name, seed)
    profiles = [occ["profile"] for occ in occasions if not occ["skip"]]
    with open(os.path.join(out, "stim.txt"), "w") as handle:
        handle.write(f"occasions {len(occasions)} {len(profiles)}\n")
        index = 0
        for occ in occasions:
            handle.write(f"occ {int(occ['skip'])} {occ['period']} {occ['desc']:016x} {occ['ratio']} {occ['window']} "
                         f"{len(occ['cands'])} {index if not occ['skip'] else 0}\n")
            if not occ["skip"]:
                index += 1
            for c in occ["cands"]:
                handle.write(f"cand {c['beam']} {c['rank']} {int(c['report'])} {c['cell']} {c['p0']} {c['floor']}\n")
    with open(os.path.join(out, "profiles.hex"), "w") as handle:
        for profile in profiles:
            for value in np.asarray(profile).reshape(-1):
                handle.write(f"{int(value):06x}\n")
    records, counts = expected_records(occasions)
    with open(os.path.join(out, "expected.txt"), "w") as handle:
        for record in records:
            handle.write(" ".join(f"{word:08x}" for word in record) + "\n")
    users = sum(c[0] for c in counts)
    cands = sum(c[1] for c in counts)
    suppressors = sum(not c["report"] for occ in occasions for c in occ["cands"])
    print(f"merge_cases: {name} seed {seed}: {len(occasions)} occasions, {cands} candidates, "
          f"{suppressors} suppressors, {users} users, {len(records)} records")


def check_run(case_dir, log, budget):
    with open(os.path.join(case_dir, "expected.txt")) as handle:
        expected = [line.split() for line in handle if line.strip()]
    got_path = os.path.join(case_dir, "got.txt")
    if not os.path.exists(got_path):
        fail(f"{got_path} is missing")
    with open(got_path) as handle:
        got = [line.split() for line in handle if line.strip()]
    with open(log) as handle:
        text = handle.read()
    status = 0
    if "tb_merge: run complete" not in text:
        print("merge_cases: the bench did not complete")
        status = 1
    mismatches = 0
    for number in range(max(len(expected), len(got))):
        want = expected[number] if number < len(expected) else None
        have = got[number] if number < len(got) else None
        if want != have:
            mismatches += 1
            if mismatches <= 8:
                print(f"merge_cases: record {number}: expected {want}, got {have}")
    if mismatches:
        print(f"merge_cases: {mismatches} of {len(expected)} records differ")
        status = 1
    else:
        print(f"merge_cases: {len(got)} records equal the model's")
    lines = re.findall(r"merge from cycle (\d+) to (\d+) after its start, (\d+) cycles", text)
    occasions = sum(1 for line in open(os.path.join(case_dir, "stim.txt")) if line.startswith("occ 0 "))
    if len(lines) != occasions:
        print(f"merge_cases: {len(lines)} merge timing lines for {occasions} occasions")
        status = 1
    if lines:
        last = max(int(line[1]) for line in lines)
        longest = max(int(line[2]) for line in lines)
        print(f"merge_cases: longest merge {longest} cycles, latest end {last} cycles after its occasion's start")
        if budget and last > BUDGET:
            print(f"merge_cases: merge ends at {last}, after cycle {BUDGET}")
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    write_parser = sub.add_parser("write")
    write_parser.add_argument("--case", required=True, choices=CASES)
    write_parser.add_argument("--seed", type=int, default=1)
    write_parser.add_argument("--out", required=True)
    check_parser = sub.add_parser("check")
    check_parser.add_argument("--dir", required=True)
    check_parser.add_argument("--log", required=True)
    check_parser.add_argument("--budget", action="store_true")
    args = parser.parse_args()
    if args.command == "write":
        write_case(args.case, args.seed, args.out)
        return 0
    return check_run(args.dir, args.log, args.budget)


if __name__ == "__main__":
    sys.exit(main())
