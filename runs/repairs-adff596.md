# Skipped slots behind a held record output, and clk_sdram after the repair

Commit adff596 carries one RTL repair of release 1.2, its whole-chip test, and
two clk_sdram timing changes that the repaired netlist needed. This record
holds the runs made on that RTL. No release record exists for it: `make
release` on adff596, from a clean clone with an empty build folder, passed 30
of 31 stages in 3,069 s, and io-budget-check failed because
doc/specification.rst still held release 1.2's routed rows, which commit
18a99d8 replaced with this run's. That run's record was not committed, and
no release run was made on a later commit.

## Defect and repair

With RPT_CTRL at 0 and the report FIFO full, the merge's record output is held.
core_unpack raised skip_valid for a skipped slot (bin count outside 16 to 251)
without a ready, and core_back took a skip only while fewer than two waited in
its event queue, dropping it otherwise. The merge's four-entry job queue took
the first four skipped slots and the event queue two more, so the seventh lost
its SLOT record, and with it the release of its ring entry.

core_back now drives skip_ready, high while fewer than two skips wait, counting
a skip_valid of the same cycle. The unpacker stays in S_SKIP_DONE until it is
high, and the replay stream waits behind it as it does for a full lane bank.
The former drop message stays as an assertion that no skip arrives with two
waiting.

| Test (short suite) | On 67085d1 (release 1.2 RTL) | On adff596 |
|---|---|---|
| top_held_skip: RPT_CTRL 0 before the first SOF, a first slot with 128 USER records, seven slots of 0, 2, 5, 8, 11, 14 and 15 bins, RPT_CTRL 1 before the ninth slot | fails: slot 107 has no SLOT record, SLOTS_PROCESSED 8 of 9 | passes, 9 SLOT records in slot order, 23 to 27 s |
| top_held_skip_plant: the same with planted records | not present | the checks fail as they must |

The lines of the failing run on 67085d1, from the worktree where the test was
written:

```
[2034920000000] %Error: core_back.sv:97: Assertion failed in tb_top.u_dut.u_core.u_back: core_back: event queue full, skipped slot dropped
2067185000000 tb_top: before RPT_CTRL 1: 8 slots stored, 8 sent to the core, 128 USER and 0 SLOT records in the report FIFO, 0 records received
2619725000000 tb_top: ERROR 0 SLOT records of slot 107 (index 7), expected exactly one: none may be dropped while RPT_CTRL holds the output
2620465000000 tb_top: ERROR SLOT records taken by the report FIFO: register 201c reads 00000008, expected 00000009 under mask ffffffff
```

check_reports.py on the same output reports `slot 107: lost without a gap flag`.

## Place and route

`make pnr-seeds` from a clone of each commit, four seeds side by side, Fmax in
MHz against the target; bold is a miss. Hold is met on every run, worst slack
0.359 ns over 64,048 endpoints.

| Commit | Seed | clk_fh (150) | clk_sdram (143) | usb_clk (100) | clk_core (50) | clk_rpt (150) | Every clock |
|---|---|---|---|---|---|---|---|
| d121626 (release 1.2) | 4 | 174.0 | 152.8 | 124.1 | 79.2 | 163.6 | yes |
| | 1 | 201.1 | **141.3** | 127.3 | 79.4 | 151.7 | no |
| | 2 | 188.6 | 145.3 | 115.1 | 77.3 | 162.9 | yes |
| | 3 | 175.9 | **131.1** | 112.0 | 77.0 | 170.9 | no |
| 940a740 (core repair) | 4 | 172.8 | **142.9** | 128.4 | 70.4 | 164.5 | no |
| | 1 | 188.1 | **130.9** | 125.9 | 75.3 | 166.9 | no |
| | 2 | 166.7 | **139.8** | 137.8 | 81.0 | 159.7 | no |
| | 3 | 169.4 | **134.9** | 130.9 | 78.7 | 151.7 | no |
| d8cf157 (timing changes) | 4 | 203.9 | 150.6 | 128.9 | 80.6 | 167.5 | yes |
| | 1 | 175.7 | 152.8 | 127.0 | 76.6 | 168.1 | yes |
| | 2 | 187.9 | **141.3** | 131.3 | 79.6 | 157.6 | no |
| | 3 | 169.9 | 145.1 | 115.3 | 78.1 | 170.8 | yes |

The core repair changes only clk_core logic, but the whole design goes through
one ABC mapping and the placer starts from the new netlist, so every seed
placed differently and all four missed clk_sdram. Three of the four worst
paths ran through a lane FIFO's read side, where the pop came out of a LUT
that ABC had shared with other users of the run and hold flags, then passed
two more LUTs into the block RAM address (seeds 2 and 3) or the empty flag's
comparators (seed 1):

```
| posedge $glbnet$clk_sdram | 7.15 | 1.29 | 5.87 | 4 | 1.96 | g_lane_fifo[3].u_fifo.rd_state_..._TRELLIS_FF_DI.Q (26,48) | g_lane_fifo[3].u_fifo.u_ram.g_output_reg.g_block[0].u_ram.ADB13 (19,46) |
| posedge $glbnet$clk_sdram | 7.41 | 1.29 | 6.12 | 4 | 1.61 | g_lane_fifo[0].u_fifo.rd_state_..._TRELLIS_FF_DI.Q (3,49) | g_lane_fifo[0].u_fifo.u_ram.g_output_reg.g_block[0].u_ram.ADB7 (8,46) |
```

Seed 4's ran through rx_ctrl's 15-way read AND-OR, 3.8 ns of routing from the
source flop and four LUTs into reg_rdata. Commit d8cf157 keeps the word at the
read pointer in the RAM's read register whenever the FIFO is not empty: the
address is the next pointer when not empty and the read pointer while empty,
chosen by the empty flop alone, and the pop drives only the read enable. The
empty flag's two compares are kept nets ahead of the pop. rx_ctrl registers its
read data in two halves and ORs them a cycle later, so a receiver access is
answered in four clk_sdram cycles (13 to 14 usb_clk cycles alone in
top_requests, where the access time table now says so).

On d8cf157 seeds 4, 1 and 3 meet every clock with hold. Seed 2 misses
clk_sdram by 1.7 MHz on lane FIFO 0's output word, through the bridge's read
handshake and the mark count's clock enable into the reset of a read pointer
flop, four LUTs and 5.67 ns of routing:

```
| posedge $glbnet$clk_sdram | 7.08 | 1.40 | 5.67 | 4 | 1.80 | g_lane_fifo[0].u_fifo.out_word[0]_TRELLIS_FF_Q_66.Q (11,39) | g_lane_fifo[0].u_fifo.rd_ptr_gray_TRELLIS_FF_Q_9.LSR (3,39) |
```

The synthesized netlist of d8cf157 has 24,047 LUT4s and 32,359 flip-flops,
against 24,009 and 32,294 in release 1.2. `make logic-depth` counts 19
clk_sdram endpoints above five LUT levels (16 on 940a740, 18 in release 1.2),
13 of them in bridge_ctrl.sv; the kept compares add a level to the empty flag
of each lane FIFO, and the placed paths show that the routing, not the level
count, decided the misses. Commits e17408d and adff596 change only testbench
files and documents, so the release run places the same netlist.

## Out of context

On the RTL of adff596, Fmax in MHz:

| Unit | Command | Target | Seeds | Before |
|---|---|---|---|---|
| rx_ctrl | `make rx-ctrl-ooc-seeds` | 190 | 261.0, 262.5, 255.4 (1 to 3) | 267.5, 240.7, 283.2 (runs/ooc-fh.md) |
| core_back | `make coreback-ooc` | 67 | 88.1, 96.1 (1, 2) | 88.50, 86.98 on 90fc17f (runs/ooc-coreback.md) |

The lane FIFOs have no run of their own; they are timed in the full design.

## Runs on the way

- CI (`.ci/run` with an empty HOME from a clean clone): 940a740 18 of 18
  stages, 41 of 41 short tests; d8cf157 17 of 18, top_requests failing on the
  receiver's access time, which e17408d followed in the table; adff596 18 of 18,
  43 of 43 short tests in 539 s.
- `make release` on 940a740 was stopped once its own pnr-seeds was bound to
  repeat the four misses above. Before the stop, 19 stages had passed and
  none had failed: pin-compare, stats-points, stats-lengths, four-state,
  tb-core-full, tb-bridge-full, tb-top-full, tb-top-long, tb-top-stream,
  tb-top-switch, tb-merge, tb-merge-frac, tb-merge-icarus, tb-merge-plant,
  model-murphi, model-murphi-plant, model-murphi-liveness, synth and
  logic-depth. tb-top-burst, tb-top-long-plant, coverage, netlist-smoke and
  pnr-seeds were still running.

## Not checked

top_held_skip runs one lane skew and one timing. It releases RPT_CTRL about
62 us after the last skipped slot has been sent to the core and checks that
every slot was sent, not that the core had reached the last one; on 67085d1
the drop came 32 us before the release. A skipped slot above 251 bins behind
the held output is not run. The lane FIFO's own bench runs with MARKS = 0.
