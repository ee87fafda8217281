"""Scenario run and model files"""

import json
import os

import numpy as np

from . import datapath as dp
from . import frames as fr
from . import scenario as sc

DEFAULT_LEAD_IDLES = 64


def lane_streams(scenario, samples):
    """Scrambled blocks of the four lanes, with any planted bit errors applied."""
    lanes = scenario.get("lanes", {})
    lead = lanes.get("lead_idle_blocks", DEFAULT_LEAD_IDLES)
    blocks_per_slot = lanes.get("blocks_per_slot", 24 * max(s["bins"] for s in scenario["slots"]) + 2)
    streams = []
    for lane in range(fr.LANES):
        frames = []
        for slot, occasions in zip(scenario["slots"], samples):
            words = []
            for samples_i, samples_q in occasions:
                words += fr.region_words(samples_i, samples_q, lane)
            frames.append(fr.lane_frame(slot["slot"], slot["bins"], words))
        streams.append(fr.lane_stream(frames, lead, blocks_per_slot, fr.Scrambler()))

    # Flip planted bits in the line blocks, after the scrambler
    for index, slot in enumerate(scenario["slots"]):
        for error in slot.get("bit_errors", []):
            position = lead + index * blocks_per_slot + error["block"]
            streams[error["lane"]][position] ^= 1 << error["bit"]
    return streams


def bridge(scenario, streams):
    """Stored slots as the bridge writes them: header fields and the eight region word lists."""
    parsed = [fr.parse_lane(blocks) for blocks in streams]
    set_per_slot = sc.weight_set_per_slot(scenario)
    capture = sc.capture_per_slot(scenario)
    stored = []
    last_slot = None
    gap_first = gap_count = 0
    for index, slot in enumerate(scenario["slots"]):
        number = slot["slot"]
        lane_frames = [lane[index] for lane in parsed]

        # Accumulate missed slot numbers for the next stored slot
        if last_slot is not None and number != (last_slot + 1) % 4096:
            if gap_count == 0:
                gap_first = (last_slot + 1) % 4096
            gap_count += (number - last_slot - 1) % 4096
        last_slot = number

        if not (capture[index] == "burst" or number % 2 == 0):
            continue
        damaged = any(not (f["crc_good"] and f["length_good"]) or f["slot"] != number or f["bins"] != slot["bins"]
                      for f in lane_frames)
        bins = slot["bins"]

        # Regions are sized for the clamped count. A longer frame overruns them, which damages the slot.
        region = 12 * min(bins, dp.MAX_BINS)
        damaged = damaged or sc.is_skipped(bins)
        regions = []
        for occasion in (0, 1):
            for frame in lane_frames:
                regions.append(frame["words"][region * occasion:region * (occasion + 1)])
        stored.append({
            "slot": number, "bins": bins, "ring": len(stored) % dp.RING_SLOTS, "damaged": damaged,
            "gap_first": gap_first if gap_count else 0, "gap_count": min(gap_count, 4095),
            "weight_set": set_per_slot[index], "regions": regions, "skipped": sc.is_skipped(bins),
            "core_reset_before": bool(slot.get("core_reset_before", False)),
            "replayed": bool(slot.get("replayed", False)),
        })
        gap_first = gap_count = 0
    return stored


def replay_entries(stored):
    entries = []
    for slot in stored:
        h0, h1 = dp.slot_header(slot["ring"], slot["gap_count"] > 0, slot["replayed"], slot["damaged"],
                                slot["slot"], slot["bins"], slot["gap_first"], slot["gap_count"])
        entries += [(1, h0), (1, h1)]
        for region in slot["regions"]:
            entries += [(0, word) for word in region]
    return entries


def occasion_samples(slot, occasion):
    bins = slot["bins"]
    samples_i = np.zeros((dp.ANTENNAS, bins), dtype=np.int64)
    samples_q = np.zeros((dp.ANTENNAS, bins), dtype=np.int64)
    for lane in range(fr.LANES):
        i_values, q_values = fr.unpack_samples(slot["regions"][4 * occasion + lane], 16 * bins)
        samples_i[16 * lane:16 * lane + 16] = i_values.reshape(16, bins)
        samples_q[16 * lane:16 * lane + 16] = q_values.reshape(16, bins)
    return samples_i, samples_q


def core(scenario, stored):
    """Process every stored slot, carrying the two-slot floor; returns per-slot results and the records."""
    registers = sc.register_values(scenario)
    sets = sc.weight_sets(scenario)
    floor_store = dp.FloorStore()
    results = []
    records = []
    for slot in stored:
        if slot["core_reset_before"]:
            floor_store.reset()
        bins = slot["bins"]
        flags = ((dp.FLAG_DAMAGED if slot["damaged"] else 0) | (dp.FLAG_REPLAYED if slot["replayed"] else 0)
                 | (dp.FLAG_GAP if slot["gap_count"] else 0))
        descriptors = [dp.occasion_descriptor(slot["slot"], occasion, flags, slot["weight_set"], slot["ring"],
                                              bins, slot["gap_first"], slot["gap_count"]) for occasion in (0, 1)]

        # A skipped slot gets its SLOT record only and leaves both floor tags alone.
        if slot["skipped"]:
            records.append(dp.slot_record(descriptors[1], [0, 0], [0, 0]))
            results.append({"slot": slot, "occasions": []})
            continue

        wr, wi = sets[slot["weight_set"]]
        occasions = []
        for occasion in (0, 1):
            samples_i, samples_q = occasion_samples(slot, occasion)
            root = scenario["occasions"][occasion]["root"]
            nzc = scenario["occasions"][occasion]["nzc"]
            result = dp.process_occasion(samples_i, samples_q, root, nzc, wr, wi, registers,
                                         descriptors[occasion], floor_store)
            result["descriptor"] = descriptors[occasion]
            occasions.append(result)

        # Emit USER records of both occasions, then the SLOT record
        for result in occasions:
            for user in result["users"]:
                records.append(dp.user_record(result["descriptor"], user, user["floor"]))
        records.append(dp.slot_record(occasions[1]["descriptor"],
                                      [len(r["users"]) for r in occasions],
                                      [sum(c.get("report", True) for c in r["candidates"]) for r in occasions]))
        results.append({"slot": slot, "occasions": occasions})
    return results, records


def run(scenario):
    samples = sc.synthesize(scenario)
    streams = lane_streams(scenario, samples)
    stored = bridge(scenario, streams)
    results, records = core(scenario, stored)
    return {"samples": samples, "streams": streams, "stored": stored, "results": results, "records": records}


# Model files

def field(value, bits):
    return "%0*x" % ((bits + 3) // 4, int(value) & ((1 << bits) - 1))


def write_table(path, names, rows):
    """rows are sequences of (value, bits)."""
    with open(path, "w") as handle:
        handle.write("# " + " ".join(names) + "\n")
        for row in rows:
            handle.write(" ".join(field(value, bits) for value, bits in row) + "\n")


def write_outputs(scenario, output, folder, stages=True):
    os.makedirs(folder, exist_ok=True)
    resolved = dict(scenario)
    resolved["registers"] = sc.register_values(scenario)
    with open(os.path.join(folder, "scenario.json"), "w") as handle:
        json.dump(resolved, handle, indent=2)
        handle.write("\n")

    sets = sc.weight_sets(scenario)
    write_table(os.path.join(folder, "weights.hex"), ["set", "beam", "antenna", "wr", "wi"],
                [((index, 4), (beam, 5), (antenna, 6), (sets[index][0][beam, antenna], 16),
                  (sets[index][1][beam, antenna], 16))
                 for index in sorted(sets) for beam in range(dp.BEAMS) for antenna in range(dp.ANTENNAS)])

    for lane, blocks in enumerate(output["streams"]):
        write_table(os.path.join(folder, "lane%d.blk" % lane), ["block"], [((block, 36),) for block in blocks])

    write_table(os.path.join(folder, "reports.hex"), ["w0", "w1", "w2", "w3"],
                [tuple((word, 32) for word in record) for record in output["records"]])

    # Long runs leave out the replay stream and stage files, which take most of the time.
    if not stages:
        return

    write_table(os.path.join(folder, "replay.hex"), ["hdr", "word"],
                [((hdr, 1), (word, 32)) for hdr, word in replay_entries(output["stored"])])

    def per_occasion():
        for entry in output["results"]:
            for occasion, result in enumerate(entry["occasions"]):
                yield entry["slot"]["slot"], occasion, entry["slot"]["bins"], result

    write_table(os.path.join(folder, "corr.hex"), ["slot", "occ", "antenna", "bin", "y_re", "y_im"],
                [((slot, 12), (occ, 1), (antenna, 6), (k, 8), (r["y_re"][antenna, k], 16), (r["y_im"][antenna, k], 16))
                for slot, occ, bins, r in per_occasion() for antenna in range(dp.ANTENNAS) for k in range(bins)])
    write_table(os.path.join(folder, "lanes.hex"), ["slot", "occ", "beam", "bin", "re", "im"],
                [((slot, 12), (occ, 1), (beam, 5), (k, 8), (r["acc_re"][beam, k], 18), (r["acc_im"][beam, k], 18))
                for slot, occ, bins, r in per_occasion() for beam in range(dp.BEAMS) for k in range(bins)])
    write_table(os.path.join(folder, "ifft.hex"), ["slot", "occ", "beam", "cell", "re", "im"],
                [((slot, 12), (occ, 1), (beam, 5), (n, 8), (r["x_re"][beam, n], 18), (r["x_im"][beam, n], 18))
                for slot, occ, bins, r in per_occasion() for beam in range(dp.BEAMS) for n in range(dp.FFT_LEN)])
    write_table(os.path.join(folder, "profile.hex"), ["slot", "occ", "beam", "cell", "p"],
                [((slot, 12), (occ, 1), (beam, 5), (n, 8), (r["profile"][beam, n], 24))
                for slot, occ, bins, r in per_occasion() for beam in range(dp.BEAMS) for n in range(dp.FFT_LEN)])
    write_table(os.path.join(folder, "floor.hex"), ["slot", "occ", "beam", "floor", "used", "threshold"],
                [((slot, 12), (occ, 1), (beam, 5), (r["own_floor"][beam], 28), (r["floor_used"][beam], 28),
                  (r["threshold"][beam], 28))
                for slot, occ, bins, r in per_occasion() for beam in range(dp.BEAMS)])
    write_table(os.path.join(folder, "cand.hex"), ["slot", "occ", "beam", "rank", "report", "cell", "pm", "p0", "pp",
                                                         "floor"],
                [((slot, 12), (occ, 1), (c["beam"], 5), (c["rank"], 1), (int(c["report"]), 1), (c["cell"], 8),
                  (c["pm"], 24),
                  (c["p0"], 24), (c["pp"], 24), (c["floor"], 24))
                for slot, occ, bins, r in per_occasion() for c in r["candidates"]])
