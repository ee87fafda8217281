# Full-design place and route

The whole design (prach_top) of commit 711c056 was synthesized with
`make synth` (Yosys 0.69, `synth_ecp5 -nowidelut`) and placed and routed with
`make pnr-seeds` (flow/pnr.sh) by nextpnr-ecp5 0.11.1 on the LFE5U-85F-8
CABGA381. constraints/prach.lpf constrains all six clocks at the
specification's frequencies (clk_sdram at 143 MHz). flow/pnr.sh moves the four
domain resets onto global networks before packing (flow/promote_resets.py),
binds every block RAM and multiplier and the flip-flops of the I/O-bound units
before placement (flow/floorplan.py), and runs the static placer and router2.
Every run used `--timing-allow-fail`, so that nextpnr writes its results when
timing fails; flow/timing_summary.py judges them.

The design routes on seeds 1, 2 and 4 and timing is not met. clk_core and the
host clock pass; clk_fh misses by 1 to 15 MHz, clk_rpt by 17 to 21 MHz and
clk_sdram by 48 to 51 MHz. Seed 3 did not finish: its placement stayed in the
final legalization for 22 minutes, longer than seed 1 took from the netlist to
the bitstream, and was stopped.

## Result

Maximum frequency after routing, in MHz, from nextpnr's report:

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 4 |
|---|---|---|---|---|
| clk_fh | 150 | 143.7, fail | 148.9, fail | 134.5, fail |
| clk_sdram | 143 | 92.4, fail | 95.1, fail | 91.9, fail |
| clk_core | 50 | 68.8, pass | 68.3, pass | 70.2, pass |
| clk_rpt | 150 | 129.4, fail | 132.7, fail | 131.7, fail |
| clk_host (usb_clk) | 100 | 134.8, pass | 122.2, pass | 114.5, pass |
| eclk_fh | 300 | not timed | not timed | not timed |

eclk_fh drives only the IDDRX2F cells and has no fabric path that nextpnr
times. clk_sdram_rd and clk_sdram_out have no path inside their own domain;
the crossing check bounds the capture path from clk_sdram_rd.

Utilisation of seed 1 (nextpnr), with the synthesis figures of the same
netlist:

| Resource | Used | Device | Synthesis |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 32,961 | 83,640 (39 %) | 30,975 LUT4 equivalents |
| TRELLIS_FF | 29,796 | 83,640 (36 %) | 29,960 |
| DP16KD | 134 | 208 (64 %) | 134 |
| MULT18X18D | 118 | 156 (76 %) | 118 |
| TRELLIS_IO | 116 | 365 (32 %) | |
| IOLOGIC, SIOLOGIC | 46, 57 | 224, 141 | |
| DCCA (global buffers) | 11 | 56 | 7 clocks and 4 resets |
| EHXPLLL | 2 | 4 | 2 |

Seed 1 took 18 minutes from the netlist to the bitstream with the other seeds
running beside it, of which 4.6 minutes for the annealing refinement and 4.3
minutes for router2, which reached no overused wires at its 30th iteration.

## Worst paths, seed 1

| Clock | Total (ns) | Logic | Routing | LUTs | Start | End |
|---|---|---|---|---|---|---|
| clk_sdram | 10.82 | 2.02 | 8.80 | 9 | lane FIFO 2 read state | lane FIFO 0 output stage enable, through the bridge's lane decision |
| clk_rpt | 7.73 | 2.57 | 5.16 | 9 | report FIFO read state | report FIFO read pointer, through the pop and its carry chain |
| clk_fh | 6.96 | 1.99 | 4.97 | 5 | lane FIFO 1 crossed read state | lane FIFO 1 write pointer, through the push and its carry chain |
| clk_host | 7.42 | 1.22 | 6.20 | 4 | host access flag | usb_data[14] output enable in its I/O cell |
| clk_core | 14.54 | 2.14 | 12.40 | 9 | replay FIFO read state | trace memory write enable |

```
Info: Max frequency for clock               '$glbnet$clk_rpt': 129.37 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 134.84 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_sdram': 92.43 MHz (FAIL at 143.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_fh': 143.74 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock              '$glbnet$clk_core': 68.78 MHz (PASS at 50.00 MHz)
```

Routing is 70 to 85 % of every failing path. In the full design a hop between
neighbouring cells costs 0.5 to 1.1 ns, against about 0.4 ns out of context,
so a path meets 6.7 to 7 ns only with about five LUT levels or fewer. The three
failing clocks each end in a path of nine LUT levels, two of them inside the
async FIFO's pointer logic (pop or push, then the pointer's carry chain) and
one through the bridge's decision on the lane heads.

![placement](pnr-full-placement.png)

The picture (flow/placement_png.py, one dot per placed cell) shows the lanes
(red) over the whole die, the back end (green) on the right, the receiver
(yellow) at the bottom left next to bank 6, the lane FIFOs (cyan) and the
bridge (blue) on the left towards the SDRAM pins, the receiver control
(orange) between them, the report link (lime) at the bottom right next to
bank 3 and the host port (pink) at the top right next to the USB pins.

## Checks on the routed design

`make crossings` passes on seed 1: 584 crossing pins in 35 table rows, every
Gray-coded bus within its period and skew limit, the held buses within the
receiving period, the dq capture path from clk_sdram_rd at 2.61 ns against its
3.93 ns bound. `make io-regs` passes: 92 port bits have their registers in the
I/O cells on the right clocks, and the 32 dq outputs, which leave from fabric
flops, reach their pads in 1.11 to 1.61 ns, inside the 0.5 to 2.5 ns that the
write budget of the specification assumes.

The reset globals, from flow/worst_paths.py --resets:

| Reset | Global net | Loads | DCCA to the farthest flip-flop (ns) |
|---|---|---|---|
| clk_core | reset_global_0 | 5,735 | 3.13 |
| clk_fh | reset_global_1 | 2,266 | 4.41 |
| clk_rpt | reset_global_2 | 609 | 2.25 |
| clk_sdram | reset_global_3 | 2,544 | 3.28 |

The net from each reset synchronizer to its DCCA is not in nextpnr's report.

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
| 11 | flip-flops of the report link, host port and receiver in regions next to their banks; one dq output and enable flop per pin beside the pin | routed (this record) |

The router2 heat map of attempt 4 showed congestion spread over the middle of
the die rather than at a few tiles, and the placement picture of that attempt
showed the whole design packed into the left 60 % of the die with the report
link far from its bank. The static placer spreads the logic, but it never
legalizes the block RAMs by itself; with the hard blocks bound it needs only
to place the logic around them. The 5,678-load core reset had been routed in
general routing.

| Figure | Attempt 4 (heap, no floorplan) | Attempt 9 (floorplan, reset globals) | Attempt 11 |
|---|---|---|---|
| wire length at the start of the annealing refinement (nextpnr) | 663,518 | 276,360 | 283,391 |
| router2 overused wires after 7 iterations | 21,149 | 884 | 0 by iteration 30 |
| clk_sdram (MHz) | 58.5 placed, not routed | 62.8 | 92.4 |
| clk_fh (MHz) | 117.8 placed | 127.3 | 143.7 |
| clk_rpt (MHz) | 87.7 placed | 130.8 | 129.4 |
| clk_core (MHz) | 63.9 placed | 62.9 | 68.8 |
| clk_host (MHz) | 117.2 placed | 109.6 | 134.8 |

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
135 MHz on the same netlist. A run with router2's timing-driven rip-up
(`--tmg-ripup`) did not converge: it still had about 2,100 failing arcs after
89 iterations and was stopped.

## What failed or went unchecked

* clk_sdram, clk_fh and clk_rpt miss their targets on every seed, as listed.
  The paths named above are the next work: the FIFO pointers without a carry
  chain after the push and pop, and the bridge's lane decision in fewer levels.
* Seed 3 did not leave the static placer's final legalization within 22
  minutes and was stopped, so the release run's four seeds are three. The
  cause was not found.
* nextpnr 0.11.1 reports no hold analysis, so hold is unchecked on every path.
* Paths to and from pins are not timed by nextpnr. The interface budgets in the
  specification rest on assumed board and device figures; the routed dq output
  delay above is the only one replaced by a routed figure.
* eclk_fh has no timed path, and the IDDRX2F gearing is checked only in
  simulation.
* The bitstream was packed (ecppack) but not loaded into a device.
* The net from each reset synchronizer to its DCCA, and so the whole reset
  release path, is not reported.
