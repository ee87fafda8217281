#!/usr/bin/env python3
"""Planted faults: draw them into the table or add one by hand, then show that the checks catch each"""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "tests/mutants.tsv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status"]

# files a fault may be drawn from, with the check that must catch it
POOLS = [
    ("rtl/core/core_ifft.sv", "tb-core"),
    ("rtl/core/core_merge.sv", "tb-core"),
    ("rtl/core/core_profile.sv", "tb-core"),
    ("constraints/prach.lpf", "pin-check"),
]


def split_assignment(line):
    # keep the target of a nonblocking assignment out of the operators' reach
    match = re.match(r"^(\s*[\w\[\]{}.,:'\s]+?\s*<=\s)(.*)$", line)
    if match and "(" not in match.group(1):
        return match.group(1), match.group(2)
    return "", line


def op_relational(line):
    head, body = split_assignment(line)
    swaps = [(" <= ", " < "), (" >= ", " > "), (" == ", " != "), (" != ", " == "), (" < ", " <= "), (" > ", " >= ")]
    for old, new in swaps:
        if old in body:
            return head + body.replace(old, new, 1)
    return None


def op_arithmetic(line):
    head, body = split_assignment(line)
    if "for" in body:
        return None
    if re.search(r"\w\s\+\s\w", body):
        return head + re.sub(r"(\w)\s\+\s(\w)", r"\1 - \2", body, count=1)
    if re.search(r"\w\s-\s\w", body):
        return head + re.sub(r"(\w)\s-\s(\w)", r"\1 + \2", body, count=1)
    return None


def op_constant(line):
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", line)
    if match and not line.lstrip().startswith(("//", "`", "module", "parameter", "localparam")) and "[" not in line:
        value = int(match.group(1))
        return line[:match.start()] + str(value + 1) + line[match.end():]
    return None


def op_lpf_frequency(line):
    match = re.match(r'(FREQUENCY (?:PORT|NET) "[^"]+" )([0-9.]+)( MHZ;)', line)
    if match:
        return f"{match.group(1)}{float(match.group(2)) * 0.8:g}{match.group(3)}"
    return None


def op_lpf_standard(line):
    if "IO_TYPE=LVCMOS33" in line:
        return line.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25")
    if "IO_TYPE=LVDS" in line:
        return line.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25")
    return None


OPERATORS = {
    "relational": op_relational,
    "arithmetic": op_arithmetic,
    "constant": op_constant,
    "lpf_frequency": op_lpf_frequency,
    "lpf_standard": op_lpf_standard,
}


def candidates(path):
    rtl = path.endswith(".sv")
    with open(path) as handle:
        lines = handle.read().split("\n")
    found = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#")):
            continue
        if rtl and re.match(r"(module|input|output|import|localparam|parameter|logic|wire|reg|assert|\$)", stripped):
            continue
        for name, operator in OPERATORS.items():
            if rtl == name.startswith("lpf"):
                continue
            mutated = operator(line)
            if mutated is not None and mutated != line:
                found.append((number, name, line, mutated))
    return found


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        handle.write("")
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(count, seed, need_constraint):
    rows = read_table()
    rng = random.Random(seed)
    next_id = 1 + max((int(row["id"]) for row in rows), default=0)
    pools = list(POOLS)
    drawn = []
    while len(drawn) < count:
        if need_constraint and not any(row["file"].endswith(".lpf") for row in rows + drawn):
            path, check = next(pool for pool in pools if pool[0].endswith(".lpf"))
        else:
            path, check = rng.choice([pool for pool in pools if not pool[0].endswith(".lpf")])
        if not os.path.exists(path):
            print(f"draw: {path} does not exist yet, skipped")
            pools = [pool for pool in pools if pool[0] != path]
            continue
        options = candidates(path)
        if not options:
            continue
        taken = {(row["file"], row["line"], row["operator"]) for row in rows + drawn}
        options = [option for option in options if (path, str(option[0]), option[1]) not in taken]
        if not options:
            continue
        number, name, original, mutated = rng.choice(options)
        row = {"id": str(next_id), "file": path, "line": str(number), "operator": name,
               "original": original.strip(), "mutated": mutated.strip(), "check": check, "status": "drawn"}
        drawn.append(row)
        next_id += 1
        print(f"draw: {row['id']} {path}:{number} {name}: {row['original']} -> {row['mutated']}")
    write_table(rows + drawn)


def add(path, number, mutated, check):
    """Enter a fault given by hand: one line of a file and the check that must catch it"""
    rows = read_table()
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not 1 <= number <= len(lines):
        sys.exit(f"add: {path} has no line {number}")
    original = lines[number - 1].strip()
    if mutated.strip() == original:
        sys.exit(f"add: line {number} of {path} already reads {original}")
    if any(row["file"] == path and row["line"] == str(number) and row["mutated"] == mutated.strip()
           for row in rows):
        sys.exit(f"add: {path}:{number} with that change is in the table already")
    next_id = 1 + max((int(row["id"]) for row in rows), default=0)
    row = {"id": str(next_id), "file": path, "line": str(number), "operator": "given",
           "original": original, "mutated": mutated.strip(), "check": check, "status": "given"}
    print(f"add: {row['id']} {path}:{number}: {row['original']} -> {row['mutated']}, caught by {check}")
    write_table(rows + [row])


def apply(row, tree):
    path = os.path.join(tree, row["file"])
    if not os.path.exists(path):
        return "file gone"
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = int(row["line"]) - 1
    if index >= len(lines) or lines[index].strip() != row["original"]:
        return "line gone"
    indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutated"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def run():
    rows = read_table()
    live = [row for row in rows if row["status"] not in ("equivalent", "line gone", "does not build")]
    if len(live) < 3 or not any(row["file"].endswith(".lpf") for row in live):
        print("mutants: the table needs at least three live faults, one in the constraints")
        return 1
    missed = []
    for row in live:
        tree = os.path.abspath(os.path.join("build", "mutants", row["id"]))
        shutil.rmtree(tree, ignore_errors=True)
        os.makedirs(tree)
        archive = subprocess.run(["git", "archive", "HEAD"], capture_output=True, check=True).stdout
        subprocess.run(["tar", "-x", "-C", tree], input=archive, check=True)
        problem = apply(row, tree)
        if problem:
            print(f"mutants: {row['id']} cannot be applied ({problem}); draw another")
            missed.append(row["id"])
            continue
        os.makedirs(os.path.join(tree, "build"), exist_ok=True)
        build = "elab" if row["file"].endswith(".sv") else "lpf-parse"
        if subprocess.run(["make", "--no-print-directory", "-C", tree, build],
                          stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode != 0:
            print(f"mutants: {row['id']} does not build ({build} fails); it leaves the table and another is drawn")
            missed.append(row["id"])
            shutil.rmtree(tree, ignore_errors=True)
            continue
        print(f"mutants: {row['id']} {row['file']}:{row['line']} {row['operator']}, running {row['check']}", flush=True)
        start = time.time()
        # a check is a make target, with make variables after it
        result = subprocess.run(["make", "--no-print-directory", "-C", tree] + row["check"].split(),
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
        seconds = time.time() - start
        if result.returncode != 0:
            print(f"mutants: {row['id']} caught by {row['check']} in {seconds:.0f} s")
        else:
            print(f"mutants: {row['id']} NOT caught by {row['check']} in {seconds:.0f} s")
            missed.append(row["id"])
        shutil.rmtree(tree, ignore_errors=True)
    print(f"{len(live) - len(missed)} passed, {len(missed)} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=3)
    draw_parser.add_argument("--seed", type=int, required=True)
    add_parser = sub.add_parser("add")
    add_parser.add_argument("--file", required=True)
    add_parser.add_argument("--line", type=int, required=True)
    add_parser.add_argument("--mutated", required=True, help="the whole changed line")
    add_parser.add_argument("--check", required=True, help="make target, with make variables after it")
    sub.add_parser("run")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, need_constraint=True)
        return 0
    if args.command == "add":
        add(args.file, args.line, args.mutated, args.check)
        return 0
    return run()


if __name__ == "__main__":
    sys.exit(main())
