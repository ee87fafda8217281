# Detection statistics at other occasion lengths

The registers in model/calibration.json (THRESHOLD 4000, SIDELOBE_RATIO 251)
were calibrated at N = 251 and sigma = 26. These runs check them at other
occasion lengths and noise levels, and calibrate the lengths where they do not
hold. Every run used the model at commit 45649c5 on 3 cores, the default weight
set (Dolph-Chebyshev, 34 dB) and roots 25 and 129 modulo N_ZC, with N_ZC the
smallest prime of at least N and 17. The noise-only runs use 10,000 slots
(320,000 beam-slots, seed 8001), the user runs 200 slots per user count and SNR
(seed 9001), the calibrations seeds 7001 and 7002, as at N = 251. The bounds are
one-sided 95 % Clopper-Pearson bounds. The derivation behind the results is in
doc/specification.rst, "Threshold and occasion length".

Before the other runs, `make stats-calibrate` was repeated at N = 251 on the new
code. It gave the same THRESHOLD 4000 (0.029 % on 128,000 beam-slots) and the
same margin table and SIDELOBE_RATIO 251, so model/calibration.json only gained
its N_ZC field.

## Cause

THRESHOLD is a ratio to the floor, and in exact arithmetic the noise-only rate
at a fixed THRESHOLD falls as N falls. The tail ``(1 - gamma / N)**(N - 1)`` of
one cell was checked with a floating-point draw of 400,000 noise vectors
outside the repository (N = 16, gamma = 8: 3.25e-5 drawn, 3.05e-5 from the
formula; N = 64, gamma = 6: 2.04e-3 and 2.03e-3). The floor, however, is truncated twice
and sits about one LSB below the mean cell power E[P] = N sigma**2 T2 / 2**19.
At a fixed sigma, E[P] falls with N, the floor loses resolution and the factor
actually applied shrinks. At N = 16 and sigma = 26 (E[P] = 0.63) the sum of a
beam's profile is below 256 in all but 0.01 % of beam-occasions, so F = 0,
T = 0 and nearly every beam is a candidate at any THRESHOLD.

## False alarms at THRESHOLD 4000

`make stats-lengths MODEL_CORES=3` ran N = 139, 64 and 16 at sigma = 26 and
exited with status 2, because all three missed the target. N = 200, 170 and 155
were added to find where the threshold stops holding at sigma = 26, and N = 139,
64 and 16 were run again with sigma raised to 26 sqrt(251 / N), which keeps
E[P] at its calibration value:

    python3 -m model stats-noise --bins N [--sigma S] --cores 3 --out build/model/stats-nN

| N | sigma | E[P] | Mean F | False alarms | Rate | 95 % bound | Requirement | Time |
|---|---|---|---|---|---|---|---|---|
| 251 | 26 | 9.8 | not recorded | 115 | 0.036 % | 0.042 % | met (runs/stats-noise.md) | 70 s on 12 cores |
| 200 | 26 | 7.8 | 6.85 | 123 | 0.038 % | 0.045 % | met | 217 s |
| 170 | 26 | 6.7 | 5.68 | 203 | 0.063 % | 0.071 % | met | 174 s |
| 155 | 26 | 6.1 | 5.09 | 294 | 0.092 % | 0.101 % | not met | 121 s |
| 139 | 26 | 5.4 | 4.46 | 362 | 0.113 % | 0.123 % | not met | 169 s |
| 64 | 26 | 2.5 | 1.55 | 28,268 | 8.8 % | 8.9 % | not met | 130 s |
| 16 | 26 | 0.63 | 0.00 | 319,103 | 99.7 % | 99.7 % | not met | 87 s |
| 139 | 35 | 9.9 | 8.88 | 72 | 0.023 % | 0.027 % | met | 194 s |
| 64 | 52 | 10.0 | 9.03 | 31 | 0.010 % | 0.013 % | met | 100 s |
| 16 | 103 | 9.8 | 8.85 | 0 | 0 | 0.0009 % | met | 62 s |

    noise: N = 139, N_ZC = 139, roots 25 and 129, sigma 26, THRESHOLD 4000 and R 251 from /work/wt-stats/model/calibration.json (N = 251, sigma 26)
    noise: floor mean 4.46, zero in 0.0000 of beam-occasions
    noise: 362 false alarms in 320000 beam-slots, rate 0.001131, 95% upper bound 0.001234, 169 s on 3 cores
    noise: N = 16, N_ZC = 17, roots 8 and 10, sigma 26, THRESHOLD 4000 and R 251 from /work/wt-stats/model/calibration.json (N = 251, sigma 26)
    noise: floor mean 0.00, zero in 0.9999 of beam-occasions
    noise: 319103 false alarms in 320000 beam-slots, rate 0.997197, 95% upper bound 0.997349, 87 s on 3 cores
    noise: N = 16, N_ZC = 17, roots 8 and 10, sigma 103, THRESHOLD 4000 and R 251 from /work/wt-stats/model/calibration.json (N = 251, sigma 26)
    noise: 0 false alarms in 320000 beam-slots, rate 0.000000, 95% upper bound 0.000009, 61 s on 3 cores

At sigma = 26 the calibrated threshold holds at N = 170, 200 and 251 and fails
at N = 155, 139, 64 and 16. With E[P] held at 9.8 it holds at every length
measured, with a lower rate the shorter the occasion, as the exact-arithmetic
term predicts. At N = 16 and sigma = 26 the false alarms are 99.7 %, because the
floor is 0, and 607,095 USER records were sent in 20,000 occasions.

## Calibrations at other lengths

    python3 -m model stats-calibrate --bins N --sigma S --cores 3 --out build/model/cal-nN-sS

| N | sigma | Mean F | THRESHOLD | Rate on its own seeds | SIDELOBE_RATIO | Result |
|---|---|---|---|---|---|---|
| 251 | 26 | 8.84 | 4000 | 0.029 % | 251 | written |
| 139 | 26 | 4.46 | 4416 | 0.027 % | 251 | written |
| 139 | 35 | 8.87 | 3954 | 0.029 % | 251 | written |
| 64 | 26 | 1.55 | 6912 | 0.030 % | none | failed, margin rule |
| 64 | 52 | 9.04 | 3670 | 0.027 % | none | failed, margin rule |
| 16 | 26 | 0.00 | none | | | failed, floor 0 |
| 16 | 103 | 8.85 | 2780 | 0.030 % | none | failed, margin rule |

    calibrate: N = 139, N_ZC = 139, roots 25 and 129, sigma 26
    calibrate: THRESHOLD 4416 (17.25, 12.37 dB), false alarm rate 0.00027 on 128000 beam-slots
    calibrate: margin 10 dB, R   251, worst duplicate share 0.0000, fewest detected at one SNR 500
    calibrate: N = 16, N_ZC = 17, roots 8 and 10, sigma 26
    calibrate: FAILED, no 16-bit THRESHOLD meets 0.0300 %, 1.00000 of beam-slots are candidates at 65535
    calibrate: N = 64, N_ZC = 67, roots 25 and 62, sigma 52
    calibrate: margin 16 dB, R    63, worst duplicate share 0.0120, fewest detected at one SNR 500
    calibrate: FAILED, no margin gives detected users without duplicates at every SNR

For N = 139 at sigma = 26 the calibration gives THRESHOLD 4416, a tenth above
the N = 251 value, and keeps SIDELOBE_RATIO 251. At the noise level of the
calibration point the calibrated values fall with N (3954 at N = 139, 3670 at
N = 64, 2780 at N = 16), which restores sensitivity that THRESHOLD 4000 gives
away on short occasions.

The thresholds were checked on fresh seeds (10,000 slots, seed 8001). For
N = 64 and 16, where the calibration wrote no registers, a file holding only
THRESHOLD and R = 251 was written by hand into the build folder.

| N | sigma | THRESHOLD | False alarms | Rate | 95 % bound | Requirement |
|---|---|---|---|---|---|---|
| 139 | 26 | 4416 | 96 | 0.030 % | 0.036 % | met |
| 64 | 26 | 6912 | 117 | 0.037 % | 0.043 % | met |
| 16 | 103 | 2780 | 66 | 0.021 % | 0.025 % | met |

## Duplicates with users

    python3 -m model stats-users --bins N [--sigma S] [--calibration FILE] --cores 3 --out ...

| N | sigma | THRESHOLD, R | Duplicates of detected users | Share | 95 % bound | Requirement | Detection at -27 / -24 / 0 dB | Time |
|---|---|---|---|---|---|---|---|---|
| 251 | 26 | 4000, 251 | 11 of 64,863 | 0.017 % | 0.028 % | met (runs/stats-users.md) | 0.67 / 0.98 / 1.00 | 57 s on 12 cores |
| 139 | 26 | 4000, 251 | 18 of 62,241 | 0.029 % | 0.043 % | met | 0.39 / 0.93 / 1.00 | 207 s |
| 139 | 26 | 4416, 251 | 9 of 61,177 | 0.015 % | 0.026 % | met | 0.29 / 0.88 / 1.00 | 178 s |
| 64 | 52 | 4000, 251 | 317 of 54,921 | 0.58 % | 0.63 % | met | 0.02 / 0.20 / 1.00 | 110 s |
| 16 | 103 | 4000, 251 | 467 of 25,134 | 1.86 % | 2.00 % | not met | 0 / 0 / 0.78 | 68 s |

    users: N = 139, N_ZC = 139, roots 25 and 129, sigma 26, THRESHOLD 4000 and R 251 from /work/wt-stats/model/calibration.json (N = 251, sigma 26)
    users: 18 duplicates of 62241 detected users (0.0003, 95% upper bound 0.0004), 207 s on 3 cores
    users: N = 16, N_ZC = 17, roots 8 and 10, sigma 103, THRESHOLD 4000 and R 251 from /work/wt-stats/model/calibration.json (N = 251, sigma 26)
    users: K 1 SNR   20.0 dB detection 1.000 duplicates 259 of 400, rms angle 0.562 delay 0.344
    users: 467 duplicates of 25134 detected users (0.0186, 95% upper bound 0.0200), 68 s on 3 cores

At N = 139 the duplicates stay far under 1 %, at either THRESHOLD. Half the
users are detected near -26.4 dB at THRESHOLD 4000, against -28 dB at N = 251
(interpolated between the SNRs run). That is less than the 2.6 dB of coherent
gain lost, because the truncated floor lowers the factor actually applied.

At N = 64 and sigma = 52, 298 of the 317 duplicates come from 8 users at 20 dB.
There the sum of the users fills the 12-bit input, and 16.6 % of the I and Q
values were at full scale in a separate draw of 20 such occasions. At N = 16
and sigma = 103, 467 duplicates come from 1 and 2 users at 20 dB, above the
14.9 dB at which the lane accumulators saturate, and detection of 8 users at
20 dB falls to 0.06.

The margin rule of the calibration failed at N = 64 and 16 for another reason.
The reports of the calibration's user slots (seed 7002) were listed with a
short script outside the repository. Every duplicate was a report in another
beam whose cell was 2 cells from the user's, for example at N = 64, 10 dB:

    user beam 9.43 delay 39.46: reports (beam, cell) (9, 39) and (12, 41)
    user beam 26.38 delay 130.45: reports (4, 132) and (26, 130)

The delay main lobe is 4 cells wide at N = 64 and 16 cells at N = 16, so noise
moves a weaker beam's peak by more than the one cell that the sidelobe rule and
the grouping compare. No SIDELOBE_RATIO removes these, and at N = 16 adjacent
beams of the same user were reported apart as well.

## Not covered

No length between 155 and 170 was run at sigma = 26, and because F is an
integer the rate is not monotonic in N, so lengths between measured points are
not covered. Users at N = 64 and 16 were run only at THRESHOLD 4000, not at the
calibrated thresholds, which have no SIDELOBE_RATIO. Noise levels between
sigma = 26 and the E[P] = 9.8 line were not run at N = 139, 64 and 16. Only the
default weight set was used, and another taper changes T2 and so E[P].

## Changed detector, commit 66e7d9e

With the power shift, the floor's fraction bits and the floor without the
first candidate's main lobe, the floor no longer truncates at short occasions
(mean floor 2.27 LSB at N = 16 and sigma 13, against 0.00 in release 1.0 at
sigma 26). THRESHOLD was calibrated at each of N = 16, 64, 139 and 251
(4200, 3820, 3743, 3769), and false alarms are under 0.05 % at all twelve
points of the gain plan (runs/stats-points.md). `make stats-lengths` now runs
the false alarms at N = 23, 46, 91 and 182 at sigma 13, the lowest mean cell
power of each power-shift band, with the common registers.

## Changed detector with users, commit 90cbd6e

    make stats-lengths MODEL_CORES=5

`make stats-lengths` now runs the user families as well as the noise at the
four lengths, with the common registers of model/calibration.json (THRESHOLD
4200, SECOND_RATIO 6, SIDELOBE_RATIO 251) and the automatic window, guard and
power shift, and exits with status 1 when a length misses. The run took about
3 minutes on 5 cores. Seeds and slot counts are those of
`make stats-points` (noise 10,000 slots, seed 8001, users seed 9001).

| N | sigma | E[P] | False alarms | Rate | 95 % bound | Duplicates | Near / far | Share | 95 % bound | Pair first / second | Met |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 23 | 13 | 1.8 | 55 of 320000 | 0.0172 % | 0.0215 % | 11 of 8067 | 4 / 7 | 0.136 % | 0.226 % | 0.835 / 0.476 | yes |
| 46 | 13 | 1.8 | 36 of 320000 | 0.0112 % | 0.0149 % | 3 of 8141 | 0 / 3 | 0.037 % | 0.095 % | 0.835 / 0.494 | yes |
| 91 | 13 | 1.8 | 37 of 320000 | 0.0116 % | 0.0152 % | 10 of 8126 | 5 / 5 | 0.123 % | 0.209 % | 0.856 / 0.490 | yes |
| 182 | 13 | 1.8 | 21 of 320000 | 0.0066 % | 0.0095 % | 19 of 7972 | 14 / 5 | 0.238 % | 0.350 % | 0.833 / 0.475 | yes |

    users: target met at 4 of 4 points
    points: targets met at every point

The rates are below those of the calibrated lengths because the common
THRESHOLD is the highest of the four calibrated values and the common
SECOND_RATIO the lowest. Only sigma 13 was run at these lengths, and lengths
between the eight measured ones are not covered.
