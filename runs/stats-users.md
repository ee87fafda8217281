# Detection statistics with users

## Release run on commit da0b196

The `stats-users` stage of `make release` on commit da0b196, from a clean checkout with an empty build folder, with all release stages side by side (runs/release-1.0.md) passed in 123 s with the figures below:

```
users: 11 duplicates of 64863 detected users (0.0002, 95% upper bound 0.0003), 117 s on 12 cores
users: target met
```

## Set-up and earlier runs

The requirement is duplicates under 1 % of detected users. `make stats-users`
ran after the calibration (THRESHOLD 4000, SIDELOBE_RATIO 251, see
runs/stats-noise.md), at N = 251 and sigma = 26, on seed 9001, 12 cores, in
57 s.

## Scenarios

Each occasion holds K = 1, 2, 4 or 8 users of the same SNR (per antenna per
bin), at 13 SNRs from -35 to 20 dB. For each K and SNR, 200 slots were run,
so 400 occasions. The users take distinct positions drawn from a fixed set of
beam positions (1.0, 4.25, 7.5, 10.75, 14.0, 17.25, 20.5, 23.75, 27.0, 30.25),
on beams, between beams and at quarter offsets, and distinct delays from a
fixed set (10.0, 40.25, 70.5, 100.75, 130.0, 160.25, 190.5, 220.75 cells).
Phases are random. In total 78,000 users were placed.

## Matching rule

A USER record belongs to the user whose delay is nearest to its delay, when
that distance is at most 2 cells (modulo 256). The delays of a scenario are at
least 29 cells apart, so this is never ambiguous. A user is detected when at
least one record belongs to it. The record whose angle is nearest gives the
angle and delay errors. Every further record that belongs to the same user, at
any angle, is a duplicate. Records that belong to no user are counted as
unmatched. Matching by delay alone counts a far-sidelobe report of a user as
its duplicate, not as a false alarm.

## Results

| SNR (dB) | Detection K = 1 | K = 2 | K = 4 | K = 8 | Duplicates | Unmatched records | RMS angle error (beams) | RMS delay error (cells) |
|---|---|---|---|---|---|---|---|---|
| -35 | 0.003 | 0.001 | 0.004 | 0.003 | 0 of 19 | 4 | 0.224 | 0.224 |
| -30 | 0.140 | 0.164 | 0.162 | 0.169 | 0 of 988 | 5 | 0.165 | 0.186 |
| -27 | 0.682 | 0.682 | 0.656 | 0.667 | 0 of 4002 | 7 | 0.153 | 0.207 |
| -24 | 0.975 | 0.979 | 0.974 | 0.976 | 0 of 5854 | 6 | 0.144 | 0.207 |
| -20 | 1.000 | 1.000 | 1.000 | 1.000 | 0 of 6000 | 5 | 0.131 | 0.190 |
| -15 | 1.000 | 1.000 | 1.000 | 1.000 | 0 of 6000 | 7 | 0.120 | 0.174 |
| -10 | 1.000 | 1.000 | 1.000 | 1.000 | 3 of 6000 | 3 | 0.115 | 0.167 |
| -5 | 1.000 | 1.000 | 1.000 | 1.000 | 5 of 6000 | 6 | 0.114 | 0.164 |
| 0 | 1.000 | 1.000 | 1.000 | 1.000 | 3 of 6000 | 4 | 0.113 | 0.162 |
| 5 | 1.000 | 1.000 | 1.000 | 1.000 | 0 of 6000 | 0 | 0.112 | 0.161 |
| 10 | 1.000 | 1.000 | 1.000 | 1.000 | 0 of 6000 | 0 | 0.112 | 0.160 |
| 15 | 1.000 | 1.000 | 1.000 | 1.000 | 0 of 6000 | 0 | 0.113 | 0.160 |
| 20 | 1.000 | 1.000 | 1.000 | 1.000 | 0 of 6000 | 0 | 0.113 | 0.160 |

    users: 11 duplicates of 64863 detected users (0.0002, 95% upper bound 0.0003), 57 s on 12 cores

| Figure | Value | Target |
|---|---|---|
| duplicates | 11 of 64,863 detected users, 0.017 % | under 1 % |
| 95 % upper bound (Clopper-Pearson) | 0.028 % | |

The target is met. Duplicates only occur from -10 to 0 dB, where a user's far
sidelobes sit near the threshold and the noise in their cell can lift them
above the strongest beam's power less 24 dB. Above 5 dB the sidelobes are far
above the noise and the rule drops them. Detection reaches 0.5 near -28 dB and
0.97 at -24 dB, independent of K.

The RMS errors flatten at 0.11 beams and 0.16 cells above 0 dB. This is the
bias of the specified interpolation, a parabola through linear power, at the
quarter offsets of the scenario set (up to 0.18 beams and 0.28 cells, see
doc/units/model.rst), not noise. Users exactly on or halfway between beams and
cells have no bias.

## Not covered

Users at the same delay in different beams were not placed. For them the
sidelobe rule drops a user more than 24 dB weaker than another one within one
cell. No user was placed beyond beam positions 1.0 and 30.25, where the angle
offset of beams 0 and 31 is forced to 0. Runs with users at N = 139, 64 and 16
are recorded in runs/stats-lengths.md. The duplicate target is met at N = 139
and 64 and missed at N = 16.

## Changed detector, commit 416e750

The user statistics of the changed detector are recorded in
runs/stats-points.md. `make stats-users` now runs five user families (single,
midway between beams, two users in one beam, four users, two strong users)
over a peak-cell SNR grid up to the gain plan's strongest user, at each of the
twelve points, and matches reports within the main lobe (`max(2, 256 / N)`
cells) instead of 2 cells. The duplicate requirement is met at 4 of the 12
points:

    users: 197 duplicates of 7139 detected users at the worst point (N = 16, sigma 52) (0.0276, 95% upper bound 0.0310)
    users: target NOT met at 4 of 12 points

With DELAY_RULES set by hand to W = 4 and G = 8 at N = 64, 139 and 251 and the
ratios calibrated again (model/calibration.json of commit ed46cbe), the
requirement is met at 5 of the 12 points. It is missed at N = 16 (2.5 % to
2.8 %) and at N = 64 and 251 for sigma 13 and 26 (bounds 1.02 % to 1.19 %).
