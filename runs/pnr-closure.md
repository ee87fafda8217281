# Timing closure of the whole design

## Changed core on the same pins, commit 453c183

The release run of commit f59d8eb, with the same RTL, gave the same figures
on every seed and a byte-equal placement picture (runs/release-1.1.md).

`make pnr-seeds` on commit 453c183 (second candidate, two-slot floor, the
window of 1 to 8 and the host port's unaligned and trace-read rules), from a
`git archive` copy with an empty build folder. Synthesis took 100 s and each
seed about 7 minutes, the four side by side. Seeds 1 (committed), 2 and 3 meet
every clock with hold; seed 4 misses usb_clk. The pin and I/O lines of
constraints/prach.lpf equal those of release 1.0 (`make pin-compare`), and the
packed configuration of seed 1 sets DIFFRESISTOR on the five fronthaul pairs
(`make lvds-termination-full`).

    3 of 4 runs meet every clock
    committed run build/flow/seed1: meets every clock
    other runs meeting every clock: 2
    fail: build/flow/seed4: clk_host reaches 96.13 MHz against 100.00 MHz

The checks of the routed seed 1 ran on the same copy and passed:

    crossings: PASS (607 crossing pins in 35 rows)
    check_io_regs: 92 port bits checked
    check_io_regs: fabric flop to pad routing of 32 outputs: 1.11 to 1.97 ns
    io-budget-check: PASS, every row within 0.01 ns of the run
    check_termination: termination set on all 5 fronthaul pairs

`make io-budget-check` first failed on five SDRAM rows that moved by up to
0.12 ns, and passed once the specification's SDRAM budget took this run's
figures (write data 1.66 ns setup and 0.98 ns hold, re-register into
clk_sdram 0.96 ns setup). `make hold-plant` was not run on this commit.

Fmax in MHz against the target, release 1.0 (commit da0b196) before the arrow:

| Seed | clk_fh (150) | clk_sdram (143) | usb_clk (100) | clk_core (50) | clk_rpt (150) | Every clock |
|---|---|---|---|---|---|---|
| 1 (committed) | 170.5 -> 186.6 | 157.5 -> 151.3 | 127.0 -> 112.1 | 87.7 -> 78.9 | 172.5 -> 152.9 | yes -> yes |
| 2 | 198.1 -> 197.5 | 154.3 -> 145.0 | 114.4 -> 122.3 | 88.2 -> 78.9 | 170.6 -> 169.1 | yes -> yes |
| 3 | 186.7 -> 196.0 | 140.9 -> 161.2 | 122.6 -> 120.5 | 84.7 -> 77.8 | 159.2 -> 160.3 | no -> yes |
| 4 | 169.9 -> 187.1 | 149.2 -> 154.2 | 118.7 -> 96.1 | 85.1 -> 75.6 | 170.9 -> 164.3 | yes -> no |

Hold is met on all four seeds with a worst slack of 0.359 ns over 62,972
endpoints each (61,728 in release 1.0), and the 48 endpoints of the two known
classes stay unchecked. Worst hold slack per clock, equal on every seed
except the I/O cells:

| Launch and capture clock | Capture cells | Endpoints | Worst slack (ns), seeds 1 to 4 |
|---|---|---|---|
| clk_core | fabric | 43,062 | 0.359 |
| clk_fh | I/O cell / fabric | 12 / 6,531 | 0.600 / 0.359 |
| clk_rpt | I/O cell | 6 | 0.676, 0.855, 0.782, 0.616 |
| clk_rpt | fabric | 2,305 | 0.359 |
| clk_sdram | I/O cell | 23 | 1.257, 1.321, 1.247, 1.237 |
| clk_sdram | fabric | 9,323 | 0.359 |
| clk_sdram_rd to clk_sdram | fabric | 32 | 4.938 |
| usb_clk | I/O cell | 71 | 1.360, 1.384, 1.384, 1.384 |
| usb_clk | fabric | 1,607 | 0.359 to 0.361 |

Worst path per clock of seed 1 (`make pnr-report`):

| Clock | Total (ns) | Logic | Routing | LUTs | From | To |
|---|---|---|---|---|---|---|
| clk_core | 12.67 | 5.91 | 6.77 | 6 | merge store DP16KD read port | merge report flag enable |
| usb_clk | 8.92 | 1.22 | 7.70 | 4 | host access start flop (114,20) | output enable of usb_data[13] (85,0) |
| clk_sdram | 6.61 | 1.12 | 5.49 | 4 | bridge release step flop (61,66) | bridge release step enable (51,30) |
| clk_rpt | 6.54 | 0.86 | 5.68 | 1 | host's clk_rpt reset flag | trace event synchronizer reset |
| clk_fh | 5.36 | 1.12 | 4.24 | 4 | lane 1 block_valid | receiver control tap synchronizer |

Seed 4 misses usb_clk on the same path as seed 1's worst, the host port's
access start through four LUTs to the output enable of usb_data[13]: 10.40 ns,
of which 9.19 ns is routing, because the placer put the source at (116,19),
31 columns from the pin. Release 1.0 had the same path, four LUTs from the
access start to the output enable of usb_data[14], at 7.87 ns on seed 1; the
host port grew by 93 LUT4 equivalents with the address and trace-read checks,
and the placer moved it further from the pins on seed 4. The committed seed
and two others meet usb_clk, so the release rule holds. The output enable was
not moved into a register beside the pins in this change.

clk_core fell from 87.7 to 78.9 MHz on seed 1, still 58 % above 50 MHz. Its
worst path is the merge's store read through the circular distance, the same
path that set the core back end's out-of-context figure of 88.50 MHz on
commit 90fc17f (runs/ooc-coreback.md).

Utilisation of seed 1 against release 1.0: 35,086 TRELLIS_COMB (33,534),
31,709 TRELLIS_FF (31,279), 135 DP16KD (134), 118 MULT18X18D (118). Per
unit with the hierarchy kept (`make utilisation-units`), the profile store
and peak search unit went from 448 to 1,144 LUT4 equivalents, the merge from
1,488 to 1,724, the IFFT and power unit from 5,484 to 5,859 and the host port
from 1,522 to 1,615, 35,897 in all against 34,433 (runs/utilisation-units.md).

Placement of seed 1 (runs/pnr-453c183-placement.png): beam lanes red, core
back end green, bridge yellow, receiver blue, receiver control orange, lane
FIFOs cyan.

## Release run on commit da0b196

The `synth` and `pnr-seeds` stages of `make release` on commit da0b196, from a clean checkout with an empty build folder, with all release stages side by side (runs/release-1.0.md) passed (385 s and 1,398 s), and so did `hold-plant`,
`io-budget-check`, `crossings`, `io-regs` and `pnr-report`. The routed netlist of seed 1 is
byte-equal to that of the e2d8b12 run below, and every figure of the four seeds is the same:
seeds 1, 2 and 4 meet every clock with hold, seed 3 misses clk_sdram at 140.9 MHz. The placement
picture of the release is runs/release-1.0-placement.png, byte-equal to
runs/pnr-closure-placement.png.

## Earlier runs

The whole design was synthesized (`make synth`, Yosys 0.69, `synth_ecp5
-nowidelut`) and placed and routed on four seeds (`make pnr-seeds`,
nextpnr-ecp5 0.11.1, LFE5U-85F-8 CABGA381) after each round of fixes below.
From commit 845b01f on, flow/pnr.sh runs nextpnr without `--timing-allow-fail`
and without any allow-unconstrained option, so a seed that misses a clock ends
with an error; its report and SDF are written before that. `make pnr-seeds`
then runs the hold check on every seed (flow/hold_check.py, `make
hold-seeds`) and judges the four seeds with `flow/timing_summary.py
--committed`: every clock, hold too, must be met on the committed seed
(flow/seed.txt, seed 1) and on at least one other. constraints/prach.lpf keeps
all six clocks at the specification's frequencies.

On commit 62e2a99 the committed seed 1 meets every clock, hold too, and so do
seeds 2 and 4. Seed 3 misses clk_sdram (140.9 MHz against 143). Hold is met on
all four seeds with a worst slack of 0.359 ns. This is the release rule of the
requirements, judged by the run itself:

```
| seed1 | 170.5 / 150.0 | no fabric path | 157.5 / 143.0 | 127.0 / 100.0 | 87.7 / 50.0 | 172.5 / 150.0 | 0.359, pass |
| seed2 | 198.1 / 150.0 | no fabric path | 154.3 / 143.0 | 114.4 / 100.0 | 88.2 / 50.0 | 170.6 / 150.0 | 0.359, pass |
| seed3 | 186.7 / 150.0 | no fabric path | 140.9 / 143.0 | 122.6 / 100.0 | 84.7 / 50.0 | 159.2 / 150.0 | 0.359, pass |
| seed4 | 169.9 / 150.0 | no fabric path | 149.2 / 143.0 | 118.7 / 100.0 | 85.1 / 50.0 | 170.9 / 150.0 | 0.359, pass |
committed run build/flow/seed1: meets every clock
other runs meeting every clock: 2
```

The columns are clk_fh, eclk_fh, clk_sdram, clk_host (usb_clk), clk_core and
clk_rpt, achieved against constrained MHz. Seed 3 ended with nextpnr's error
`Max frequency for clock '$glbnet$clk_sdram': 140.93 MHz (FAIL at 143.00 MHz)`;
seeds 1, 2 and 4 ended normally. Each seed took 13 to 15 minutes with the four
side by side, and the hold check 35 s per seed. `make pnr-seeds` was run again
on commit e2d8b12, whose RTL, constraints and flow are those of 62e2a99, from a
clean checkout with an empty build folder, and gave the same figures on every
seed, hold included.

## Before and after

Maximum frequency after routing in MHz, seeds 1 (committed), 2, 3 and 4.
A bold figure misses its target.

| Clock (target) | 64ca41a (runs/pnr-full.md) | 3d1f3e4 | 78a88c8 | 91fde45 | 8bc4fc4 | 62e2a99 |
|---|---|---|---|---|---|---|
| clk_fh (150) | 178.4, 171.2, 179.4, 191.1 | 191.1, 160.1, 176.3, 186.7 | 174.5, 175.9, 167.1, 161.3 | 191.3, 174.5, 176.8, 180.5 | 173.5, 179.5, 176.2, 186.3 | 170.5, 198.1, 186.7, 169.9 |
| clk_sdram (143) | **103.6, 102.1, 100.4, 103.5** | 159.4, **141.5, 133.7, 138.6** | **141.3**, 144.3, 152.4, **142.7** | 143.5, 150.6, 147.6, 148.1 | **138.2**, 145.1, **136.7**, 151.4 | 157.5, 154.3, **140.9**, 149.2 |
| clk_rpt (150) | 152.2, **139.8**, 157.1, 151.7 | **139.0, 138.7, 133.7, 139.1** | 174.0, 170.6, 160.2, 162.7 | 167.6, 163.8, 161.0, 170.0 | 172.6, 162.6, 168.3, 166.9 | 172.5, 170.6, 159.2, 170.9 |
| clk_host, usb_clk (100) | 115.3, 116.0, 119.9, 122.4 | 122.5, 116.2, 123.7, 122.7 | 124.2, 130.1, 129.4, 123.3 | 115.1, 127.1, 123.6, 123.3 | 124.6, 119.4, 119.7, 128.2 | 127.0, 114.4, 122.6, 118.7 |
| clk_core (50) | 68.7, 69.6, 73.1, 74.4 | 86.9, 83.5, 79.7, 74.2 | 86.4, 83.3, 84.5, 85.1 | 85.8, 83.1, 88.1, 84.5 | 79.4, 85.5, 84.8, 80.0 | 87.7, 88.2, 84.7, 85.1 |
| hold, worst slack (ns) | not analysed | 0.359 on every seed | 0.359 | 0.359 | 0.359 | 0.359 |
| seeds meeting every clock | 0 | 0 | 2 (not seed 1) | 4 | 2 (not seed 1) | 3 (seeds 1, 2 and 4) |

eclk_fh (300 MHz) reaches only the four IDDRX2F cells, the CLKDIVF and its
edge clock buffer, so nextpnr times no path on it. timing_summary.py checks
that these are its only loads in every routed netlist and reports it as "no
fabric path"; the IDDRX2F gearing is one of the hold check's unchecked
classes below.

Endpoints deeper than five LUT levels in the synthesized netlist
(`make logic-depth`, flow/logic_depth.py):

| Clock | 11977c9 | 3d1f3e4 | 78a88c8 | 91fde45 | 8bc4fc4 | 62e2a99 |
|---|---|---|---|---|---|---|
| clk_sdram | 657 | 8 | 10 | 33 | 33 | 25 |
| clk_sdram outside bridge_ctrl | 581 | 7 | 5 | 2 | 5 | 25_OUT |
| clk_rpt | 119 | 17 | 0 | 1 | 0 | 0 |
| usb_clk | 53 | 34 | 0 | 0 | 0 | 0 |
| clk_fh | 0 | 0 | 0 | 0 | 0 | 0 |

On commit 62e2a99, 25 clk_sdram endpoints are deeper than five LUT levels, all
at six: 21 in bridge_ctrl and 4 in the lane FIFOs' read side. The count moves
between netlists without a change to those units (8, 10 and 33 on the three
commits before, with the bridge and FIFO RTL the same on the first two),
because the whole design goes through one ABC mapping, which recovers area on
every cone that is shallower than the design's deepest path, and clk_core has
paths of ten levels. Out of context every one of these units maps within five
levels. A synthesis of the tree of commit 8bc4fc4 with the hierarchy kept for
bridge_ctrl, bridge_top, rx_ctrl, lib_async_fifo, report_link and host_top, so
that each is mapped on its own, gave 6 clk_sdram endpoints over five levels
against 33; it was not placed and is not the flow. clk_core, at 50 MHz,
keeps about 1,200 endpoints deeper than five levels and reaches 84 to 88 MHz.

## What changed and why

Commit 3d1f3e4 cut every clk_sdram cone outside the bridge controller to
five LUT levels or fewer: the receiver control registers its port decode,
keeps one flop per relock state, decodes its error counters in two steps and
registers the events behind its counts; the lane FIFOs' read side keeps its
state and pointer difference in flops; the bridge top takes the lane high
water in two steps (runs/ooc-fh.md). The bridge controller's scheduler grant,
engine issue and replay tests were registered a cycle ahead, which took it
from 183.8, 191.5 and 187.0 MHz out of context to 222.3, 217.7 and 216.6 MHz
(runs/ooc-bridge.md, runs 39 to 41). clk_sdram rose from about 103 MHz to
133.7 to 159.4 MHz. clk_rpt still missed on every seed: its worst path was the
report link's release delay, ten LUTs.

Commit 78a88c8 added the report link and host port changes (runs/ooc-host.md):
each symbol step decided a phase early into one flag per step, report words
taken through a one-word inbox, and the host port's access decode and target
acknowledge registered. clk_rpt rose to 160.2 to 174.0 MHz and usb_clk to
123.3 to 130.1 MHz. clk_sdram missed on seeds 1 and 4 (141.3 and 142.7 MHz):
on seeds 1 to 3 its worst path started at the bridge's release synchronizer,
which the placer had put at x 83 to 87 next to the report link, and ran 3.5 ns
in one net back to the controller at x 49.

```
| posedge $glbnet$clk_sdram | 7.08 | 1.12 | 5.96 | 4 | 3.46 | u_bridge.u_rel_sync.meta_...Q (83,65) | u_bridge.u_ctrl.rel_step_....CE (49,31) |
```

Commit 91fde45 put every bridge flip-flop into a region over the left half of
the die (flow/floorplan.py, doc/floorplan.rst) and moved the SDRAM read capture
to 20/32 of the period, because the routed figures of the SDRAM budget left
-0.12 ns of setup at 14/32 (doc/specification.rst, R8 in
doc/design_review.rst). All four seeds met every clock. clk_sdram was thin on
seed 1 (143.5 MHz), with the lane FIFOs' block RAM output (4.44 ns clock to
out) and the FIFO output stage enables on the worst paths of every seed.

Commit 8bc4fc4 read the lane FIFOs through the block RAM output register with a
three-word output stage whose enables are one LUT from the pop
(doc/units/lib.rst). Those paths left the top of the reports, but seeds 1 and
3 missed clk_sdram (138.2 and 136.7 MHz) on a new path: an output of the
receiver control's status synchronizer, placed at the corner (45, 72) of the
receiver control region next to the receiver, through one LUT and a 5.6 ns
net to the register read logic at (38, 50).

```
ERROR: Max frequency for clock             '$glbnet$clk_sdram': 138.20 MHz (FAIL at 143.00 MHz)
| posedge $glbnet$clk_sdram | 7.24 | 0.76 | 6.48 | 2 | 5.66 | u_rx_ctrl.u_sync_status.meta_...Q (45,72) | u_rx_ctrl.write_ctrl_....DI (38,50) |
```

Commit 62e2a99 registers every synchronizer output in the receiver control once
more (status, delay taps and error counters, 166 flops), so that the
synchronizers stay next to the receiver and the copies sit beside the logic
that reads them, at one cycle more latency on every status seen from clk_fh.
It also puts the clk_sdram register target (u_sdram_target) into the bridge
region. Seed 1 rose from 138.2 to 157.5 MHz on clk_sdram. Seed 3 misses on the
register target's own address decode, five LUTs from its address register to
its write strobe, with the target spread from (55, 43) to (46, 54):

```
ERROR: Max frequency for clock             '$glbnet$clk_sdram': 140.93 MHz (FAIL at 143.00 MHz)
| posedge $glbnet$clk_sdram | 7.10 | 1.12 | 5.98 | 4 | 3.02 | u_sdram_target.reg_addr_...Q (55,43) | u_sdram_target.reg_we_....DI (46,54) |
```

The same decode is the worst clk_sdram path of seed 1, at 6.35 ns.

## Hold

`make hold-seeds` (run by `make pnr-seeds`), worst slack in ns with the number
of endpoints, commit 62e2a99:

| Launch clock | Capture clock | Capture cells | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_core | clk_core | fabric | 0.359 (42012) | 0.359 (42012) | 0.359 (42012) | 0.359 (42012) |
| clk_fh | clk_fh | I/O cell | 0.600 (12) | 0.600 (12) | 0.600 (12) | 0.600 (12) |
| clk_fh | clk_fh | fabric | 0.359 (6531) | 0.359 (6531) | 0.359 (6531) | 0.359 (6531) |
| clk_rpt | clk_rpt | I/O cell | 0.782 (6) | 0.616 (6) | 0.616 (6) | 0.616 (6) |
| clk_rpt | clk_rpt | fabric | 0.359 (2305) | 0.359 (2305) | 0.359 (2305) | 0.359 (2305) |
| clk_sdram | clk_sdram | I/O cell | 1.321 (23) | 1.147 (23) | 1.175 (23) | 1.328 (23) |
| clk_sdram | clk_sdram | fabric | 0.359 (9216) | 0.359 (9216) | 0.359 (9216) | 0.359 (9216) |
| clk_sdram_rd | clk_sdram | fabric | 5.061 (32) | 5.073 (32) | 5.061 (32) | 5.061 (32) |
| usb_clk | usb_clk | I/O cell | 1.394 (71) | 1.384 (71) | 1.384 (71) | 1.418 (71) |
| usb_clk | usb_clk | fabric | 0.359 (1520) | 0.359 (1520) | 0.359 (1520) | 0.361 (1520) |

Each seed has 61,728 checked endpoints. The clk_sdram_rd row is the dq capture
into clk_sdram at the capture phase of 20/32, related through PLL A's
parameters; clk_sdram_out drives only the SDRAM clock's ODDRX1F and has no
register pair. clk_core and clk_rpt come from PLL B but meet only in the report
FIFO, a crossing that `make crossings` bounds. The method, the related-clock
rules and the model limits are in doc/units/hold.rst, and the first run of the
check, on commit 64ca41a, in runs/hold-64ca41a.md. `make hold-plant` on seed 1
makes one capture clock net 3 ns late in a copy of the SDF and fails at that
endpoint:

```
hold: violation: clk_fh -> clk_fh (fabric): worst slack -2.641 ns at u_fh_rx.u_core.g_lane[3].u_lane.scrambled_TRELLIS_FF_Q_22.M
hold-plant: caught at u_fh_rx.u_core.g_lane[3].u_lane.scrambled_TRELLIS_FF_Q_22 slack -2.641
```

Two classes are not checked, on every seed: the 16 endpoints of the IDDRX2F
gearing from eclk_fh into clk_fh, which have no arcs or checks in nextpnr's
SDF, and 32 distributed-RAM read outputs after a write, for which the SDF has
no arc from the write clock.

## Utilisation of the committed seed

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 33,534 | 83,640 (40 %) |
| TRELLIS_FF | 31,279 | 83,640 (37 %) |
| DP16KD | 134 | 208 (64 %) |
| MULT18X18D | 118 | 156 (76 %) |
| TRELLIS_IO | 116 | 365 (32 %) |
| IOLOGIC, SIOLOGIC | 46, 57 | 224, 141 |
| EHXPLLL | 2 | 4 |

Against commit 64ca41a the design has 377 more TRELLIS_COMB and 1,061 more
flip-flops, most of them pipeline registers of the changes above. Five reset
nets with 400 or more loads are on global networks (flow/promote_resets.py):

| Reset global | Loads | DCCA to the farthest load (ns) |
|---|---|---|
| reset_global_0 | 5,808 | 6.26 |
| reset_global_1 | 2,363 | 3.11 |
| reset_global_2 | 763 | 5.01 |
| reset_global_3 | 3,279 | 2.30 |
| reset_global_4 | 436 | 1.82 |

## Worst paths of the committed seed

From `make pnr-report` (flow/worst_paths.py):

| Clock | Total (ns) | Logic | Routing | LUTs | Start | End |
|---|---|---|---|---|---|---|
| clk_sdram | 6.35 | 1.30 | 5.05 | 5 | u_sdram_target address register (54, 41) | u_sdram_target write strobe (46, 51) |
| clk_rpt | 5.80 | 4.44 | 1.35 | 1 | u_report_fifo block RAM output (120, 82) | report FIFO output stage (116, 81) |
| usb_clk | 7.87 | 1.22 | 6.66 | 4 | u_host access start (117, 18) | USB data output enable in its I/O cell (85, 0) |
| clk_fh | 5.87 | 1.94 | 3.93 | 3 | lane FIFO 1 write pointer (8, 51) | lane FIFO 1 block RAM write enable (8, 54) |
| clk_core | 11.40 | 1.84 | 9.56 | 8 | u_core_target address register (87, 20) | core register decode (89, 76) |

`make crossings` passes on seed 1 (584 crossing pins in 35 rows), and
`make io-regs` passes (92 port bits with their I/O-cell registers on the right
clocks, the 32 dq outputs 1.16 to 1.87 ns from fabric flop to pad).
`make io-budget-check` passes: the 20 routed rows of the interface budgets in
doc/specification.rst are this run's figures.

## Placement

![placement](pnr-closure-placement.png)

Seed 1 of commit 62e2a99 (flow/placement_png.py, one dot per placed cell): the
lanes (red) over the whole die, the back end (green) on the right, the bridge
(yellow) in its region at the top left next to the SDRAM pins, the lane FIFOs
(cyan) on the left edge, the receiver control (orange) between them and the
receiver (blue) at the bottom left, the report link (brown) and report FIFO at
the bottom right, and the host port (teal) at the top right. The floorplan is
described in doc/floorplan.rst.

## What failed or went unchecked

* Seed 3 misses clk_sdram (140.9 MHz) on the clk_sdram register target's
  address decode. The release rule (committed seed and at least one other) is
  met; seed 3 is reported as failing.
* clk_sdram keeps 25 endpoints at six LUT levels in the synthesized netlist,
  and the count depends on the whole design's mapping (above).
* nextpnr gives every global clock network one fixed delay to every load, so
  the hold check sees no clock skew and the 0.359 ns worst slack is the only
  margin for it. The I/O cell figures rest on nextpnr's flat 0.5 ns clock to
  output and 0 ns hold.
* The IDDRX2F gearing and distributed-RAM write-through are not checked for
  hold (48 endpoints per seed), and eclk_fh has no timed path.
* Paths from and to pins outside the FPGA are budgeted by hand in
  doc/specification.rst with the routed figures of this run; board and
  device figures there are assumed and marked.
* The bitstreams were packed (ecppack) but not loaded into a device.
* These runs came from the working folders of each commit; they are not the
  release run from a clean checkout.
