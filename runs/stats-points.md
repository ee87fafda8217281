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

## Second round, commit b950efc

The harness was brought in line with the model on main (suppressors, the
window of 128 / N), the duplicates were counted conservatively, and the
registers were calibrated again with the automatic window and guard at every
length. Both make targets ran end to end with /usr/bin/python3 (3.13) as the
Makefile calls it, 6 processes on the shared machine (load average 12 to 15
from other work).

### Harness changes

| Commit | Change | Why |
|---|---|---|
| f2a1487 | the cut per SECOND_RATIO keeps a rank-1 entry that fails the ratio as a suppressor (report bit clear) and drops every rank-1 entry at SECOND_RATIO 0 | test_harness_matches_process_occasion and test_second_ratio_cut_matches_peak_search failed on main |
| 982a95c | every report of a user scenario that is not a placed user's first match is a duplicate; near and far reports are listed apart | reports far from every user were left out before (1.78 % and 1.91 % at N = 251 when counted) |
| cbacc60 | pair family: the second user sits the separation plus 0 to 1 cell away on either side | on the lower side it sat 0 to 1 cell inside the separation; at N = 251 with G = 2 its peak cell then fell within the guard (users at 81.07 and 79.02 cells) |
| 712f6e8 | a report matches a user only within 1.5 beams of its beam position; the calibration takes all five families | at N = 16 two users of the several family at one delay in beams 4.1 and 9.2 were both matched by delay to one user, which counted the other as missed and its report as a duplicate (10 of 23 duplicates in an N = 16, sigma 26 run) |
| a1e39a9 | the calibration's duplicate limit is 0.5 %, half the requirement | the noise's far reports alone are about 0.3 % of the detected users, so no ratio pair reached 0.33 % |

The manual DELAY_RULES of the first round (W = 4, G = 8 at N = 64, 139
and 251) were dropped. An exploratory calibration on the harness of commit
982a95c (before the pair and matching fixes, three families) gave a worst
share of 1.52 %, 1.17 % and 1.55 % with them against 0.36 %, 0.85 % and
1.90 % with the automatic rules, so the window and guard by hand helped only
at N = 251, where the pair placement fault above caused the excess. No result
of the final harness called for a window or guard by hand, and the manual
calibration was not repeated on it.

### Calibration

    make stats-calibrate MODEL_CORES=6       (414 s)

    calibrate: N = 16 THRESHOLD 4200 (16.41, 12.15 dB), rate 0.00030 on 128000 beam-slots, own floor mean 8.65 LSB
    calibrate: N = 16 SECOND_RATIO 10, SIDELOBE_RATIO 251 (margin 10 dB), duplicates 0.0042 at the worst input level, second user of a pair found in 0.488
    calibrate: N = 64 SECOND_RATIO 8, SIDELOBE_RATIO 251 (margin 10 dB), duplicates 0.0046 at the worst input level, second user of a pair found in 0.592
    calibrate: N = 139 SECOND_RATIO 6, SIDELOBE_RATIO 251 (margin 10 dB), duplicates 0.0036 at the worst input level, second user of a pair found in 0.510
    calibrate: N = 251 SECOND_RATIO 13, SIDELOBE_RATIO 251 (margin 10 dB), duplicates 0.0041 at the worst input level, second user of a pair found in 0.592

THRESHOLD came out as in the first round (4200, 3820, 3743, 3769), because
the noise seed, the guard and the floor are unchanged. Worst duplicate share
over the input levels against SECOND_RATIO, at SIDELOBE_RATIO 251:

| N | 2 | 4 | 6 | 8 | 10 | 13 | 16 | 20 | 32 |
|---|---|---|---|---|---|---|---|---|---|
| 16 | 0.39 % | 0.39 % | 0.38 % | 0.40 % | 0.42 % | 0.61 % | 0.87 % | 1.08 % | 1.10 % |
| 64 | 0.21 % | 0.20 % | 0.20 % | 0.46 % | 0.96 % | 3.5 % | 10.0 % | 25.4 % | 76.1 % |
| 139 | 0.29 % | 0.28 % | 0.36 % | 0.56 % | 1.03 % | 2.5 % | 5.2 % | 25.6 % | 53.1 % |
| 251 | 0.29 % | 0.29 % | 0.28 % | 0.28 % | 0.30 % | 0.41 % | 0.56 % | 0.72 % | 1.34 % |

Above the chosen value the delay sidelobes of a user in its own beam pass as
second candidates. SIDELOBE_RATIO from 251 down to 63 gave the same share at
every length, and 398 and above gave more.

### Twelve points

    make stats-points MODEL_CORES=6          (854 s: noise 11 minutes, users 3 minutes)

Seeds 8001 (noise, 10,000 slots per point) and 9001 (users, 60 slots per
family and level, 300 strong slots, about 8,000 detected users per point).
Registers per length from model/calibration.json of commit b950efc.

| N | sigma | E[P] | THRESHOLD | False alarms | Rate | 95 % bound | Duplicates | Near / far | Share | 95 % bound | Pair first / second | Met |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 16 | 13 | 2.5 | 4200 | 84 of 320000 | 0.0262 % | 0.0315 % | 21 of 8080 | 12 / 9 | 0.260 % | 0.374 % | 0.818 / 0.519 | yes |
| 16 | 26 | 10.0 | 4200 | 101 of 320000 | 0.0316 % | 0.0372 % | 18 of 7897 | 10 / 8 | 0.228 % | 0.338 % | 0.801 / 0.467 | yes |
| 16 | 52 | 40.1 | 4200 | 106 of 320000 | 0.0331 % | 0.0389 % | 24 of 7221 | 12 / 12 | 0.332 % | 0.467 % | 0.809 / 0.484 | yes |
| 64 | 13 | 2.5 | 3820 | 105 of 320000 | 0.0328 % | 0.0386 % | 25 of 8336 | 14 / 11 | 0.300 % | 0.419 % | 0.871 / 0.597 | yes |
| 64 | 26 | 10.0 | 3820 | 108 of 320000 | 0.0338 % | 0.0396 % | 31 of 8349 | 16 / 15 | 0.371 % | 0.501 % | 0.873 / 0.599 | yes |
| 64 | 52 | 40.1 | 3820 | 110 of 320000 | 0.0344 % | 0.0403 % | 50 of 8141 | 13 / 37 | 0.614 % | 0.777 % | 0.858 / 0.558 | yes |
| 139 | 13 | 2.7 | 3743 | 125 of 320000 | 0.0391 % | 0.0453 % | 20 of 8202 | 2 / 18 | 0.244 % | 0.354 % | 0.859 / 0.503 | yes |
| 139 | 26 | 10.9 | 3743 | 132 of 320000 | 0.0413 % | 0.0477 % | 24 of 8222 | 2 / 22 | 0.292 % | 0.410 % | 0.864 / 0.503 | yes |
| 139 | 52 | 43.5 | 3743 | 136 of 320000 | 0.0425 % | 0.0490 % | 26 of 8013 | 6 / 20 | 0.324 % | 0.450 % | 0.847 / 0.481 | yes |
| 251 | 13 | 2.5 | 3769 | 113 of 320000 | 0.0353 % | 0.0413 % | 25 of 8071 | 6 / 19 | 0.310 % | 0.432 % | 0.831 / 0.584 | yes |
| 251 | 26 | 9.8 | 3769 | 103 of 320000 | 0.0322 % | 0.0379 % | 31 of 8072 | 5 / 26 | 0.384 % | 0.518 % | 0.826 / 0.584 | yes |
| 251 | 52 | 39.3 | 3769 | 103 of 320000 | 0.0322 % | 0.0379 % | 21 of 7870 | 5 / 16 | 0.267 % | 0.384 % | 0.807 / 0.547 | yes |

    noise: 136 false alarms in 320000 beam-slots at the worst point (N = 139, sigma 52), rate 0.000425, 95% upper bound 0.000490
    noise: target met at 12 of 12 points
    users: 50 duplicates of 8141 detected users at the worst point (N = 64, sigma 52) (0.0061, 95% upper bound 0.0078)
    users: target met at 12 of 12 points
    points: targets met at every point

Both requirements are met at all twelve points, so no point needed an
attempt. The noise-only runs gave no rank 1 report and no suppressor, and
every counted occasion used the two-slot floor. The false alarms equal those
of the first round, as the noise path did not change. "Pair first / second"
is the share of pair occasions in which the stronger and the weaker user were
each reported, over every SNR level of the pair family (the second user 0 to
12 dB weaker); the second user is found in 47 % to 60 % of them.

Before and after, duplicates as counted in each round (the first round left
far reports out and used W = 4, G = 8 by hand at N = 64, 139 and 251):

| Point | First round: share (bound) | Second round: share (bound) |
|---|---|---|
| N = 16, sigma 13 / 26 / 52 | 2.715 % / 2.519 % / 2.759 % (3.034 / 2.830 / 3.100 %) | 0.260 % / 0.228 % / 0.332 % (0.374 / 0.338 / 0.467 %) |
| N = 64, sigma 13 / 26 / 52 | 0.994 % / 0.980 % / 0.496 % (1.193 / 1.177 / 0.645 %) | 0.300 % / 0.371 % / 0.614 % (0.419 / 0.501 / 0.777 %) |
| N = 139, sigma 13 / 26 / 52 | 0.486 % / 0.643 % / 0.274 % (0.632 / 0.808 / 0.392 %) | 0.244 % / 0.292 % / 0.324 % (0.354 / 0.410 / 0.450 %) |
| N = 251, sigma 13 / 26 / 52 | 0.857 % / 0.831 % / 0.555 % (1.047 / 1.018 / 0.715 %) | 0.310 % / 0.384 % / 0.267 % (0.432 / 0.518 / 0.384 %) |

Far reports are most of the duplicates at N = 139 and 251 (16 to 26 per
point), about what the noise-only rate gives for the same number of
beam-slots. The worst point, N = 64 at sigma 52, has 37 far reports, 20 of
them at the single and midway families' strongest level (9 of 120 and 11 of
120 users), where a user of amplitude 810 fills the lane accumulators and the
noise of sigma 52 comes on top.

### Checks seen to fail

Each check was run once on a planted fault in a working copy, then restored:

| Planted fault | Check that failed |
|---|---|
| the SECOND_RATIO cut keeps every rank-1 entry reportable | test_harness_matches_process_occasion, test_second_ratio_cut_matches_peak_search |
| far reports left out of the duplicates | test_match_reports, test_duplicate_count_covers_every_report |
| matching by delay alone, without the beam condition | test_match_reports |
| the pair family's old placement | test_pair_and_families_follow_the_rules |

### Not covered

Only the default weight set and uniform random phases were used. Users
closer than the guard in one beam are in no family: such a second user is
neither a candidate nor a suppressor in its own beam, and its far-beam
sidelobes escape the sidelobe rule when it lies more than W cells from the
first user (seen at N = 251 in the pair placement fault above). The
calibration's user runs (40 slots per family and level) are small, so ratio
pairs whose shares differ by under about 0.1 % are not told apart.
