# Core back end out of context

## Commit 90fc17f: second candidate, suppressor, two-slot floor, window of 1 to 8

`make coreback-ooc` was run on commit 90fc17f from a `git archive` copy with an
empty build folder, while seven other jobs loaded the machine. Both seeds meet
67 MHz. The back end now has the scan of the peak search, the floor store, the
shared multiplier, the merge's cell table and its window of up to 8 cells.

```
coreback-ooc: seed 1 Info: Max frequency for clock 'clk': 88.50 MHz (PASS at 67.00 MHz)
coreback-ooc: seed 2 Info: Max frequency for clock 'clk': 86.98 MHz (PASS at 67.00 MHz)
Info:               DP16KD:      33/    208    15%
Info:           MULT18X18D:      18/    156    11%
Info:           TRELLIS_FF:    5166/  83640     6%
Info:         TRELLIS_COMB:    8400/  83640    10%
```

| Build | Seed 1 | Seed 2 | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| release 1.0 RTL (attempt 3 below) | 98.39 MHz | 104.29 MHz | 7,251 | 4,848 | 32 | 18 |
| commit 90fc17f | 88.50 MHz | 86.98 MHz | 8,400 | 5,166 | 33 | 18 |

On both seeds the worst path starts at the merge's candidate store (a DP16KD
read, 4.10 ns clock to output), runs through the circular distance of the
read cell from the candidate's cell and its comparison with W, and ends at a
clock enable in the merge: 11.30 ns on seed 1 (6.06 ns logic, 5.24 ns
routing) and 11.50 ns on seed 2. The added DP16KD is the floor store. No
multiplier was added. The peak search alone, placed out of context on one
seed before the merge was finished, reached 115.7 MHz with the guard distance
into the second-candidate comparison as its worst path (doc/units/core-back.rst).


`core_back` was synthesized with Yosys 0.69 (`synth_ecp5 -nowidelut`) and placed
and routed with nextpnr-ecp5 0.11.1 `--out-of-context --85k --package CABGA381
--speed 8 --freq 67`, the clock target being a third above clk_core's 50 MHz.
`make coreback-ooc` runs seeds 1 and 2 and fails unless each one meets 67 MHz.
The first attempt was run by hand with the same options on seed 1 alone.

## Result

Both seeds meet the target with the third attempt's RTL.

```
coreback-ooc: seed 1 Info: Max frequency for clock 'clk': 98.39 MHz (PASS at 67.00 MHz)
coreback-ooc: seed 2 Info: Max frequency for clock 'clk': 104.29 MHz (PASS at 67.00 MHz)
Info:               DP16KD:      32/    208    15%
Info:           MULT18X18D:      18/    156    11%
Info:           TRELLIS_FF:    4848/  83640     5%
Info:         TRELLIS_COMB:    7251/  83640     8%
```

| Attempt | Change | Seed 1 | Seed 2 | Critical path |
|---|---|---|---|---|
| 1 | first RTL | 77.42 MHz | not run | block RAM read of the stage 0 BF II delay, butterfly, back into the RAM |
| 2 | delay-line read registered | 98.64 MHz | 90.47 MHz | stage 0 twiddle ROM into the multipliers |
| 2, rerun after queue changes | same structure | 84.46 MHz | 88.15 MHz | stage 0 twiddle ROM into the multipliers |
| 3 | twiddle ROM word registered | 98.39 MHz | 104.29 MHz | stage 0 BF II loop, flop to RAM data input |

Utilisation moved from 7,200 to 7,251 TRELLIS_COMB and from 4,630 to 4,848
TRELLIS_FF over the three attempts. The block RAM and multiplier counts did not
change.

## Attempt 1: block RAM clock-to-out inside the butterfly loop

The worst path started at the DP16KD output of the 64-point delay line, went
through the butterfly adder, the rounding and the saturation, and ended at the
same RAM's data input. The RAM's clock-to-out alone took a third of the period.

```
clk-to-q  4.26  4.26 Source u_ifft.g_stage[0].u_bf2.g_ram.u_delay.g_read_old.mem.0.0.DOB10
routing   2.05  6.31 Net u_ifft.g_stage[0].u_bf2.fb_re[10] (31,46) -> (29,21)
...
setup     0.13 12.92 Source u_ifft.g_stage[0].u_bf2.g_ram.u_delay.g_read_old.mem.0.0.DIB11
6.29 ns logic, 6.63 ns routing
```

The fix reads the delay line two addresses ahead and registers the word, so the
feedback sample still arrives exactly DELAY cycles after it was written and the
loop starts at a fabric flop.

## Attempt 2: twiddle ROM into the multipliers

With the loop fixed, the stage 0 twiddle ROM fed the MULT18X18D inputs directly
(ROM clock-to-out 4.26 ns, multiplier 3.07 ns). The first run of attempt 2
gave 98.64 and 90.47 MHz. The event and job queue changes made after it moved
the placement, and the rerun of the same structure gave 84.46 and 88.15 MHz,
both seeds limited by this path.

```
clk-to-q  4.26  4.26 Source u_ifft.g_stage[0].g_twiddle.u_twiddle.u_rom.mem.0.0.DOB17
setup     0.00 11.84 ...
7.33 ns logic, 4.51 ns routing
```

The fix addresses the ROM one position ahead and registers its word, so the
coefficient meets its sample with the twiddle latency unchanged at four cycles.

## Attempt 3

The worst path is now the stage 0 BF II loop from the feedback flop to the
RAM's data input, mostly routing to the block RAM.

```
clk-to-q  0.40  0.40 Source u_ifft.g_stage[0].u_bf2.g_ram.u_delay.wr_data_LUT4_Z_13_B_TRELLIS_FF_Q.Q
setup     0.13 10.16 Source u_ifft.g_stage[0].u_bf2.g_ram.u_delay.g_read_old.mem.0.0.DIB7
3.51 ns logic, 6.66 ns routing
```

## Merge

The merge compares one candidate pair per cycle (see the unit notes), so it
has no wide cross-beam comparison. It was also placed and routed alone with the
same options on seed 1, on the RTL of attempt 2: 108.61 MHz, with the worst path
from the candidate store's block RAM output (9.21 ns, 5.47 ns logic). In the
full unit no merge path appears as the critical path on either seed.

## Not checked

nextpnr-ecp5 reports setup only, so hold was not checked here. Out of context,
the ports have no I/O timing, and paths into and out of the unit are timed only
inside the full design. Every attempt's RTL matched the model in the unit
bench. In the core testbench (make tb-core), attempt 2 passed four of the five
cases, and the fifth stopped in the testbench's script reader before any data
moved. Attempt 3 passed all five.
