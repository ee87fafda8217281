# Beam lanes placed and routed on their own

`core_lanes` (weight store, broadcast tree and 32 lanes) was synthesized with
Yosys 0.69 (`synth_ecp5 -nowidelut`) and placed and routed with nextpnr-ecp5
0.11.1 `--85k --package CABGA381 --speed 8 --freq 67`, a third above clk_core's
50 MHz. `make corefront-ooc` runs seeds 1 and 2 side by side and fails unless
each one finishes routing and meets 67 MHz. `make corefront-replicas` checks
the broadcast replicas in the synthesized netlist.

## Result

Both seeds meet the target with lane placement regions (attempt 5).

```
corefront-ooc: seed 1 Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 85.52 MHz (PASS at 67.00 MHz)
corefront-ooc: seed 2 Info: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 89.06 MHz (PASS at 67.00 MHz)
Info:               DP16KD:      72/    208    34%
Info:           MULT18X18D:      96/    156    61%
Info:           TRELLIS_FF:   16757/  83640    20%
Info:         TRELLIS_COMB:   16013/  83640    19%
```

The counts include the harness described below (483 flip-flops, about 150
LUTs). The lanes themselves take 64 block RAMs, the weight store 8. Every root
bit of the broadcast tree feeds four middle registers and every middle bit
eight leaf registers:

```
replicas: u_bcast.root_flag     1 bits, registers fed per bit 4 to 4, 0 bits under 4
replicas: u_bcast.root_data    60 bits, registers fed per bit 4 to 5, 0 bits under 4
replicas: u_bcast.mid_flag      4 bits, registers fed per bit 8 to 8, 0 bits under 8
replicas: u_bcast.mid_data    240 bits, registers fed per bit 8 to 8, 0 bits under 8
replicas: drain_mid            36 bits, registers fed per bit 8 to 8, 0 bits under 8
replicas: every replica survives
```

With the keep attributes removed from a copy of `core_broadcast`, synthesis
merged the replicas (one register fed per bit) and the check failed.

| Attempt | Change | Seed 1 | Seed 2 | Outcome |
|---|---|---|---|---|
| 1 | `--out-of-context`, read-old bypass on every lane bank | 69.50 MHz placed | 66.47 MHz placed | clock routed in fabric, 85,000 arcs left after 26,000 router iterations, stopped |
| 2 | clock and reset through DCCA buffers in a wrapper | 56.04 MHz placed | 60.15 MHz placed | nextpnr aborted at the start of routing |
| 3 | no read-old bypass, DCCA on the clock only | 65.08 MHz placed | 70.18 MHz placed | same abort |
| 4 | in-context harness, clock promoted by nextpnr | 65.86 MHz placed | 72.93 MHz placed | 67,600 and 26,700 of 70,227 arcs left after 20 and 40 minutes, stopped |
| 4b | reset off the broadcast and drain data | 61.60 MHz placed | not run | 67,000 arcs left after 16 minutes, stopped |
| 5 | one placement region per lane | 85.52 MHz | 89.06 MHz | routed in about two minutes |

"Placed" figures are nextpnr's estimate before routing and do not count as
results. Dropping the read-old bypass took the lanes from 20,139 to 16,299
flip-flops and from 18,888 to 15,888 TRELLIS_COMB.

## Attempts 1 to 3: the clock off the global network

Out of context, nextpnr-ecp5 promotes no net to a global, so the clock of
20,000 flip-flops was routed in general fabric and routing made almost no
progress. A DCCA on the clock in a wrapper then made router1 abort with
`Assertion failure: it->second.pip != PipId() (router1.cc:445)` on both seeds,
with or without a DCCA on the reset. The fix places the lanes inside a small
harness instead. Its clock comes from a pin, so nextpnr promotes it as in the
full design, and each input bit of `core_lanes` is a flip-flop fed from an LFSR
while every output bit is folded into one registered output, so synthesis keeps
all the logic.

The same attempts removed the read-old bypass from the lane banks and the weight
memories. No lane reads a bin in the cycle it writes it, because a bin returns
one antenna later (at least 16 cycles), and the host and the loader never use
the same weight memory at once. A simulation check in `core_lane` flags a read
of the bin being written.

## Attempt 4: every lane spread over the die

With the clock on a global the router still ripped up about as many arcs as it
routed. The placed netlist of attempt 4b showed why: the placer had put the three multipliers
and two block RAMs of a lane in unrelated rows and columns, for example lane 7
on multipliers at (32, 34), (78, 58) and (101, 34) with its block RAMs at
(33, 82) and (35, 82), and lane 0 with block RAMs in row 70 and multipliers in
rows 10 and 34. Every lane's nets crossed the die, and router1 and router2
(26,000 overused wires after four iterations) both stalled. Taking the reset off
2,000 broadcast and drain flip-flops did not change this.

## Attempt 5: a region per lane

A pre-place script (written by `make corefront-ooc` into the build folder)
gives each lane a rectangle between a multiplier row and the block RAM row
above it: lanes 0 to 10 between y 9 and 23, 11 to 21 between y 33 and 47 in
reverse order, so every weight chain link is short, and 22 to 31 between y 57
and 71. Each rectangle is about ten columns wide and holds at least four
multiplier and four block RAM sites. The placed wire length fell from about
490,000 to 190,000 and both seeds routed. The worst path is now the
accumulator loop: block RAM clock-to-out, the 19-bit add and the saturation,
into the accumulator register.

```
clk-to-q  4.26  4.26 Source u_lanes.g_lane[12].u_lane.u_bank_a.g_no_collision.mem.0.0.DOB7
routing   0.94  5.20 Net u_lanes.g_lane[12].u_lane.bank_a_data[25] (102,46) -> (100,47)
...
setup     0.00 11.69 Source u_lanes.g_lane[12].u_lane.acc_re_TRELLIS_FF_Q_12.DI
6.39 ns logic, 5.30 ns routing
```

The full design needs the same regions. `make corefront-regions` writes the
script, the full place and route must run it with `--pre-place`, and it finds
the lane cells by the `u_lanes.g_lane[N].` part of their names wherever
`prach_core` sits. The three bands cover every multiplier site, and each
region keeps at least one multiplier and two block RAM sites free for
other units' cells, which the regions do not exclude.

The check in `make corefront-ooc` was seen to fail on attempt 3, where both
seeds aborted (`corefront-ooc: seed 1 did not finish`).

## Not checked

nextpnr 0.11.1 reports no hold analysis for these runs. The harness drives the
inputs from flip-flops placed freely, so paths into the broadcast root and the
drain request registers are not those of the full design. The correlator, the
unpacker and the core registers were not placed and routed on their own.
