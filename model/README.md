# Bit-exact model

The model computes the detector's data path exactly as the specification
states it, in integer numpy arithmetic (int64), from the fronthaul blocks to
the report records. It writes every file of the specification's "Model files"
table, which the testbenches compare with what the RTL produced. The same code
runs the detection statistics.

Run it from the repository root with `/usr/bin/python3` (numpy and pytest are
needed, nothing else).

| Command | What it does |
|---|---|
| `python3 -m model run SCENARIO.json --out FOLDER` | writes the model files of one scenario |
| `python3 -m model run SCENARIO.json --out FOLDER --no-stages` | writes only scenario.json, weights.hex, the lane files and reports.hex, for runs of hundreds of slots |
| `python3 -m model show FOLDER/reports.hex` | prints report records as text |
| `python3 model/gen_tables.py --out rtl/gen` | writes the root generator and twiddle tables |
| `python3 -m model stats-calibrate`, `stats-noise`, `stats-users` | statistics runs (`--cores`, `--bins`, `--nzc`, `--sigma`) |

| Make target | What it does |
|---|---|
| `make tables-check` | regenerates the tables into build/model/tables and fails if rtl/gen differs |
| `make model-test` | runs the unit tests in model/tests (about 5 s) |
| `make model-plant` | plants 44 errors in copies of the model and fails unless the tests catch each one (about 2 minutes) |
| `make model-cases` | runs every scenario in tests/cases into build/model/cases |
| `make stats-calibrate`, `stats-noise`, `stats-users` | statistics runs on `MODEL_CORES` cores (12 by default) |
| `make stats-lengths` | noise-only runs at N = 139, 64 and 16 (`STATS_LENGTHS`) and a user run at N = 139, all at the calibrated registers and sigma = 26 |

`make stats-calibrate` writes model/calibration.json, which the other
statistics runs and any scenario with `"registers": "calibration"` read. It
holds every register field of the scenario format below. The values in it now
(THRESHOLD 4000, SIDELOBE_RATIO 251, SECOND_RATIO 8, automatic window, guard
and shift, averaging on) are provisional, as its `note` says, because
THRESHOLD 4000 and SIDELOBE_RATIO 251 were calibrated on the release 1.0 floor
and SECOND_RATIO 8 has not been calibrated at all. The runs and their figures
are recorded in runs/stats-noise.md and runs/stats-users.md. Runs at other
occasion lengths are in runs/stats-lengths.md.

## Statistics at another occasion length

Every statistics command takes the occasion length and the noise level:

| Option | Meaning | Default |
|---|---|---|
| `--bins N` | bins per occasion, 16 to 251 | 251 |
| `--nzc P` | ZC length of both occasions, a prime from 17 to 251 | smallest prime of at least N and 17 |
| `--sigma S` | noise per I and Q in input LSBs | 26 |
| `--calibration FILE` | registers read by `stats-noise` and `stats-users` | model/calibration.json |
| `--frozen FILE` | registers written by `stats-calibrate` | model/calibration.json at N = 251 and sigma 26, else OUT/calibration.json |

The roots are 25 and 129, taken modulo N_ZC. The automatic power shift keeps
the mean noise-only cell power within a factor of two over every N at a given
noise level, and the specification's gain plan supports sigma from 13 to 52
(see "Gain plan"). Use the sigma that your radio delivers at the fronthaul
input.

To calibrate THRESHOLD and SIDELOBE_RATIO for N = 139 at sigma 26 and check
the result on fresh seeds, run

    python3 -m model stats-calibrate --bins 139 --sigma 26 --cores 3 --out build/model/cal-n139
    python3 -m model stats-noise --bins 139 --sigma 26 --cores 3 \
        --calibration build/model/cal-n139/calibration.json --out build/model/cal-n139
    python3 -m model stats-users --bins 139 --sigma 26 --cores 3 \
        --calibration build/model/cal-n139/calibration.json --out build/model/cal-n139

The calibration targets 0.03 % false alarms per beam-slot over 4,000
noise-only slots, a third of the requirement, and no duplicate among 500
single users per SNR. It writes calibration.json (the two registers with N,
N_ZC, sigma and seeds) and calibrate.json (the floor mean, the false-alarm rate
reached and the margin table). For N = 139 at sigma 26 it gave THRESHOLD 4416
and SIDELOBE_RATIO 251 (runs/stats-lengths.md). It exits with status 1, and writes no
registers, when no 16-bit THRESHOLD reaches its 0.03 % target, when the
THRESHOLD found is not below 256 N, or when no margin gives detected users
without duplicates. `stats-noise` and `stats-users` exit with status 1 when
the 95 % upper bound misses the requirement.

## Code

Each hardware stage is one function in `datapath.py`, named after the stage.

| File | Contents |
|---|---|
| `fixed.py` | `round_shift`, `sat`, `usat` and the rounding used for tables and inputs |
| `gen_tables.py` | ZC cosine and sine table, IFFT twiddle table |
| `datapath.py` | `root_generator`, `correlator`, `weight_set`, `weight_loader`, `beam_lanes`, `ifft` (`ifft_stage`), `power`, `own_floor`, `used_floor`, `beam_threshold`, `candidate_cells`, `peak_search`, `sidelobe_rule`, `grouping`, `interpolate`, `estimate`, `beam_merge`, `FloorStore`, `process_occasion`, descriptor, slot header and record words |
| `frames.py` | sample packing, CRC-32, scrambler and descrambler, lane frames and their parser |
| `scenario.py` | scenario checks, weight sets per slot, sample synthesis |
| `run.py` | lane streams, bridge (storing, gap and damage flags, replay stream), core with one `FloorStore` for the whole scenario, and the file writer |
| `stats.py` | calibration, noise-only and user statistics |

## Weight set

The default set is the specification's line array with a Dolph-Chebyshev taper
of 34 dB. Its peak sidelobe level is -34.0 dB. The 34 dB design was chosen
because it gives the lowest response in any beam that is not adjacent to the
strongest one. A user is at most half a beam from the strongest beam, so every
beam that is not adjacent is at least 1.5 beams away, and the 34 dB taper's
first null (1.57 beams) is close to that. On a fine grid of directions over the
32 beams, the strongest response in a non-adjacent beam is 31.7 dB below the
strongest beam. A 30 dB taper gives 27.4 dB and a 38 dB taper 24.1 dB, because
its main lobe reaches past 1.5 beams. The crossover loss halfway between two
beams is 2.3 dB.

A scenario can define further sets by index, with `taper` (`chebyshev` or
`uniform`) and `steer_offset` (beams, added to every beam position).

## Scenario files

A scenario is one JSON object. Unknown keys are ignored.

| Key | Meaning |
|---|---|
| `occasions` | two objects `{"root": u, "nzc": N_ZC}` for occasion 0 and 1 (registers ZC_OCC0 and ZC_OCC1) |
| `registers` | an object with the register fields below, or the string `"calibration"` for the values in model/calibration.json |
| `noise` | `{"sigma": sigma, "seed": seed}`, sigma per I and Q in input LSBs |
| `weight_sets` | list of `{"index": 0..15, "taper": ..., "steer_offset": ...}`; default one set 0 |
| `weight_schedule` | list of `{"from_slot": slot number, "set": index}`; the set applies from that slot of the list on; before the first entry the lowest index is used |
| `capture` | `"streaming"` (only even slot numbers are stored) or `"burst"` (every slot is stored) |
| `capture_schedule` | list of `{"from_slot": slot number, "capture": mode}`; the mode applies from that slot of the list on, as a BRIDGE_CTRL write between two SOFs does |
| `lanes` | `{"lead_idle_blocks": idles before the first slot (64), "blocks_per_slot": blocks per slot and lane}` |
| `slots` | list, in the order sent, of `{"slot": number, "bins": N, "users": [...], "bit_errors": [...], "core_reset_before": bool, "replayed": bool}` |

The register fields are those that the core samples for each occasion. A
field that is left out takes its register's reset value.

| Field | Register | Values | Default |
|---|---|---|---|
| `threshold` | THRESHOLD | 0 to 65535, required | |
| `sidelobe_ratio` | SIDELOBE_RATIO | 0 to 65535, required | |
| `second_ratio` | SECOND_RATIO | 0 to 65535, 0 turns the second candidate off | 0 |
| `delay_window`, `second_guard` | DELAY_RULES | both `"auto"` (W(N) and G(N)), or both integers with W of 1 to 8 and 2 W <= G <= 63, which set the manual bit | `"auto"` |
| `floor_average` | FLOOR_CTRL bit 0 | `true` or `false` | `true` |
| `power_shift` | FLOOR_CTRL | `"auto"` (s(N)) or 0 to 15, which sets the manual bit | `"auto"` |

A scenario that DELAY_RULES would refuse is rejected, because the core would
keep its old fields.

A user is `{"occasion": 0 or 1, "snr_db" or "amplitude", "beam" or "sin_theta",
"delay": cells, "phase": radians}`. `beam` is a beam position (16 is
broadside, `sin_theta = (beam - 16) / 32`), `delay` may be fractional, and
`phase` is drawn from the seed when missing. `snr_db` is per antenna per bin,
so `amplitude = sqrt(10**(snr_db/10) 2 sigma**2)`. A bit error
`{"lane": L, "block": i, "bit": b}` flips bit b of block i of that slot's
blocks on lane L (block 0 is the SOF) after the scrambler. Use data blocks
only, so that the frame still parses.

A slot with 252 to 255 bins is skipped by the core. Its frames carry 24 N
data blocks, the bridge stores the first 12 x 251 words of each lane in each
region and marks the slot damaged, and the core answers it with a damaged SLOT
record with no users. Its floor tags stay as they were, and the next slot's
ring index is not adjacent to them. Counts below 16 are refused, because the
bridge would replay regions that hold stale SDRAM words, which the model does
not know. A skipped slot has no users.

`core_reset_before` means that clk_core is reset alone before the slot reaches
the core. The model clears both floor tags before it, so the slot uses its
own floor. The testbench that runs the scenario must make the reset happen
there, while no header of the slot has left the bridge. If the bridge sends the
slot again after the rewind, set `replayed` too, which puts the replayed flag
into its header and records. Both keys are refused on a slot that is not
stored.

The random numbers come from one numpy generator seeded with `noise.seed`,
drawn slot by slot and occasion by occasion, the missing user phases first and
then the noise (an array of 2 x 64 x N normals, I then Q).

## Model files

Every file of the specification's table is written into the output folder.
These rules are the model's own.

- The scrambler state is all zeros at the start of each lane's stream and runs
  on over every block after that, idles included. Every block payload is
  scrambled, control blocks too.
- Each lane stream starts with `lead_idle_blocks` idle blocks. Each slot then
  takes exactly `blocks_per_slot` blocks: the frame and idles after it.
- The bridge is modelled on the descrambled lane streams, so a planted bit
  error reaches the replay data and marks the slot damaged.
- Slots that are not stored (odd slot numbers in streaming mode) appear only
  in the lane files. replay.hex and every later file hold the stored slots,
  with ring indices counted from 0.
- The first slot of a scenario never has a gap. A gap is given to the next
  stored slot, as the specification says for the bridge.
- corr.hex is in the order the correlator works (occasion, antenna, bin),
  lanes.hex in beam then bin order, ifft.hex and profile.hex in beam then
  natural cell order, cand.hex and reports.hex in ascending beam with the
  first candidate before the second. floor.hex has a line per beam of every
  processed occasion, with the own floor, the floor used and the threshold in
  1/16 LSB.
- A skipped slot has lines only in replay.hex and reports.hex.
- The two-slot floor is carried over the stored slots of one scenario. The
  first stored slot starts with both tags invalid, as after configuration.
- scenario.json is the scenario with `registers` resolved into the nine
  register fields (`delay_manual` and `shift_manual` are booleans, and the
  stored fields keep their reset values while a manual bit is clear), which
  tb/tools/core_setup.py turns into register writes.

Bulk data is made at test time into build/ and is never committed.
