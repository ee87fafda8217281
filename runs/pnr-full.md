# Full-design place and route

The whole design (prach_top) was synthesized with `make synth` (Yosys 0.69,
`synth_ecp5 -nowidelut`) and placed and routed with nextpnr-ecp5 0.11.1 on the
LFE5U-85F-8 CABGA381 with constraints/prach.lpf, which constrains all six clocks
at the specification's frequencies (clk_sdram at 143 MHz). Every run here used
`--timing-allow-fail`, because this is the first place and route of the whole
design and timing was not expected to close.

## Synthesis

Netlist of commit 064d656 (the last one placed), from `make synth`:

| Cell | Used | Device |
|---|---|---|
| LUT4 | 21,780 | 83,640 |
| CCU2C (2 LUT4 each) | 4,325 | |
| LUT4 equivalent | 30,462 | 83,640 |
| TRELLIS_FF | 29,328 | 83,640 |
| DP16KD | 134 | 208 |
| MULT18X18D | 118 | 156 |
| EHXPLLL | 2 | 4 |
| IDDRX2F, DELAYF | 4, 4 | |
| ODDRX1F | 3 | |

After packing, nextpnr counts 32,524 TRELLIS_COMB (38 %) and 29,193
TRELLIS_FF (34 %). Every port packs onto its pin with its I/O standard
(`make pack`, `make pin-check`).

## Runs

No run has finished routing yet. Each attempt below was stopped or failed for
the cause given, and each change was made for that cause.

| Attempt | Placer, router, regions | Seeds | Outcome |
|---|---|---|---|
| 1 | static, router1, none | 1 | placement stalled with 27.9 % of the block RAMs overlapping for 30 minutes; stopped |
| 2 | heap, router1, none | 1 to 4 | placed in about 27 minutes; router1 left 95,876 and 127,842 of 141,140 arcs after 20 minutes on seeds 2 and 4; stopped |
| 3 | heap, router2, every lane cell in its region | 1, 2, 3 | placement failed: a carry chain of the IFFT (outside the regions) could not be legalized; the same with three times taller regions and a longer legalizer timeout |
| 4 | heap, router2, none | 1 | router2 overuse fell from 43,982 to 21,149 wires in 7 iterations, then rose to 22,872 by iteration 9 (35 minutes); stopped |
| 5 | heap, router2, lane block RAMs and multipliers in regions | 1 | placed, but the annealing refinement printed no progress after its tenth iteration for 35 minutes; stopped |
| 6 | as 5 with the parallel refinement, and with density 0.6 | 1 | refinement printed no progress after its first iteration for 15 minutes; stopped |
| 7 | heap with density 0.5 and 0.6, router2, none | 1, 2 | placed; seed 1 gave the same estimates as with the default density 0.9, so the option did not spread it; router2 overuse 24,489 and 21,123 wires after 4 iterations, still running when the work stopped |

The lane runs out of context (runs/ooc-lanes.md) showed the cause of the
routing congestion: without regions the placer spreads each lane's three
multipliers and two block RAMs over the die, and with one region per lane the
lanes alone route in two minutes at 85 to 89 MHz. In the full design the heap
placer cannot legalize the rest of the logic around those regions, and with
only the hard blocks pinned its refinement does not progress.

## Placement without routing

To have the figures of a finished placement, seed 1 was placed with the heap
placer and no regions, and not routed (`--no-route`). nextpnr's estimates after
placement, which are not routed results:

```
Info: Max frequency for clock               '$glbnet$clk_rpt': 87.71 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 117.22 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_sdram': 58.54 MHz (FAIL at 143.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_fh': 117.81 MHz (FAIL at 150.01 MHz)
Info: Max frequency for clock              '$glbnet$clk_core': 63.94 MHz (PASS at 50.00 MHz)
```

eclk_fh drives only the IDDRX2F cells and has no fabric path of its own.

![placement](pnr-full-placement.png)

The picture (flow/placement_png.py, one dot per placed cell) shows the cause of
both the congestion and the slow clocks. The placer packs the whole design into
the left 60 % of the die: the lanes (red) in the middle, the back end (green),
the bridge (yellow), the receiver (blue) and its control (orange) on the left,
and the report link (lime) at the bottom left, although its pins are in bank 3
on the right side. The out-of-context figures of the same units are 218 MHz for
the report link, 230 MHz for the receiver logic and 168 to 173 MHz for the
bridge controller, so the full-design figures above are set by placement and
distance, not by the logic depth of the units.

## What is next

* Spread the placement: the heap placer packs a design that fills 38 % of the
  device into part of it, and lowering its density limit to 0.5 did not change
  seed 1's placement. Regions that cover the whole die, one per unit, or the
  static placer once its block RAM overlap is understood, are the next tries.
* Keep the report link and the receiver next to their banks with regions on the
  right and left edges, which needs no legalization around the lanes.
* Duplicate the weight-chain enable: synthesis merged the 32 lanes' copies into
  one net with 1,600 loads across every lane.

## Not checked

Hold, the routed clock crossings (`make crossings`), the routed I/O register
placement (`make io-regs`) and the bitstream packing all need a routed result
and have not run on the full design.
