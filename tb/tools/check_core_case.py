#!/usr/bin/python3
"""Check that a core case still does what its scenario claims, from the model's files."""

import argparse
import json
import math
import os
import sys
from fractions import Fraction

USER, SLOT = 1, 2
FLAGS = {"damaged": 1, "replayed": 2, "gap": 4}


class ClaimError(Exception):
    pass


def read_table(path):
    """Rows of a model file as dicts of integers, keyed by the header's names."""
    if not os.path.isfile(path):
        raise ClaimError("%s is missing" % path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise ClaimError("%s has no header line" % path)
    names = lines[0][1:].split()
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != len(names):
            raise ClaimError("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(names)))
        rows.append({name: int(field, 16) for name, field in zip(names, fields)})
    return rows


def circular_distance(n, m):
    return min((n - m) % 256, (m - n) % 256)


def auto_window(bins):
    return max(1, math.floor(Fraction(128, bins) + Fraction(1, 2)))


def auto_guard(bins):
    return max(2 * auto_window(bins), math.ceil(Fraction(256, bins) - Fraction(1, 2)))


class Case:
    def __init__(self, folder):
        with open(os.path.join(folder, "scenario.json")) as handle:
            self.scenario = json.load(handle)
        self.registers = self.scenario["registers"]
        if not isinstance(self.registers, dict):
            raise ClaimError("scenario.json holds no resolved registers")
        self.bins = {slot["slot"]: slot["bins"] for slot in self.scenario["slots"]}
        self.floors = read_table(os.path.join(folder, "floor.hex"))
        self.candidates = read_table(os.path.join(folder, "cand.hex"))
        self.reports = read_table(os.path.join(folder, "reports.hex"))
        self.profile = {}
        for row in read_table(os.path.join(folder, "profile.hex")):
            key = (row["slot"], row["occ"], row["beam"])
            self.profile.setdefault(key, [None] * 256)[row["cell"]] = row["p"]

    # rules of the occasion
    def window(self, slot):
        if self.registers["delay_manual"]:
            return self.registers["delay_window"]
        return auto_window(self.bins[slot])

    def guard(self, slot):
        if self.registers["delay_manual"]:
            return self.registers["second_guard"]
        return auto_guard(self.bins[slot])

    # model files by slot, occasion and beam
    def cells(self, slot, occasion, beam):
        cells = self.profile.get((slot, occasion, beam))
        if cells is None or None in cells:
            raise ClaimError("profile.hex lacks slot %d occasion %d beam %d" % (slot, occasion, beam))
        return cells

    def floor(self, slot, occasion, beam):
        rows = [r for r in self.floors if (r["slot"], r["occ"], r["beam"]) == (slot, occasion, beam)]
        if len(rows) != 1:
            raise ClaimError("floor.hex has %d lines for slot %d occasion %d beam %d"
                             % (len(rows), slot, occasion, beam))
        return rows[0]

    def previous_floor(self, slot, occasion, beam):
        """Own floor of the same occasion and beam on the line before, or None."""
        previous = None
        for row in self.floors:
            if (row["occ"], row["beam"]) != (occasion, beam):
                continue
            if row["slot"] == slot:
                return previous
            previous = row
        raise ClaimError("floor.hex has no slot %d occasion %d beam %d" % (slot, occasion, beam))

    def candidate(self, slot, occasion, beam, rank):
        rows = [c for c in self.candidates if c["report"]
                and (c["slot"], c["occ"], c["beam"], c["rank"]) == (slot, occasion, beam, rank)]
        return rows[0] if rows else None

    def occasion_candidates(self, slot, occasion):
        return [c for c in self.occasion_entries(slot, occasion) if c["report"]]

    def occasion_entries(self, slot, occasion):
        """Candidates and suppressors, as the sidelobe rule sees them."""
        return [c for c in self.candidates if (c["slot"], c["occ"]) == (slot, occasion)]

    def users(self, slot, occasion):
        result = []
        for r in self.reports:
            if r["w0"] >> 28 == USER and r["w0"] & 0xFFF == slot and (r["w0"] >> 19) & 1 == occasion:
                result.append({"beam": (r["w2"] >> 24) & 0x1F, "cell": r["w3"] >> 24,
                               "rank": (r["w0"] >> 18) & 1, "p": r["w2"] & 0xFFFFFF})
        return result

    def slot_record(self, slot):
        rows = [r for r in self.reports if r["w0"] >> 28 == SLOT and r["w0"] & 0xFFF == slot]
        if len(rows) != 1:
            raise ClaimError("reports.hex has %d SLOT records of slot %d" % (len(rows), slot))
        return rows[0]


def local_maximum(cells, n):
    return cells[n] > cells[(n - 1) % 256] and cells[n] >= cells[(n + 1) % 256]


def strongest_outside(cells, n1, guard):
    """Strongest local maximum further than the guard from n1, lowest cell on a tie."""
    best = None
    for n in range(256):
        if circular_distance(n, n1) > guard and local_maximum(cells, n):
            if best is None or cells[n] > cells[best]:
                best = n
    return best


def first_candidate(case, slot, occasion, beam):
    first = case.candidate(slot, occasion, beam, 0)
    if first is None:
        raise ClaimError("beam %d has no first candidate" % beam)
    return first


# One function per claim kind; each returns a line of figures or raises ClaimError.

def claim_counts(case, claim):
    slot, occasion = claim["slot"], claim["occasion"]
    candidates = case.occasion_candidates(slot, occasion)
    users = case.users(slot, occasion)
    figures = {"candidates": len(candidates), "users": len(users),
               "second_candidates": sum(c["rank"] for c in candidates),
               "second_users": sum(u["rank"] for u in users)}
    for key, value in figures.items():
        if key in claim and claim[key] != value:
            raise ClaimError("%s %d, claimed %d" % (key.replace("_", " "), value, claim[key]))
    return ", ".join("%s %d" % (k.replace("_", " "), v) for k, v in figures.items())


def claim_user(case, claim):
    slot, occasion = claim["slot"], claim["occasion"]
    wanted = {key: claim[key] for key in ("beam", "cell", "rank") if key in claim}
    found = [u for u in case.users(slot, occasion) if all(u[k] == v for k, v in wanted.items())]
    present = claim.get("present", True)
    if bool(found) != present:
        raise ClaimError("USER record %s %s" % (wanted, "missing" if present else "present"))
    return "USER record %s %s" % (wanted, "present" if present else "absent")


def claim_candidate(case, claim):
    slot, occasion, beam, rank = claim["slot"], claim["occasion"], claim["beam"], claim["rank"]
    found = case.candidate(slot, occasion, beam, rank)
    present = claim.get("present", True)
    if (found is not None) != present:
        raise ClaimError("rank %d candidate of beam %d %s" % (rank, beam, "missing" if present else "present"))
    if found is not None and "cell" in claim and found["cell"] != claim["cell"]:
        raise ClaimError("rank %d candidate of beam %d at cell %d, claimed %d"
                         % (rank, beam, found["cell"], claim["cell"]))
    return "rank %d candidate of beam %d %s" % (rank, beam,
                                                "at cell %d" % found["cell"] if found else "absent")


def claim_ratio_rejects(case, claim):
    """The strongest local maximum outside the guard passes T and misses only the ratio."""
    slot, occasion, beam = claim["slot"], claim["occasion"], claim["beam"]
    cells = case.cells(slot, occasion, beam)
    threshold = case.floor(slot, occasion, beam)["threshold"]
    n1 = first_candidate(case, slot, occasion, beam)["cell"]
    guard = case.guard(slot)
    n2 = strongest_outside(cells, n1, guard)
    ratio = case.registers["second_ratio"]
    if n2 is None:
        raise ClaimError("no local maximum outside the guard of cell %d" % n1)
    p1, p2 = cells[n1], cells[n2]
    if not 16 * p2 > threshold:
        raise ClaimError("cell %d (P %d) does not pass T %d" % (n2, p2, threshold))
    if ratio == 0:
        raise ClaimError("SECOND_RATIO is 0, so the second candidate is off")
    if p2 * ratio >= p1:
        raise ClaimError("cell %d passes the ratio (P2 %d x %d >= P1 %d)" % (n2, p2, ratio, p1))
    if case.candidate(slot, occasion, beam, 1) is not None:
        raise ClaimError("beam %d has a second candidate" % beam)
    return ("n1 %d, sidelobe at cell %d (distance %d, guard %d), P1/P2 = %.1f dB, 16 P2 %d > T %d, "
            "ratio %d rejects it" % (n1, n2, circular_distance(n1, n2), guard,
                                     10 * math.log10(p1 / p2), 16 * p2, threshold, ratio))


def claim_guard_edge(case, claim):
    """A local maximum at a given distance from n1 is a second candidate exactly when outside the guard."""
    slot, occasion, beam = claim["slot"], claim["occasion"], claim["beam"]
    cells = case.cells(slot, occasion, beam)
    threshold = case.floor(slot, occasion, beam)["threshold"]
    n1 = first_candidate(case, slot, occasion, beam)["cell"]
    guard = case.guard(slot)
    n = (n1 + claim["offset"]) % 256
    distance = circular_distance(n, n1)
    inside = distance <= guard
    if distance not in (guard, guard + 1):
        raise ClaimError("cell %d is %d cells from n1 %d, not at the guard %d edge" % (n, distance, n1, guard))
    if not local_maximum(cells, n):
        raise ClaimError("cell %d is not a local maximum" % n)
    if not 16 * cells[n] > threshold:
        raise ClaimError("cell %d (P %d) does not pass T %d" % (n, cells[n], threshold))
    if cells[n] * case.registers["second_ratio"] < cells[n1]:
        raise ClaimError("cell %d fails the ratio, so the guard does not decide" % n)
    second = case.candidate(slot, occasion, beam, 1)
    if inside and second is not None and second["cell"] == n:
        raise ClaimError("cell %d inside the guard is the second candidate" % n)
    if not inside and (second is None or second["cell"] != n):
        raise ClaimError("cell %d outside the guard is not the second candidate" % n)
    return "n1 %d, local maximum at cell %d, distance %d, guard %d: %s" % (
        n1, n, distance, guard, "no second candidate there" if inside else "second candidate")


def claim_grouped(case, claim):
    """Two candidates of adjacent beams within the window; grouping keeps only the stronger."""
    slot, occasion = claim["slot"], claim["occasion"]
    pair = []
    for part in claim["pair"]:
        found = case.candidate(slot, occasion, part["beam"], part["rank"])
        if found is None:
            raise ClaimError("no rank %d candidate in beam %d" % (part["rank"], part["beam"]))
        pair.append(found)
    a, b = pair
    window = case.window(slot)
    if abs(a["beam"] - b["beam"]) != 1:
        raise ClaimError("beams %d and %d are not adjacent" % (a["beam"], b["beam"]))
    if circular_distance(a["cell"], b["cell"]) > window:
        raise ClaimError("cells %d and %d are more than %d apart" % (a["cell"], b["cell"], window))
    stronger, weaker = (a, b) if (a["p0"], -a["beam"]) > (b["p0"], -b["beam"]) else (b, a)
    ratio = case.registers["sidelobe_ratio"]
    strongest_near = max(c["p0"] for c in case.occasion_entries(slot, occasion)
                         if circular_distance(c["cell"], weaker["cell"]) <= window)
    if ratio and weaker["p0"] * ratio < strongest_near:
        raise ClaimError("the sidelobe rule drops beam %d's candidate before grouping" % weaker["beam"])
    users = case.users(slot, occasion)

    def reported(c):
        return any((u["beam"], u["cell"], u["rank"]) == (c["beam"], c["cell"], c["rank"]) for u in users)

    if not reported(stronger) or reported(weaker):
        raise ClaimError("reported: beam %d %s, beam %d %s" % (stronger["beam"], reported(stronger),
                                                                weaker["beam"], reported(weaker)))
    return "beam %d rank %d cell %d groups beam %d rank %d cell %d (window %d)" % (
        stronger["beam"], stronger["rank"], stronger["cell"], weaker["beam"], weaker["rank"],
        weaker["cell"], window)


def claim_floor(case, claim):
    """Every listed beam uses the two-slot mean, or its own floor, and the two differ somewhere."""
    slot, occasion = claim["slot"], claim["occasion"]
    beams = claim.get("beams", list(range(32)))
    averaged = claim["averaged"]
    distinct = 0
    for beam in beams:
        row = case.floor(slot, occasion, beam)
        previous = case.previous_floor(slot, occasion, beam)
        if averaged and previous is None:
            raise ClaimError("beam %d has no earlier floor to average with" % beam)
        mean = (row["floor"] + previous["floor"] + 1) >> 1 if previous else row["floor"]
        want = mean if averaged else row["floor"]
        if row["used"] != want:
            raise ClaimError("beam %d uses floor %d, own %d, mean %d" % (beam, row["used"], row["floor"], mean))
        distinct += mean != row["floor"]
    if case.previous_floor(slot, occasion, beams[0]) is not None and distinct == 0:
        raise ClaimError("own floor and mean agree in every beam, so the claim is not seen")
    return "%s floor in %d beams, mean and own differ in %d" % ("two-slot" if averaged else "own",
                                                               len(beams), distinct)


def claim_previous_floor(case, claim):
    """The previous slot's own floor is at least a factor above this slot's own floor."""
    slot, occasion, beam = claim["slot"], claim["occasion"], claim["beam"]
    row = case.floor(slot, occasion, beam)
    previous = case.previous_floor(slot, occasion, beam)
    if previous is None:
        raise ClaimError("beam %d has no earlier floor" % beam)
    if previous["floor"] < claim["factor"] * row["floor"]:
        raise ClaimError("previous floor %d, own %d, below %d times" % (previous["floor"], row["floor"],
                                                                        claim["factor"]))
    return "previous floor %d is %.1f times own %d" % (previous["floor"], previous["floor"] / max(row["floor"], 1),
                                                       row["floor"])


def claim_full_mean_blinds(case, claim):
    """The beam's first candidate passes T, but a floor averaged from the mean of all
    256 cells in both slots (release 1.0's floor, without its truncation) would hide it."""
    slot, occasion, beam = claim["slot"], claim["occasion"], claim["beam"]
    first = first_candidate(case, slot, occasion, beam)
    previous = case.previous_floor(slot, occasion, beam)
    if previous is None:
        raise ClaimError("beam %d has no earlier slot" % beam)
    mean_now = Fraction(16 * sum(case.cells(slot, occasion, beam)), 256)
    mean_before = Fraction(16 * sum(case.cells(previous["slot"], occasion, beam)), 256)
    threshold = (mean_now + mean_before) / 2 * case.registers["threshold"] / 256
    if not 16 * first["p0"] > case.floor(slot, occasion, beam)["threshold"]:
        raise ClaimError("the first candidate does not pass T")
    if 16 * first["p0"] > threshold:
        raise ClaimError("16 P %d passes the full-mean threshold %.0f too" % (16 * first["p0"], threshold))
    return "16 P %d passes T %d, full-mean threshold %.0f would hide it" % (
        16 * first["p0"], case.floor(slot, occasion, beam)["threshold"], threshold)


def claim_slot(case, claim):
    """Flags of the SLOT record; a skipped slot has no stage lines and no users."""
    slot = claim["slot"]
    record = case.slot_record(slot)
    flags = (record["w0"] >> 24) & 0xF
    want = sum(FLAGS[name] for name in claim.get("flags", []))
    if flags != want:
        raise ClaimError("slot %d has flags %x, claimed %x" % (slot, flags, want))
    text = "slot %d flags %x" % (slot, flags)
    if claim.get("skipped"):
        if any(r["slot"] == slot for r in case.floors) or case.users(slot, 0) or case.users(slot, 1):
            raise ClaimError("skipped slot %d has floors or users" % slot)
        text += ", skipped"
    return text


CLAIMS = {
    "counts": claim_counts,
    "user": claim_user,
    "candidate": claim_candidate,
    "ratio_rejects": claim_ratio_rejects,
    "guard_edge": claim_guard_edge,
    "grouped": claim_grouped,
    "floor": claim_floor,
    "previous_floor": claim_previous_floor,
    "full_mean_blinds": claim_full_mean_blinds,
    "slot": claim_slot,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenario", help="scenario file with its claims")
    parser.add_argument("model", help="model folder of the scenario")
    args = parser.parse_args()

    with open(args.scenario) as handle:
        scenario = json.load(handle)
    claims = scenario.get("claims", [])
    name = scenario.get("name", args.scenario)
    if not claims:
        print("claims: %s states no claims" % name)
        print("claims: PASS 0 claims")
        return 0
    print("claims: %s: %s" % (name, scenario.get("purpose", "no purpose given")))

    try:
        case = Case(args.model)
    except (ClaimError, OSError, KeyError, ValueError) as error:
        print("claims: FAIL cannot read the model files: %s" % error)
        return 1
    failed = 0
    for index, claim in enumerate(claims, start=1):
        kind = claim.get("kind")
        where = "slot %s occasion %s" % (claim.get("slot"), claim.get("occasion", "-"))
        try:
            if kind not in CLAIMS:
                raise ClaimError("unknown kind %r" % kind)
            text = CLAIMS[kind](case, claim)
            print("claims: %d %s %s: %s" % (index, kind, where, text))
        except (ClaimError, KeyError) as error:
            failed += 1
            print("claims: FAIL %d %s %s: %s" % (index, kind, where, error))
    if failed:
        print("claims: FAIL %d of %d claims" % (failed, len(claims)))
        return 1
    print("claims: PASS %d claims" % len(claims))
    return 0


if __name__ == "__main__":
    sys.exit(main())
