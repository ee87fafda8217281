# Full-design place and route

The whole design (prach_top) of commit 64ca41a was synthesized with
`make synth` (Yosys 0.69, `synth_ecp5 -nowidelut`) and placed and routed with
`make pnr-seeds` (flow/pnr.sh) by nextpnr-ecp5 0.11.1 on the LFE5U-85F-8
CABGA381. constraints/prach.lpf constrains all six clocks at the
specification's frequencies (clk_sdram at 143 MHz). flow/pnr.sh moves the four
domain resets onto global networks before packing (flow/promote_resets.py),
binds every block RAM and multiplier, the flip-flops of the I/O-bound units
and the dq output flops before placement (flow/floorplan.py), and runs the
static placer and router2. Every run used `--timing-allow-fail`, so that
nextpnr writes its results when timing fails; flow/timing_summary.py judges
them.

The design routes on all four seeds. On the committed seed 1 every clock
meets its target except clk_sdram, which reaches 103.6 MHz against 143. On
seed 2 clk_rpt misses too (139.8 MHz). Hold is not analysed.

## Result

Maximum frequency after routing, in MHz, from nextpnr's report:

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_fh | 150 | 178.4, pass | 171.2, pass | 179.4, pass | 191.1, pass |
| clk_sdram | 143 | 103.6, fail | 102.1, fail | 100.4, fail | 103.5, fail |
| clk_core | 50 | 68.7, pass | 69.6, pass | 73.1, pass | 74.4, pass |
| clk_rpt | 150 | 152.2, pass | 139.8, fail | 157.1, pass | 151.7, pass |
| clk_host (usb_clk) | 100 | 115.3, pass | 116.0, pass | 119.9, pass | 122.4, pass |
| eclk_fh | 300 | not timed | not timed | not timed | not timed |

eclk_fh drives only the IDDRX2F cells and has no fabric path that nextpnr
times. clk_sdram_rd and clk_sdram_out have no path inside their own domain;
the crossing check bounds the capture path from clk_sdram_rd.

Utilisation of seed 1 (nextpnr), with the synthesis figures of the same
netlist:

| Resource | Used | Device | Synthesis |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 33,157 | 83,640 (40 %) | 31,157 LUT4 equivalents |
| TRELLIS_FF | 30,218 | 83,640 (36 %) | 30,382 |
| DP16KD | 134 | 208 (64 %) | 134 |
| MULT18X18D | 118 | 156 (76 %) | 118 |
| TRELLIS_IO | 116 | 365 (32 %) | |
| IOLOGIC, SIOLOGIC | 46, 57 | 224, 141 | |
| DCCA (global buffers) | 11 | 56 | 7 clocks and 4 resets |
| EHXPLLL | 2 | 4 | 2 |

The four seeds ran side by side and each took 13 to 14 minutes from the
netlist to the bitstream; on seed 1 the annealing refinement took 6.4 minutes
and router2 2.9 minutes, with no overused wire from its 41st iteration.

## Worst paths, seed 1

| Clock | Total (ns) | Logic | Routing | LUTs | Start | End |
|---|---|---|---|---|---|---|
| clk_sdram | 9.65 | 2.02 | 7.64 | 9 | receiver control, registered register port | receiver control, clock-stop flop enable, through the register decode and the relock sequencer |
| clk_rpt | 6.57 | 1.84 | 4.73 | 8 | report link release delay | report link release delay |
| clk_fh | 5.60 | 0.94 | 4.67 | 3 | receiver lane 0 frame start | receiver lane 0 frame start |
| clk_host | 8.67 | 1.66 | 7.02 | 7 | host access address | host read data register |
| clk_core | 14.56 | 1.96 | 12.59 | 8 | replay FIFO read state | trace memory write enable |

```
Info: Max frequency for clock               '$glbnet$clk_rpt': 152.21 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 115.31 MHz (PASS at 100.00 MHz)
Warning: Max frequency for clock             '$glbnet$clk_sdram': 103.62 MHz (FAIL at 143.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_fh': 178.44 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock              '$glbnet$clk_core': 68.70 MHz (PASS at 50.00 MHz)
```

Routing is 70 to 85 % of every path. In the full design a hop between
neighbouring cells costs 0.5 to 1.1 ns, against about 0.4 ns out of context,
so a path meets 7 ns only with about five LUT levels or fewer. The clk_sdram
worst path on every seed is the same nine-LUT path inside the receiver
control, from its registered register port through the register decode and
the relock sequencer into the clock-stop flop, spread over the receiver
control's region. It is the next work; the bridge and the FIFOs no longer set
clk_sdram.

![placement](pnr-full-placement.png)

The picture (flow/placement_png.py, one dot per placed cell) shows the lanes
(red) over the whole die, the back end (green) on the right, the bridge
(yellow) at the top left next to the SDRAM pins, the receiver (blue) at the
bottom left next to bank 6, the lane FIFOs (magenta) and the receiver control
(orange) between them, the report link (pink) at the bottom right next to
bank 3 and the host port (teal) at the top right next to the USB pins.

## Checks on the routed design

`make crossings` passes on seed 1: 584 crossing pins in 35 table rows, every
Gray-coded bus within its period and skew limit, the held buses within the
receiving period (the slowest, the host's read data, at 8.67 of 10 ns), the dq
capture path from clk_sdram_rd at 1.56 ns against its 3.93 ns bound.
`make io-regs` passes: 92 port bits have their registers in the I/O cells on
the right clocks, and the 32 dq outputs, which leave from fabric flops, reach
their pads in 1.16 to 1.78 ns, inside the 0.5 to 2.5 ns that the write budget
of the specification assumes.

The reset globals, from `make pnr-report` (flow/worst_paths.py --resets):

| Reset | Global net | Loads | DCCA to the farthest flip-flop (ns) |
|---|---|---|---|
| clk_core | reset_global_0 | 5,757 | 2.66 |
| clk_fh | reset_global_1 | 2,363 | 3.24 |
| clk_rpt | reset_global_2 | 620 | 4.67 |
| clk_sdram | reset_global_3 | 2,656 | 3.04 |

The net from each reset synchronizer to its DCCA is not in nextpnr's report.

The first routed record, of commit 711c056 (attempt 11 below), reached
143.7, 92.4 and 129.4 MHz on clk_fh, clk_sdram and clk_rpt on seed 1, with
crossings and I/O registers passing as here.

## How the design came to route

| Attempt | Change | Outcome |
|---|---|---|
| 1 | static placer, router1 | placement stalled with 27.9 % of the block RAMs overlapping for 30 minutes |
| 2 | heap placer, router1, seeds 1 to 4 | placed in 27 minutes; router1 left 95,876 and 127,842 of 141,140 arcs after 20 minutes |
| 3 | heap, router2, every lane cell in a region | a carry chain of the IFFT outside the regions could not be legalized |
| 4 | heap, router2, no regions | router2 overuse fell to 21,149 wires in 7 iterations, then rose |
| 5, 6 | heap, lane block RAMs and multipliers in regions, with and without the parallel refinement | refinement made no progress for 15 to 35 minutes |
| 7 | heap with density 0.5 and 0.6 | placement unchanged for seed 1, router2 overuse above 21,000 wires |
| 8 | static placer again, 1,580 iterations | block RAM overlap stayed at 26.9 % while the logic overlap fell to 1.5 %, so the block RAMs were never legalized |
| 9 | every block RAM and multiplier bound by a floorplan; the four domain resets (5,678, 2,426, 2,216 and 599 LSR loads) on global networks; one weight-shift enable per lane | routed with the static placer in 46 router2 iterations and with the heap placer in 49 |
| 10 | async FIFO output stage, receiver-control and bridge register ports registered, radio-down level registered | routed |
| 11 | flip-flops of the report link, host port and receiver in regions next to their banks; one dq output and enable flop per pin beside the pin (commit 711c056) | routed on seeds 1, 2 and 4; seed 3 stayed in the final legalization for 22 minutes |
| 12 | FIFO pointers without a carry chain after push and pop, the bridge writer's control path in registered steps (commit f604eef) | seed 1 routed (clk_sdram 102.9, clk_rpt 133.3, clk_fh 134.4 MHz); seeds 2 to 4 stayed in the final legalization for 16 minutes and were stopped |
| 13 | receiver lanes at five LUT levels or fewer, two-step Gray decode in the FIFO, every clk_rpt and usb_clk flip-flop in its region (commit cc1407e) | seed 3 routed (clk_fh 177.7, clk_sdram 105.8, clk_rpt 131.3 MHz, the last through the report link's output-cell reset); seeds 1, 2 and 4 stayed in the final legalization for 21 minutes and were stopped |
| 14 | each dq flop pair within five tiles of its pin instead of three, the report link's output-cell reset from a flop beside the pins (commit 64ca41a) | all four seeds routed (this record) |

The router2 heat map of attempt 4 showed congestion spread over the middle of
the die rather than at a few tiles, and the placement picture of that attempt
showed the whole design packed into the left 60 % of the die with the report
link far from its bank. The static placer spreads the logic, but it never
legalizes the block RAMs by itself; with the hard blocks bound it needs only
to place the logic around them. The 5,678-load core reset had been routed in
general routing.

| Figure, seed 1 unless noted | Attempt 4 (heap, no floorplan) | Attempt 9 (floorplan, reset globals) | Attempt 11 | Attempt 14 |
|---|---|---|---|---|
| wire length at the start of the annealing refinement (nextpnr) | 663,518 | 276,360 | 283,391 | 284,662 |
| router2 overused wires after 7 iterations | 21,149 | 884 | 1,250, none from iteration 30 | 1,242, none from iteration 41 |
| clk_sdram (MHz) | 58.5 placed, not routed | 62.8 | 92.4 | 103.6 |
| clk_fh (MHz) | 117.8 placed | 127.3 | 143.7 | 178.4 |
| clk_rpt (MHz) | 87.7 placed | 130.8 | 129.4 | 152.2 |
| clk_core (MHz) | 63.9 placed | 62.9 | 68.8 | 68.7 |
| clk_host (MHz) | 117.2 placed | 109.6 | 134.8 | 115.3 |

Between attempts 9 and 11 each worst path was read from the report and its
cause removed. The lane FIFO's block RAM output fed the bridge's decision and
then the FIFO's own read pointer and address (15.9 ns); the FIFO now moves each
word into a two-word output stage and decides its pop from flops. The report
FIFO's block RAM output reached the report link's release logic through two
LUTs; the same output stage removed it. The receiver control's and the
bridge's register ports were decoded straight from the clk_sdram register
target across the die (10 LUT levels); both are now registered on arrival.
The radio-down level reached the bridge from the receiver control in the
middle of the die; it is now registered by the top level. With the report
link's flip-flops in a region next to bank 3, clk_rpt rose from 102 to 130 to
135 MHz on the same netlist.

Between attempts 11 and 14 the three failing worst paths of the first routed
record were removed. The async FIFO keeps each side's pointer plus one and its
Gray code in flops, so a push or a pop only enables or selects them, and it
decodes the crossed Gray pointer in two registered steps (the decode had become
a nine-LUT XOR chain). The bridge writer's decision on the lane heads runs in
four registered steps and lane_ready is one LUT from flops (runs/ooc-bridge.md,
run 37). The receiver's lane and trainer cones are five LUT levels or fewer
(runs/ooc-fh.md). The report link's output cells took their reset across the
die from the reset synchronizer; a flop beside the pins now drives it.
Attempts 11 to 13 showed the static placer's final legalization stalling on
one to three of four seeds. Each stalled seed printed nothing for 16 to 22
minutes before it was stopped, where a whole seed took 13 to 18 minutes. The
stalls stopped when each dq flop pair was given five tiles around its pin
instead of three; that the small regions caused them is likely but was not
proven. A run with router2's timing-driven rip-up (`--tmg-ripup`) did not
converge: it still had about 2,100 failing arcs after 89 iterations and was
stopped.

## What failed or went unchecked

* clk_sdram misses its target on every seed (100.4 to 103.6 MHz against 143),
  and clk_rpt misses on seed 2 (139.8 MHz). The worst clk_sdram path is named
  above.
* Attempts 11 to 13 stalled in the static placer's final legalization on one
  to three seeds of four. Attempt 14 did not, but the cause was not proven.
* nextpnr 0.11.1 reports no hold analysis, so hold is unchecked on every path.
* Paths to and from pins are not timed by nextpnr. The interface budgets in the
  specification rest on assumed board and device figures; the routed dq output
  delay above is the only one replaced by a routed figure.
* eclk_fh has no timed path, and the IDDRX2F gearing is checked only in
  simulation.
* The bitstreams were packed (ecppack) but not loaded into a device.
* The net from each reset synchronizer to its DCCA, and so the whole reset
  release path, is not reported.
