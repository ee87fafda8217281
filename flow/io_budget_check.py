#!/usr/bin/env python3
"""Routed rows of the interface budgets against a run"""

import argparse
import re
import sys

TITLE = "Routed figures"
TOLERANCE = 0.01


class BudgetError(Exception):
    pass


def say(text):
    print(text, flush=True)


def spec_rows(path):
    """Rows of every list-table whose title starts with TITLE"""
    with open(path) as handle:
        lines = handle.read().splitlines()
    rows, tables, index = [], [], 0
    while index < len(lines):
        match = re.match(r"\.\. list-table:: (.*)$", lines[index].strip())
        index += 1
        if not match or not match.group(1).startswith(TITLE):
            continue
        tables.append(match.group(1))
        table, cells = [], None
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            text = lines[index].strip()
            index += 1
            if text.startswith("* - "):
                cells = [text[4:]]
                table.append(cells)
            elif text.startswith("- ") and cells is not None:
                cells.append(text[2:])
            elif text and not text.startswith(":") and cells is not None:
                cells[-1] += " " + text
        if not table or table[0] != ["Path", "Pins", "Min (ns)", "Max (ns)"]:
            raise BudgetError(f"table '{match.group(1)}' does not have the columns Path, Pins, Min (ns), Max (ns)")
        for cells in table[1:]:
            if len(cells) != 4:
                raise BudgetError(f"row '{cells[0]}' of '{match.group(1)}' has {len(cells)} cells, not 4")
            rows.append(parse(cells, match.group(1)))
    if not tables:
        raise BudgetError(f"no list-table titled '{TITLE} ...' in {path}")
    return tables, rows


def parse(cells, where):
    try:
        return cells[0], int(cells[1]), float(cells[2]), float(cells[3])
    except ValueError:
        raise BudgetError(f"row '{cells[0]}' of '{where}' has a figure that is not a number: {cells[1:]}")


def run_rows(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise BudgetError(f"{path} line {number} has {len(fields)} fields, not 4")
            rows.append(parse(fields, f"{path} line {number}"))
    if not rows:
        raise BudgetError(f"{path} has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spec", required=True, help="document with the budget tables")
    parser.add_argument("--rows", required=True, help="budget rows written by io_timing.py --rows")
    args = parser.parse_args()

    try:
        tables, documented = spec_rows(args.spec)
        measured = run_rows(args.rows)
    except (OSError, BudgetError) as error:
        say(f"io-budget-check: error: {error}")
        return 2
    say(f"io-budget-check: {len(documented)} rows in {len(tables)} tables of {args.spec}, "
        f"{len(measured)} rows in {args.rows}")

    # Compare row by row, so a missing, extra or moved row fails too.
    failures = []
    for position in range(max(len(documented), len(measured))):
        doc = documented[position] if position < len(documented) else None
        run = measured[position] if position < len(measured) else None
        if doc is None or run is None or doc[0] != run[0]:
            failures.append(f"row {position + 1}: document has '{doc[0] if doc else 'nothing'}', "
                            f"run has '{run[0] if run else 'nothing'}'")
            continue
        if doc[1] != run[1]:
            failures.append(f"'{doc[0]}': {doc[1]} pins documented, {run[1]} in the run")
        for name, written, routed in (("min", doc[2], run[2]), ("max", doc[3], run[3])):
            if abs(written - routed) > TOLERANCE + 1e-9:
                failures.append(f"'{doc[0]}' {name}: {written:.3f} ns documented, {routed:.3f} ns in the run")

    for failure in failures:
        say(f"io-budget-check: differs: {failure}")
    if failures:
        say(f"io-budget-check: FAIL, {len(failures)} differences over {TOLERANCE} ns or in the rows")
        return 1
    say(f"io-budget-check: PASS, every row within {TOLERANCE} ns of the run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
