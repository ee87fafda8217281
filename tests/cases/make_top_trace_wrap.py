#!/usr/bin/env python3
"""Write tests/cases/top_trace_wrap_n16.json, the long case of the wrapped trace test."""

import json
import pathlib

SLOTS = 80
USERS_PER_OCCASION = 16


def users(slot, occasion):
    """One user on every second beam, neighbours 48 cells apart in delay."""
    result = []
    for k in range(USERS_PER_OCCASION):
        beam = (2 * k + occasion + slot) % 32
        delay = (16 + 48 * k + 24 * occasion + 5 * slot) % 256
        result.append({"occasion": occasion, "snr_db": 10.0, "beam": float(beam), "delay": float(delay)})
    return result


# Place many users per slot, because the trace needs 8,191 entries after the
# trigger and a slot with few records gives only about 25.
case = {
    "name": "top_trace_wrap_n16",
    "description": f"{SLOTS} 16-bin slots with {2 * USERS_PER_OCCASION} users each, enough trace "
                   "entries to wrap the 8,192-entry ring; written by tests/cases/make_top_trace_wrap.py",
    "occasions": [{"root": 25, "nzc": 139}, {"root": 7, "nzc": 31}],
    "registers": {"threshold": 3584, "sidelobe_ratio": 100},
    "weight_sets": [{"index": 0, "taper": "chebyshev"}],
    "capture": "burst",
    "lanes": {"lead_idle_blocks": 12000, "blocks_per_slot": 426},
    "noise": {"sigma": 16.0, "seed": 205},
    "slots": [{"slot": slot, "bins": 16, "users": users(slot, 0) + users(slot, 1)} for slot in range(SLOTS)],
}

path = pathlib.Path(__file__).with_name("top_trace_wrap_n16.json")
path.write_text(json.dumps(case, indent=2) + "\n")
print(f"wrote {path}")
