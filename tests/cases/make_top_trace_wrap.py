#!/usr/bin/env python3
"""Write tests/cases/top_trace_wrap_n16.json, the long case of the wrapped trace test."""

import json
import pathlib

SLOTS = 80

case = {
    "name": "top_trace_wrap_n16",
    "description": f"{SLOTS} 16-bin slots with one user each, enough trace entries to wrap the "
                   "8,192-entry ring; written by tests/cases/make_top_trace_wrap.py",
    "occasions": [{"root": 25, "nzc": 139}, {"root": 7, "nzc": 31}],
    "registers": {"threshold": 3584, "sidelobe_ratio": 100},
    "weight_sets": [{"index": 0, "taper": "chebyshev"}],
    "capture": "burst",
    "lanes": {"lead_idle_blocks": 12000, "blocks_per_slot": 426},
    "noise": {"sigma": 16.0, "seed": 205},
    "slots": [
        {"slot": slot, "bins": 16,
         "users": [{"occasion": slot % 2, "snr_db": 10.0, "beam": float(4 + (3 * slot) % 24),
                    "delay": float(20 + (37 * slot) % 200)}]}
        for slot in range(SLOTS)
    ],
}

path = pathlib.Path(__file__).with_name("top_trace_wrap_n16.json")
path.write_text(json.dumps(case, indent=2) + "\n")
print(f"wrote {path}")
