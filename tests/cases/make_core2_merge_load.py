#!/usr/bin/env python3
"""Write tests/cases/core2_merge_load_n16.json, the merge's worst case of 64 candidates and 64 users."""

import json
import pathlib

SLOTS = 3


def users(slot, occasion):
    """Two users in every beam, 128 cells apart, adjacent beams 32 cells apart."""
    result = []
    for beam in range(32):
        first = (8 + 32 * (beam % 4) + 4 * occasion + slot) % 256
        result.append({"occasion": occasion, "snr_db": 7.0, "beam": float(beam), "delay": float(first)})
        result.append({"occasion": occasion, "snr_db": 6.0, "beam": float(beam),
                       "delay": float((first + 128) % 256)})
    return result


case = {
    "name": "core2_merge_load_n16",
    "purpose": "64 candidates and 64 users in every occasion at N = 16, the merge's worst case against its window (review R16)",
    "description": f"{SLOTS} 16-bin slots with two users in each of the 32 beams; written by "
                   "tests/cases/make_core2_merge_load.py",
    "occasions": [{"root": 4, "nzc": 17}, {"root": 13, "nzc": 17}],
    "registers": {"threshold": 1024, "sidelobe_ratio": 251, "second_ratio": 8},
    "noise": {"sigma": 13.0, "seed": 217},
    "weight_sets": [{"index": 0, "taper": "chebyshev"}],
    "capture": "burst",
    "lanes": {"lead_idle_blocks": 64, "blocks_per_slot": 426},
    "slots": [{"slot": slot, "bins": 16, "users": users(slot, 0) + users(slot, 1)} for slot in range(SLOTS)],
    "claims": [{"kind": "counts", "slot": slot, "occasion": occasion, "candidates": 64, "users": 64}
               for slot in range(SLOTS) for occasion in range(2)],
}

path = pathlib.Path(__file__).with_name("core2_merge_load_n16.json")
path.write_text(json.dumps(case, indent=1) + "\n")
print(f"wrote {path}")
