#!/usr/bin/env python3
"""Write tests/cases/top_held_skip_n16.json, the case of the held report output with skipped slots."""

import json
import pathlib

FIRST = 100
SLOTS = 9


def users(occasion):
    """One user on every beam, neighbours 8 cells apart in delay."""
    return [{"occasion": occasion, "snr_db": 10.0, "beam": float(beam), "delay": float(8 * beam + 3 * occasion)}
            for beam in range(32)]


# With every beam a candidate and the second candidate always taken, slot A
# gives 64 users per occasion, whose 128 USER records fill the report FIFO.
first_slot = {"slot": FIRST, "bins": 16, "users": users(0) + users(1)}
last_slot = {"slot": FIRST + SLOTS - 1, "bins": 16,
             "users": [{"occasion": 0, "snr_db": 10.0, "beam": 4.0, "delay": 20.0}]}

case = {
    "name": "top_held_skip_n16",
    "description": f"{SLOTS} 16-bin slots from slot {FIRST}, the first with one user on every beam in both "
                   "occasions, the middle ones without users for tb/top/skip_lanes.py to give bin counts "
                   "below 16; written by tests/cases/make_top_held_skip.py",
    "occasions": [{"root": 25, "nzc": 139}, {"root": 7, "nzc": 31}],
    "registers": {"threshold": 0, "sidelobe_ratio": 0, "second_ratio": 65535,
                  "delay_window": 1, "second_guard": 2},
    "weight_sets": [{"index": 0, "taper": "chebyshev"}],
    "capture": "burst",
    "lanes": {"lead_idle_blocks": 12000, "blocks_per_slot": 3000},
    "noise": {"sigma": 16.0, "seed": 243},
    "slots": [first_slot] + [{"slot": slot, "bins": 16, "users": []}
                             for slot in range(FIRST + 1, FIRST + SLOTS - 1)] + [last_slot],
}

path = pathlib.Path(__file__).with_name("top_held_skip_n16.json")
path.write_text(json.dumps(case, indent=2) + "\n")
print(f"wrote {path}")
