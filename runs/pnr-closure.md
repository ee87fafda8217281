# Timing closure of the whole design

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

RESULT_PARAGRAPH

## Before and after

Maximum frequency after routing in MHz, seeds 1 (committed), 2, 3 and 4.
A bold figure misses its target.

| Clock (target) | 64ca41a (runs/pnr-full.md) | 3d1f3e4 | 78a88c8 | 91fde45 | 8bc4fc4 | FINAL_COMMIT |
|---|---|---|---|---|---|---|
| clk_fh (150) | 178.4, 171.2, 179.4, 191.1 | 191.1, 160.1, 176.3, 186.7 | 174.5, 175.9, 167.1, 161.3 | 191.3, 174.5, 176.8, 180.5 | 173.5, 179.5, 176.2, 186.3 | FINAL_FH |
| clk_sdram (143) | **103.6, 102.1, 100.4, 103.5** | 159.4, **141.5, 133.7, 138.6** | **141.3**, 144.3, 152.4, **142.7** | 143.5, 150.6, 147.6, 148.1 | **138.2**, 145.1, **136.7**, 151.4 | FINAL_SDRAM |
| clk_rpt (150) | 152.2, **139.8**, 157.1, 151.7 | **139.0, 138.7, 133.7, 139.1** | 174.0, 170.6, 160.2, 162.7 | 167.6, 163.8, 161.0, 170.0 | 172.6, 162.6, 168.3, 166.9 | FINAL_RPT |
| clk_host, usb_clk (100) | 115.3, 116.0, 119.9, 122.4 | 122.5, 116.2, 123.7, 122.7 | 124.2, 130.1, 129.4, 123.3 | 115.1, 127.1, 123.6, 123.3 | 124.6, 119.4, 119.7, 128.2 | FINAL_HOST |
| clk_core (50) | 68.7, 69.6, 73.1, 74.4 | 86.9, 83.5, 79.7, 74.2 | 86.4, 83.3, 84.5, 85.1 | 85.8, 83.1, 88.1, 84.5 | 79.4, 85.5, 84.8, 80.0 | FINAL_CORE |
| hold, worst slack (ns) | not analysed | 0.359 on every seed | 0.359 | 0.359 | 0.359 | FINAL_HOLD |
| seeds meeting every clock | 0 | 0 | 2 (not seed 1) | 4 | 2 (not seed 1) | FINAL_SEEDS |

eclk_fh (300 MHz) reaches only the four IDDRX2F cells, the CLKDIVF and its
edge clock buffer, so nextpnr times no path on it. timing_summary.py checks
that these are its only loads in every routed netlist and reports it as "no
fabric path"; the IDDRX2F gearing is one of the hold check's unchecked
classes below.

Endpoints deeper than five LUT levels in the synthesized netlist
(`make logic-depth`, flow/logic_depth.py):

| Clock | 11977c9 | 3d1f3e4 | 78a88c8 | 91fde45 | 8bc4fc4 | FINAL_COMMIT |
|---|---|---|---|---|---|---|
| clk_sdram | 657 | 8 | 10 | 33 | 33 | FINAL_D_SDRAM |
| clk_sdram outside bridge_ctrl | 581 | 7 | 5 | 2 | 5 | FINAL_D_SDRAM_OUT |
| clk_rpt | 119 | 17 | 0 | 1 | 0 | FINAL_D_RPT |
| usb_clk | 53 | 34 | 0 | 0 | 0 | FINAL_D_USB |
| clk_fh | 0 | 0 | 0 | 0 | 0 | FINAL_D_FH |

DEPTH_PARAGRAPH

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

FINAL_CHANGE_PARAGRAPH

## Hold

HOLD_SECTION

## Utilisation of the committed seed

UTIL_SECTION

## Worst paths of the committed seed

WORST_SECTION

## Placement

![placement](pnr-closure-placement.png)

PLACEMENT_SECTION

## What failed or went unchecked

UNCHECKED_SECTION
