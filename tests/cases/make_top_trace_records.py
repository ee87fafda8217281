#!/usr/bin/env python3
"""Write tests/cases/top_trace_records_n16.json, the busy case of the trace tests."""

import json
import pathlib

SLOTS = 6
USERS_PER_OCCASION = 16


def users(slot, occasion):
    """One user on every second beam, neighbours 48 cells apart in delay."""
    result = []
    for k in range(USERS_PER_OCCASION):
        beam = (2 * k + occasion + slot) % 32
        delay = (16 + 48 * k + 24 * occasion + 5 * slot) % 256
        result.append({"occasion": occasion, "snr_db": 10.0, "beam": float(beam), "delay": float(delay)})
    return result


# Keep slot 0 to one user, so the trigger on its SLOT record comes at entry 1.
first_slot = {"slot": 0, "bins": 16,
              "users": [{"occasion": 0, "snr_db": 10.0, "beam": 4.0, "delay": 20.0}]}

case = {
    "name": "top_trace_records_n16",
    "description": f"{SLOTS} 16-bin slots, one user in slot 0 and {2 * USERS_PER_OCCASION} in each "
                   "later slot; slots 3 on use weight set 6, committed in mid-traffic; "
                   "written by tests/cases/make_top_trace_records.py",
    "occasions": [{"root": 25, "nzc": 139}, {"root": 7, "nzc": 31}],
    "registers": {"threshold": 3584, "sidelobe_ratio": 100},
    "weight_sets": [{"index": 0, "taper": "chebyshev"},
                    {"index": 6, "taper": "chebyshev", "steer_offset": 0.5}],
    "capture": "burst",
    "lanes": {"lead_idle_blocks": 12000, "blocks_per_slot": 426},
    "noise": {"sigma": 16.0, "seed": 207},
    "weight_schedule": [{"from_slot": 3, "set": 6}],
    "slots": [first_slot] + [{"slot": slot, "bins": 16, "users": users(slot, 0) + users(slot, 1)}
                             for slot in range(1, SLOTS)],
}

path = pathlib.Path(__file__).with_name("top_trace_records_n16.json")
path.write_text(json.dumps(case, indent=2) + "\n")
print(f"wrote {path}")
