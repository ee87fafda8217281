# Full-length top-level runs

The whole chip (prach_top with the radio, SDRAM, USB FIFO and report link
models) was simulated in Verilator 5.046 at full size and full rate with the
testbench of commit 5fa6f8c. The targets, scenarios, checks and the way each
figure is measured are in doc/units/tb-top.rst. Every slot has 251 bins in both
occasions, one to three users in each occasion, and takes 8,333 blocks per
lane (72.3 % load). The lanes are skewed by 0, 4, 1.5 and 3 bit times. The
runs shared a machine with other work, so wall times vary with its load.

Every stored slot's records equal the model's in every run below, with no
slot lost and no flag, and every run passed its own checks.

```
top_long_stream_fast: check_reports: 20 model slots, 20 received, 20 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
top_long_stream_slow: check_reports: 20 model slots, 20 received, 20 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
top_long_switch:      check_reports: 26 model slots, 26 received, 26 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
top_long_burst:       check_reports: 268 model slots, 268 received, 268 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
```

## Changed core, commits 1f15307 and 5c372a2

The runs were repeated on the changed core (second candidate, two-slot floor,
RTL of commit 453c183), each from a `git archive` copy with an empty build
folder: the two bursts (`make tb-top-burst`) on commit 1f15307, the streaming
and switch runs (`make tb-top-stream`, `make tb-top-switch`) on commit
5c372a2. The model now carries each beam's floor from slot to slot, so every
slot's records depend on the slot before. Every stored slot's records equal
the model's in all five runs. The long runs now check SLOTS_DROPPED,
RELEASE_ERRORS and SLOTS_ABORTED against their expected values (0 in every
run) instead of printing them. The new burst runs at -100 ppm with the SDRAM
throttled by 11 clocks of tRCD, tRP and tRFC, as the streaming runs are.

```
top_long_stream_fast: check_reports: 20 model slots, 20 received, 20 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
top_long_stream_slow: check_reports: 20 model slots, 20 received, 20 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
top_long_switch:      check_reports: 26 model slots, 26 received, 26 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
top_long_burst:       check_reports: 268 model slots, 268 received, 268 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
top_long_burst_slow:  check_reports: 268 model slots, 268 received, 268 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
```

| Figure | stream +100 ppm | stream -100 ppm | switch | burst +100 ppm | burst -100 ppm, throttled |
|---|---:|---:|---:|---:|---:|
| fronthaul payload (Gb/s) | 1.542 | 1.542 | 1.542 | 1.542 | 1.542 |
| SDRAM efficiency while busy | 67.3 % | 67.3 % | 89.8 % | 89.9 % | 67.8 % |
| mean slot to report (us) | 839.2 | 838.9 | 1,700.9 | | |
| ring high water (entries) | 2 | 2 | 6 | 59 | 66 |
| burst drain after capture (ms) | | | 2.98 | 37.23 | 41.56 |
| replay FIFO high water (words) | 2,025 | 2,025 | 2,029 | 2,029 | 2,025 |
| SLOTS_DROPPED, RELEASE_ERRORS, SLOTS_ABORTED | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| wall time (s) | 388.7 | 391.9 | 306.7 | 2,343.8 | 2,410.2 |

The throttled burst captured its 256 slots without a gap although the SDRAM
ran at 67.8 % while busy; the ring held up to 66 slots and drained 41.6 ms
after the capture, 4.3 ms later than at full rate. These runs used the report
checker before it derived each slot's floor decision from the received
records; with no slot disturbed, that decision equals the model's in every
slot.

## Release run on commit da0b196

The streaming, burst and switch runs ran as stages of `make release` on commit da0b196, from a
clean checkout with an empty build folder, side by side with the other release stages
(runs/release-1.0.md). Every stored slot's records equal the model's, with no slot lost and no
flag. The four figures files are byte-equal to those of the rerun on commit e2d8b12 below, so
every figure given there is also the release's; the table of all figures is in
runs/release-1.0.md.

```
top_long_stream_fast: check_reports: 20 model slots, 20 received, 20 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
top_long_stream_slow: check_reports: 20 model slots, 20 received, 20 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
top_long_switch:      check_reports: 26 model slots, 26 received, 26 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
top_long_burst:       check_reports: 268 model slots, 268 received, 268 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
```

| Test | Wall time in the release run |
|---|---:|
| top_long_stream_fast | 813.4 s |
| top_long_stream_slow | 803.6 s |
| top_long_switch | 686.9 s |
| top_long_burst | 3,678.7 s (stage 4,282 s with the model and simulator builds) |

## Rerun on commit e2d8b12

The streaming, switch and burst runs were repeated on commit e2d8b12 from a clean
checkout with an empty build folder, with the RTL of the timing closure
(runs/pnr-closure.md): the pipelined receiver control, bridge controller,
report link and host port, the lane FIFOs read through the block RAM output
register and the capture phase of 20/32. Every stored slot's records equal the
model's, with no slot lost and no flag.

```
top_long_stream_fast: check_reports: 20 model slots, 20 received, 20 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
top_long_stream_slow: check_reports: 20 model slots, 20 received, 20 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
top_long_switch:      check_reports: 26 model slots, 26 received, 26 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
```

| Figure | Stream +100 ppm | Stream -100 ppm | Switch |
|---|---|---|---|
| fronthaul payload rate | 1.542 Gb/s | 1.542 Gb/s | 1.542 Gb/s |
| SDRAM words written and read per second | 23.82 M each | 23.82 M each | |
| SDRAM efficiency (data beats over busy cycles) | 67.34 %, throttled | 67.34 %, throttled | 89.81 %, as built |
| core input per slot, worst | 0.6427 ms | 0.6427 ms | 0.6427 ms |
| slot-to-report latency, min / mean / max | 826 / 835 / 846 us | 823 / 834 / 847 us | 823 / 1,696 / 2,967 us |
| replay FIFO high water (of 2,048) | 2,025 | 2,025 | 2,029 |
| ring high water | 2 | 2 | 6 |

`make tb-top-burst` passed on the same checkout in 3,609 s: 256 slots in one
burst at +100 ppm, then 24 streaming slots, every record of the 268 stored
slots equal to the model's. SDRAM 37.37 M words written and read per second,
89.91 % efficiency as built, ring high water 59 entries at 127.2 ms, the burst
drained 37.22 ms after it was captured, replay FIFO high water 2,029 words,
0.6427 ms of core input per slot, no slot dropped or aborted and no release
error.

```
top_long_burst:       check_reports: 268 model slots, 268 received, 268 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
```

## Commit 5fa6f8c

The short suite (`make tb-top-short TBTOP_JOBS=3`) passed 18 of 18 with the
testbench of commit 83eebea.

## Streaming

`make tb-top-stream` ran 40 consecutive slots in streaming capture at +100 ppm
and at -100 ppm, side by side, with the SDRAM and a build copy of the
controller throttled by 11 clocks on tRCD, tRP, tRC and tRFC. Every second slot
(20 of 40) was stored, replayed, processed and reported.

| Figure | +100 ppm | -100 ppm |
|---|---|---|
| slot period, between lane 0 SOFs | 499.93 us | 500.03 us |
| fronthaul payload rate, slot average | 1.542 Gb/s | 1.542 Gb/s |
| fronthaul rate during a frame | 2.133 Gb/s | 2.133 Gb/s |
| SDRAM words written, read | 481,920, 481,920 | 481,920, 481,920 |
| SDRAM words written per second, first SOF to end of run | 23.83 M | 23.82 M |
| SDRAM words written per second of stream (481,920 over 40 slot periods) | 24.10 M | 24.10 M |
| SDRAM efficiency, data beats over busy cycles | 67.3 % | 67.3 % |
| SDRAM utilisation, data beats over all cycles | 32.2 % | 32.2 % |
| data beats over cycles during written frames | 46.3 % | 46.3 % |
| replay FIFO high water | 2,026 of 2,048 | 2,026 of 2,048 |
| lane FIFO high water | 100 of 512 | 100 of 512 |
| replay FIFO empty inside a slot, longest per slot | 7 cycles | 9 cycles |
| core input per slot (clk_core cycles) | 32,137 (0.6427 ms) | 32,137 to 32,139 (0.6428 ms) |
| core slot spacing, mean | 49,993 cycles (1.000 ms) | 50,003 cycles |
| slot-to-report latency, min, mean, max | 826, 835, 846 us | 823, 834, 847 us |
| report records, average rate | 101, 5,224 per second | 101, 5,222 per second |
| closest records on the report link | 433.3 ns (295 Mb/s of record payload) | 433.3 ns |
| ring high water | 2 entries | 2 entries |
| simulated time, wall time | 20.95 ms, 897 s | 20.96 ms, 900 s |

The throttled SDRAM allowed 67.3 % of its busy cycles to carry data, against
the 70 % limit that the test checks. In streaming capture the controller is
never saturated: the frame of a stored slot and the replay of the slot before
barely overlap, so during a frame only the writes run and 46.3 % of the cycles
carry data. The core takes the 32,128 samples of a slot in 32,137 cycles
(0.643 ms) and waits for data at most 9 cycles in a slot. The ring never holds
more than the slot being written and the slot being processed.

## Change from burst to streaming

`make tb-top-switch` ran a burst of 16 slots (2001 to 2016) and then 20 slots
in streaming capture (2017 to 2036) at -100 ppm with the SDRAM as built, with no
host reset. The mode change was written at 8.474 ms, halfway through slot
2016, while the core still had the burst to replay. Slot 2017 was dropped, as
it is odd, and slots 2018 to 2036 were stored, 26 slots in all.

| Figure | Value |
|---|---|
| fronthaul payload rate, frame rate | 1.542 Gb/s, 2.133 Gb/s |
| SDRAM words written and read | 626,496 each, 33.48 M per second from the first SOF to the end |
| SDRAM efficiency, busy cycles | 89.8 % (as built) |
| replay FIFO high water, lane FIFO high water | 2,030, 98 |
| core input per slot | 32,131 to 32,134 cycles (0.6427 ms) |
| core slot spacing, shortest | 32,132 cycles (back to back in the burst) |
| ring high water | 6 entries at 8.25 ms |
| last burst slot complete, its SLOT record after | 8.58 ms, 2.97 ms |
| slot-to-report latency, min, mean, max | 823, 1,696, 2,967 us |
| simulated time, wall time | 19.43 ms, 819 s |

## Burst

`make tb-top-burst` ran a burst of 256 consecutive slots (1000 to 1255) at
+100 ppm with the SDRAM as built, and then 24 slots in streaming capture (1256
to 1279, 12 stored), with the mode change written halfway through slot 1255 and
no host reset. Every one of the 256 burst slots was stored without a gap while
the core replayed at its own pace, and all 268 stored slots were replayed to
the end.

```
check_reports: 268 model slots, 268 received, 268 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
- Verilator: $finish at 174ms; walltime 4458.561 s; speed 51.166 us/s
```

| Figure | Value |
|---|---|
| slot period, fronthaul payload rate, frame rate | 499.93 us, 1.542 Gb/s, 2.133 Gb/s |
| SDRAM words written and read | 6,457,728 each (24,096 per stored slot) |
| SDRAM words per second, first SOF to end of run | 37.36 M written, 37.36 M read |
| SDRAM efficiency, busy cycles | 89.9 % (as built) |
| data beats over cycles during written frames, mean and highest | 72.4 %, 72.6 % |
| replay FIFO high water, lane FIFO high water | 2,031 of 2,048, 98 of 512 |
| replay FIFO empty inside a slot, longest | 3 cycles |
| core input per slot | 32,131 to 32,133 cycles (0.6427 ms) |
| core slot spacing, shortest and mean | 32,132 cycles (0.6426 ms), back to back |
| ring high water | 59 entries, at 127.2 ms |
| last burst slot complete | 128.56 ms |
| burst drain time, to that slot's SLOT record | 37.22 ms |
| slot-to-report latency, min, mean, max | 0.83, 19.76, 37.37 ms |
| report records, average rate, closest two | 1,325, 7,707 per second, 433.3 ns |
| simulated time, wall time | 173.55 ms, 4,459 s (1 h 14 min) |

During the burst the core took a slot every 32,132 cycles while a new one
arrived every 499.93 us, so the ring grew by about one entry every 4.5 slots
and peaked at 59 entries of 341. In burst capture the writes and the replay
overlap in every frame, so the frames carry data in 72.4 % of the SDRAM cycles
against the 72.9 % of demand that doc/design_review.rst derives (finding R7). The streaming tail
released the backlog further, and the last burst slot's records left the chip
37.2 ms after its frame ended. The ring was empty at the end of the run.

## Model generation

The model's times for the scenarios, from the suite's build logs, on the
loaded machine:

| Case | Slots | Stored | Computed | With lane files written |
|---|---|---|---|---|
| top_stream_n251 | 40 | 20 | 34.6 s | 42.9 s |
| top_switch_n251 | 36 | 26 | 34.9 s | 42.0 s |
| top_burst_n251 | 280 | 268 | 336.6 s | 448.8 s |

About 1.2 s per slot goes into sample synthesis, lane streams and the core,
and the lane files of the burst take about 110 s more. `--no-stages` leaves out
replay.hex and the stage files, which took about half of the time per slot in
a run of four slots.

## Planted faults

`make tb-top-long-plant TBTOP_JOBS=3` ran the planted faults on the switch
case. The first run of top_plant_drop_slot restored burst capture after its
200 us gap, so it lost eight slots instead of one. The testbench now restores
the mode in force, and top_plant_drop_slot and top_plant_burst_length were run
again with the testbench of commit 83eebea in a separate build folder. The lost-slot
plant of check_reports.py was first judged on a line that the 30-line error
limit hid, and is now judged on the summary line. Every fault was caught:

| Test | Lines that caught it |
|---|---|
| top_plant_drop_slot | `slots stored: register 100c reads 00000019, expected 0000001a`, the same for SLOTS_PROCESSED, `25 slots replayed into the core, 26 stored by the model` |
| top_plant_late_switch | `mode change written at 9273.7 us, less than 10 us before the SOF at 8720.6 us`, SLOTS_STORED and SLOTS_PROCESSED 25 of 26 |
| top_plant_clock_gap | `35 complete frames on every lane, 36 sent`, `damaged slots: register 101c reads 00000001` |
| top_plant_burst_length | `burst still running before slot index 16, BRIDGE_STATUS 00050005`, `no SLOT record of the burst's last slot 2017` |
| top_plant_efficiency | `SDRAM efficiency 89.81 % above the throttled 70.0 %` |
| top_plant_checker_lost_slot | `26 model slots, 25 received, 5 matched, 1 lost`, and the ring index of every later slot |

check_reports.py was also run by hand on the reports of the first three
simulated faults. It finds slot 2022 lost (drop_slot), slot 2018 lost
(late_switch) and an unexpected damaged flag on slot 2022 (clock_gap).

The guard of the throttled build copy was seen to fail on a copy of
bridge_ctrl.sv with the tRP line reformatted (`tRCD, tRP or tRFC not found in
bridge_ctrl`), and `tb/tools/long_cases.py --check` on a case with two spaces
appended (`differs from its generator`).

## Not checked

* No stage file (correlator, lanes, IFFT, profile, floor, candidates) is
  compared in the long runs, only the report records. The full-size stage
  files are compared for one slot by `make tb-top-full`.
* SLOTS_DROPPED, RELEASE_ERRORS and SLOTS_ABORTED are printed, not checked.
* In streaming capture the throttled SDRAM is never saturated, so the
  streaming runs do not show the controller at its 70 % limit. The bridge
  bench (`make tb-bridge-full`) does.
* The SDRAM words per second are averaged from the first SOF to the end of the
  run, which includes the drain after the stream. The per-stream figure in the
  streaming table divides the same counter by 40 slot periods.
* The longer drain limit of the long runs (5 ms plus 1 ms per ring entry in use
  when the stream ends) was not seen to fail.
* The long runs were not run in Icarus, and no run repeated the burst at
  -100 ppm or with the throttled SDRAM.
* The burst's ring high water (59 entries) comes from polls every 50 us, so a
  peak shorter than that could be missed. The ring changes once per slot, so
  this is unlikely to hide more than one entry.
