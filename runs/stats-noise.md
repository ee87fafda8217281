# Noise floor statistics: calibration and false alarms

## Release run on commit da0b196

The `stats-noise` stage of `make release` on commit da0b196, from a clean checkout with an empty build folder, with all release stages side by side (runs/release-1.0.md) passed in 108 s with the figures below:

```
noise: 115 false alarms in 320000 beam-slots, rate 0.000359, 95% upper bound 0.000420, 106 s on 12 cores
noise: target met
```

## Set-up and earlier runs

The requirement is under 0.1 % false alarms per beam per slot over 10,000
noise-only slots. Both occasions of a slot count, so a beam-slot has a false
alarm when either occasion reports a user in that beam. Every run uses N = 251,
sigma = 26 input LSBs per I and Q (mean profile power 9.8), the default weight
set (Dolph-Chebyshev, 34 dB) and roots 25 and 129 of length 251.

## Calibration

`make stats-calibrate` ran first, on seeds of its own, and froze its result into
model/calibration.json before the other runs.

THRESHOLD came from 4,000 noise-only slots (seed 7001, 128,000 beam-slots). For
each beam-slot the largest THRESHOLD at which it is still a candidate is
`ceil(256 P / F) - 1`. THRESHOLD was set just above the value exceeded by
0.03 % of them, a factor of three below the target.

    calibrate: THRESHOLD 4000 (15.62, 11.94 dB), false alarm rate 0.00029 on 128000 beam-slots

SIDELOBE_RATIO is `round(10**((34 - G) / 10))`. The margin G was taken as the
smallest that gave no duplicate among 500 single users per SNR, at random
directions and delays, SNR -15 to 20 dB in 5 dB steps (seed 7002).

| Margin G (dB) | R | Worst duplicate share over the SNRs |
|---|---|---|
| 3 | 1259 | 0.740 |
| 4 | 1000 | 0.204 |
| 5 | 794 | 0.064 |
| 6 | 631 | 0.040 |
| 8 | 398 | 0.002 |
| 10 | 251 | 0 |
| 12 | 158 | 0 |

The first run used a limit of 0.2 % instead of none and picked 8 dB, with one
duplicate in 500 users. The rule was changed to "no duplicate" before any
other run, and the calibration was run again (same figures), giving R = 251.
A margin near the 2.3 dB between the taper's -34 dB sidelobe and the worst
non-adjacent beam (-31.7 dB) does not work. A far sidelobe near the threshold
is lifted by the noise in its cell well above its noise-free level, so it
survives a rule set close to the noise-free suppression.

| Register | Value |
|---|---|
| THRESHOLD | 4000 (15.6 times the floor) |
| SIDELOBE_RATIO | 251 (S = 34 dB, G = 10 dB) |

## False alarms over 10,000 noise-only slots

`make stats-noise` (seed 8001, 12 cores, 70 s wall time).

    noise: 115 false alarms in 320000 beam-slots, rate 0.000359, 95% upper bound 0.000420, 70 s on 12 cores

| Figure | Value |
|---|---|
| slots | 10,000 (20,000 occasions) |
| beam-slots | 320,000 |
| candidates | 115 |
| USER records (false alarms) | 115, each in a different slot |
| rate per beam per slot | 0.036 % |
| 95 % upper bound (one-sided exact binomial, Clopper-Pearson) | 0.042 % |
| target | under 0.1 % |

The target is met. The rate is above the calibration's 0.029 %, which is within
the spread expected from 37 events on the calibration seeds. A trial of the
first 1,000 slots of the same seeds on 2 cores gave 16 false alarms (0.050 %)
in 19 s.

## Not covered

The runs above hold only for N = 251 and this noise level. THRESHOLD is a
factor on the floor, but the floor is truncated to an integer near 10 here, and
a different N or sigma changes the rate. Note that at N = 16 a single user can
only be detected with THRESHOLD under 4,096, so the short test scenarios use
their own register values. Runs at N = 200 down to 16 and at other noise levels
are recorded in runs/stats-lengths.md. At sigma = 26 THRESHOLD 4000 misses the
target from N = 155 down.

## Changed detector, commit 66e7d9e

The floor, the threshold and the candidates changed after release 1.0, and the
figures above no longer describe the design. The runs of the changed detector
are recorded in runs/stats-points.md. `make stats-noise` now runs 10,000
noise-only slots at each of the twelve points (N = 16, 64, 139, 251 by
sigma 13, 26, 52) with the per-length registers of model/calibration.json, in
sequences of slots through the two-slot floor.

    noise: 136 false alarms in 320000 beam-slots at the worst point (N = 139, sigma 52), rate 0.000425, 95% upper bound 0.000490
    noise: target met at 12 of 12 points
