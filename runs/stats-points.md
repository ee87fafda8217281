# Statistics at the twelve points of the changed detector

The changed detector (second candidate per beam, floor without the first
candidate's main lobe in 1/16 LSB, two-slot floor, automatic power shift,
window and guard that follow N) was calibrated and checked on the bit-exact
model at N = 16, 64, 139 and 251, each at sigma 13, 26 and 52 per I and Q. The
procedure is in doc/specification.rst, "Calibrating THRESHOLD", and the causes
of the duplicates in "Threshold and occasion length". Every run used the
default weight set, roots 25 and 129 modulo N_ZC, 5 processes on the shared
machine, and sequences of 25 counted slots after one warm-up slot with AVERAGE
set, so every counted occasion used the two-slot floor (`averaged_share` 1.0 in
every noise summary).

## Calibration

    make stats-calibrate MODEL_CORES=5      (code of commit 66e7d9e)

    calibrate: N = 16 THRESHOLD 4200 (16.41, 12.15 dB), rate 0.00030 on 128000 beam-slots, own floor mean 8.65 LSB
    calibrate: N = 16, no variant keeps duplicates within 0.33 %, the lowest is 0.71 %
    calibrate: N = 64 THRESHOLD 3820 (14.92, 11.74 dB), rate 0.00030 on 128000 beam-slots, own floor mean 9.49 LSB
    calibrate: N = 139 THRESHOLD 3743 (14.62, 11.65 dB), rate 0.00030 on 128000 beam-slots, own floor mean 10.55 LSB
    calibrate: N = 251 THRESHOLD 3769 (14.72, 11.68 dB), rate 0.00030 on 128000 beam-slots, own floor mean 9.63 LSB
    calibrate: N = 251 SECOND_RATIO 32, SIDELOBE_RATIO 251 (margin 10 dB), duplicates 0.0177 at the worst input level, second user of a pair found in 0.510

| N | THRESHOLD | SECOND_RATIO | SIDELOBE_RATIO | Worst share over the ratio pairs, lowest | Noise s | Users s |
|---|---|---|---|---|---|---|
| 16 | 4200 | 6 | 251 | 0.71 % | 10.6 | 20.6 |
| 64 | 3820 | 4 | 251 | 1.57 % | 12.9 | 24.8 |
| 139 | 3743 | 8 | 251 | 1.87 % | 21.9 | 35.2 |
| 251 | 3769 | 32 | 251 | 1.77 % | 36.9 | 48.9 |

The whole calibration took about 6 minutes. No length met the calibration's
own limit of 0.33 % duplicates, so each took the ratio pair of the lowest share
and is marked `"within_limit": false` in model/calibration.json. The shares
moved little with the ratios and not in one direction (N = 139: 1.9 % to
4.2 % over SECOND_RATIO 2 to 13), which shows that the ratios are not the
cause. SIDELOBE_RATIO 251 (10 dB margin) was the lowest share at every length,
as in release 1.0. The common values of this step were THRESHOLD
4200, SECOND_RATIO 4 and SIDELOBE_RATIO 251 (after attempt 3 below they are
4200, 6 and 63).

## Twelve points

    python3 -m model stats-noise --cores 5 --out build/model/points-base --calibration model/calibration.json    (commit 66e7d9e)
    python3 -m model stats-users --cores 5 --out build/model/points-base --calibration model/calibration.json    (commit 416e750)
    python3 -m model stats-points --out build/model/points-base

Seeds 8001 (noise, 10,000 slots per point) and 9001 (users, 60 slots per
family and level and 300 strong slots, about 10,000 users per point). The
noise runs took 23 to 102 s per point (10 minutes in all), the user runs 9 to
49 s per point (5 minutes).

| N | sigma | E[P] | THRESHOLD | False alarms | Rate | 95 % bound | Duplicates | Share | 95 % bound | Pair first / second found | Met |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 16 | 13 | 2.5 | 4200 | 84 of 320000 | 0.0262 % | 0.0315 % | 217 of 7992 | 2.715 % | 3.034 % | 0.818 / 0.456 | no |
| 16 | 26 | 10.0 | 4200 | 101 of 320000 | 0.0316 % | 0.0372 % | 197 of 7822 | 2.519 % | 2.830 % | 0.799 / 0.408 | no |
| 16 | 52 | 40.1 | 4200 | 106 of 320000 | 0.0331 % | 0.0389 % | 197 of 7139 | 2.759 % | 3.100 % | 0.809 / 0.424 | no |
| 64 | 13 | 2.5 | 3820 | 105 of 320000 | 0.0328 % | 0.0386 % | 87 of 8175 | 1.064 % | 1.271 % | 0.869 / 0.454 | no |
| 64 | 26 | 10.0 | 3820 | 108 of 320000 | 0.0338 % | 0.0396 % | 116 of 8204 | 1.414 % | 1.648 % | 0.873 / 0.467 | no |
| 64 | 52 | 40.1 | 3820 | 110 of 320000 | 0.0344 % | 0.0403 % | 39 of 8006 | 0.487 % | 0.636 % | 0.859 / 0.423 | yes |
| 139 | 13 | 2.7 | 3743 | 125 of 320000 | 0.0391 % | 0.0453 % | 81 of 8311 | 0.975 % | 1.171 % | 0.869 / 0.597 | no |
| 139 | 26 | 10.9 | 3743 | 132 of 320000 | 0.0413 % | 0.0477 % | 53 of 8330 | 0.636 % | 0.799 % | 0.870 / 0.601 | yes |
| 139 | 52 | 43.5 | 3743 | 136 of 320000 | 0.0425 % | 0.0490 % | 25 of 8088 | 0.309 % | 0.431 % | 0.855 / 0.554 | yes |
| 251 | 13 | 2.5 | 3769 | 113 of 320000 | 0.0353 % | 0.0413 % | 80 of 7959 | 1.005 % | 1.209 % | 0.822 / 0.505 | no |
| 251 | 26 | 9.8 | 3769 | 103 of 320000 | 0.0322 % | 0.0379 % | 70 of 7965 | 0.879 % | 1.071 % | 0.820 / 0.506 | no |
| 251 | 52 | 39.3 | 3769 | 103 of 320000 | 0.0322 % | 0.0379 % | 59 of 7773 | 0.759 % | 0.942 % | 0.797 / 0.473 | yes |

    noise: 136 false alarms in 320000 beam-slots at the worst point (N = 139, sigma 52), rate 0.000425, 95% upper bound 0.000490
    noise: target met at 12 of 12 points
    points: targets NOT met

The false-alarm requirement is met at all twelve points, with no rank 1 report
in any noise-only run. The duplicate requirement is met at 4 of the 12 points.
"Pair first / second found" is the share of pair occasions in which the
stronger and the weaker user of the pair were each reported, over every SNR
level of the pair family (the second user is 0 to 12 dB weaker).

## Cause of the duplicates

The reports of the duplicate cases were listed with a short script outside the
repository. Three kinds were found.

At N = 16 most duplicates came from the strong family (111 of 1,200 users at
sigma 26) and the several family at its top levels. Two strong users 10 to
20 cells apart in delay blend into one broad lobe in far beams, whose peak lies
between them:

    users (beam, delay) (21.5, 86.88) and (11.24, 99.37):
    reports (beam, cell, rank, P) (0, 93, 0, 2883), (6, 94, 0, 2544), (11, 99, 0, 3693488), (22, 87, 0, 2443732)

Cells 93 and 94 are 5 to 7 cells from both users, beyond W = 4, so the sidelobe
rule never compares them with the users' own candidates.

At N = 64, 139 and 251 most duplicates came from the pair family at its top
levels (N = 64, sigma 26: 75 of 216 at 20.9 dB). A second user that is no
candidate in its own beam shows up as a rank 1 candidate in far beams:

    users (20.98, 148.09) at 20.9 dB and (20.98, 140.19) at 13.4 dB, N = 64:
    reports (21, 148, 0, 4261336) and (7, 141, 1, 280), (11, 141, 1, 257), (14, 141, 1, 320), (27, 141, 1, 315), (29, 142, 1, 365)

The second user fails `P2 SECOND_RATIO >= P1` in beam 21 (7.5 dB weaker,
SECOND_RATIO 4). In far beams both users appear through their sidelobes and the
noise decides the ratio test. At N = 139 and 251 the same happens when the
second user lies 3 to 4 cells from the first, on its slope, and is no local
maximum in its own beam. At low SNR a few more come from noise on the first
delay sidelobe just outside the guard (N = 139, cell n1 + 3).

## Attempts

Each attempt ran the users (and, where the floor changes, the noise) at the
points that missed, with the same seeds.

1. SECOND_RATIO 0 at every length (cause: the rank 1 reports in far beams).
   `python3 -m model stats-users --cores 5 --out build/model/attempt2 --calibration build/model/attempt2/calibration.json`,
   with the calibration above and every SECOND_RATIO set to 0. The duplicates
   rose at every point, for example N = 64, sigma 13 from 1.06 % to 1.65 %
   (127 of 7,706) and N = 251, sigma 26 from 0.88 % to 1.38 %, and the second
   user of a pair was found in under 11 % of the occasions. The second
   candidate also anchors the sidelobe rule: without the weaker user's
   candidate in its own beam, its far-beam sidelobes are never dropped.
2. A window of 8 and a guard of 16 at N = 16 (cause: blended lobes more than
   4 cells from both users). DELAY_RULES refuses a window above 4, so this ran
   as an experiment with the register dictionary set directly, outside the
   register map (a script outside the repository calling `stats.users_point`
   and `stats.noise_point`). The duplicates fell to 0.36 %, 0.32 % and 0.43 %
   (bounds 0.49 %, 0.45 % and 0.59 %) at sigma 13, 26 and 52, with the false
   alarms unchanged (the guard is the automatic one) and the pair found in
   0.818 / 0.456 as before. A window of 16 and a guard of 32 gave 1.10 % at
   sigma 13, because the guard then removes the second user of most pairs.
3. A window of 4 and a guard of 8 by hand at N = 64, 139 and 251, inside the
   register range (causes: far-beam candidates 2 to 4 cells from the strong
   users, and the first delay sidelobe just outside the automatic guard of 2
   at N = 139 and 251). THRESHOLD and the ratios were calibrated again with
   those rules, then the users and the noise were run at the nine points:

       python3 -m model stats-calibrate --cores 5 --lengths 64 139 251 --delay-rules 4 8 --keep-others --frozen build/model/attempt1/calibration.json --out build/model/attempt1
       python3 -m model stats-users --cores 5 --lengths 64 139 251 --out build/model/attempt1 --calibration build/model/attempt1/calibration.json
       python3 -m model stats-noise --cores 5 --lengths 64 139 251 --out build/model/attempt1 --calibration build/model/attempt1/calibration.json

   The calibration took 3,844, 3,777 and 3,796 for THRESHOLD, SECOND_RATIO 16,
   24 and 32, and SIDELOBE_RATIO 251, 63 and 158. The pair separation follows
   the guard, so the pairs were 9 to 10 cells apart instead of 3 to 9.

| N | sigma | Before: share (bound) | Duplicates | Share | 95 % bound | Pair first / second found | Met |
|---|---|---|---|---|---|---|---|
| 64 | 13 | 1.064 % (1.271 %) | 82 of 8250 | 0.994 % | 1.193 % | 0.867 / 0.518 | no |
| 64 | 26 | 1.414 % (1.648 %) | 81 of 8268 | 0.980 % | 1.177 % | 0.874 / 0.519 | no |
| 64 | 52 | 0.487 % (0.636 %) | 40 of 8068 | 0.496 % | 0.645 % | 0.857 / 0.483 | yes |
| 139 | 13 | 0.975 % (1.171 %) | 40 of 8237 | 0.486 % | 0.632 % | 0.867 / 0.529 | yes |
| 139 | 26 | 0.636 % (0.799 %) | 53 of 8237 | 0.643 % | 0.808 % | 0.869 / 0.527 | yes |
| 139 | 52 | 0.309 % (0.431 %) | 22 of 8015 | 0.274 % | 0.392 % | 0.851 / 0.489 | yes |
| 251 | 13 | 1.005 % (1.209 %) | 68 of 7938 | 0.857 % | 1.047 % | 0.816 / 0.506 | no |
| 251 | 26 | 0.879 % (1.071 %) | 66 of 7947 | 0.831 % | 1.018 % | 0.816 / 0.504 | no |
| 251 | 52 | 0.759 % (0.942 %) | 43 of 7747 | 0.555 % | 0.715 % | 0.793 / 0.467 | yes |

False alarms with the window and guard by hand (the guard changes the floor):

| N | sigma | THRESHOLD | False alarms | Rate | 95 % bound | Seconds |
|---|---|---|---|---|---|---|
| 64 | 13 | 3844 | 111 of 320000 | 0.0347 % | 0.0406 % | 41 |
| 64 | 26 | 3844 | 115 of 320000 | 0.0359 % | 0.0420 % | 36 |
| 64 | 52 | 3844 | 121 of 320000 | 0.0378 % | 0.0440 % | 38 |
| 139 | 13 | 3777 | 124 of 320000 | 0.0387 % | 0.0450 % | 54 |
| 139 | 26 | 3777 | 121 of 320000 | 0.0378 % | 0.0440 % | 58 |
| 139 | 52 | 3777 | 126 of 320000 | 0.0394 % | 0.0457 % | 58 |
| 251 | 13 | 3796 | 95 of 320000 | 0.0297 % | 0.0352 % | 113 |
| 251 | 26 | 3796 | 102 of 320000 | 0.0319 % | 0.0376 % | 139 |
| 251 | 52 | 3796 | 102 of 320000 | 0.0319 % | 0.0376 % | 120 |

The window and guard by hand were kept, and model/calibration.json holds the
values of attempt 3 for N = 64, 139 and 251 and the automatic ones for
N = 16. `make stats-calibrate` runs both calibrations. Attempt 2 is outside the
register map and is not a setting that the design can use.

## Result

The false-alarm requirement is met at all twelve points. The duplicate
requirement is met at 5 of the 12 points with the registers of
model/calibration.json and missed at seven:

| Point | Best share | 95 % bound | Registers of the best figure | Cause |
|---|---|---|---|---|
| N = 16, sigma 13 | 2.715 % | 3.034 % | automatic, W = 4 | blended far-beam lobes of two strong users beyond W = 4 |
| N = 16, sigma 26 | 2.519 % | 2.830 % | automatic, W = 4 | the same |
| N = 16, sigma 52 | 2.759 % | 3.100 % | automatic, W = 4 | the same |
| N = 64, sigma 13 | 0.994 % | 1.193 % | W = 4, G = 8 by hand | far-beam candidates of second users that are no candidate in their own beam |
| N = 64, sigma 26 | 0.980 % | 1.177 % | W = 4, G = 8 by hand | the same |
| N = 251, sigma 13 | 0.857 % | 1.047 % | W = 4, G = 8 by hand | the same |
| N = 251, sigma 26 | 0.831 % | 1.018 % | W = 4, G = 8 by hand | the same |


## Not covered

`make stats-points` and `make stats-calibrate` were not run end to end. Their
steps were run one by one with the same commands and seeds as above, with the
`python3` on the path (3.11) where the make targets call /usr/bin/python3, and
model/calibration.json is the file that the second calibration step wrote into
build/model/attempt1, copied. `make stats-lengths` (N = 23, 46, 91 and 182 at
sigma 13) was not run, so lengths between the four points are not covered.
The planted low THRESHOLD (2000 at N = 16, 500 slots) made `stats-noise` exit
with status 1 (1,660 false alarms in 16,000 beam-slots), where the committed
value exited with 0.

The user runs place users on the default weight set only, with uniform random
phases, and the strong family has two users. Occasion lengths other than the
four points were checked for false alarms only (`make stats-lengths`). A
report 1.5 beams or more from every user and outside every user's delay window
counts as unmatched, not as a duplicate. There were 9 to 82 per point, against
21 to 33 false alarms that the noise-only rate predicts for the same slots. At
N = 251 (sigma 13 and 26) and N = 139 (sigma 52) the excess is caused by the
users, and counting every unmatched report as a duplicate would give 1.78 %,
1.91 % and 1.16 % there (duplicates plus unmatched over detected users). The
calibration's user slots (40 per level) are few, so ratio pairs of close shares
are not told apart.
