# Hold check of commit 64ca41a

The routed design of commit 64ca41a (runs/pnr-full.md) was checked for hold
on all four seeds with flow/hold_check.py, which reads the SDF that nextpnr
writes and the routed netlist. The recorded runs had no SDF, so flow/pnr.sh,
which now passes `--sdf`, was run again on the same synthesized netlist with
seeds 1 to 4. nextpnr is deterministic here: every `routed.json` is
byte-identical (`cmp`) to the recorded one, and the maximum frequencies in the
logs are the recorded ones (seed 2: clk_rpt 139.80 MHz, clk_sdram 102.06 MHz).
The figures below therefore belong to the recorded routes.

Hold is met on every seed. The worst slack inside each fabric clock is
0.359 ns on every seed, on a flop whose Q drives the M input of a flop in the
same slice (clock to Q 0.329 ns, net 0.261 ns, hold 0.231 ns, all minimum or
maximum of their SDF triples as the check takes them).

## Result

`make hold-seeds FLOW_DIR=build/pnr`, worst slack in ns with the number of
endpoints:

| Launch clock | Capture clock | Capture cells | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| clk_core | clk_core | fabric | 0.359 (41909) | 0.359 (41909) | 0.359 (41909) | 0.359 (41909) |
| clk_fh | clk_fh | I/O cell | 0.600 (12) | 0.600 (12) | 0.600 (12) | 0.600 (12) |
| clk_fh | clk_fh | fabric | 0.359 (6543) | 0.359 (6543) | 0.359 (6543) | 0.359 (6543) |
| clk_rpt | clk_rpt | I/O cell | 0.676 (6) | 0.676 (6) | 0.781 (6) | 0.616 (6) |
| clk_rpt | clk_rpt | fabric | 0.359 (1948) | 0.359 (1948) | 0.361 (1948) | 0.359 (1948) |
| clk_sdram | clk_sdram | I/O cell | 1.225 (23) | 1.320 (23) | 1.188 (23) | 1.307 (23) |
| clk_sdram | clk_sdram | fabric | 0.359 (7935) | 0.359 (7935) | 0.359 (7935) | 0.359 (7935) |
| clk_sdram_rd | clk_sdram | fabric | 3.748 (32) | 3.626 (32) | 3.626 (32) | 3.748 (32) |
| usb_clk | usb_clk | I/O cell | 1.529 (71) | 1.505 (71) | 1.603 (71) | 1.548 (71) |
| usb_clk | usb_clk | fabric | 0.359 (1414) | 0.359 (1414) | 0.359 (1414) | 0.359 (1414) |

Each seed has 59,893 checked endpoints. The I/O cell rows are the registers
of the pins: the SDRAM command and address registers, the USB registers,
the report link's ODDRX1F cells and the fronthaul IDDRX2F and DELAYF inputs.
The worst clk_fh I/O cell endpoint (0.600 ns) is an IDDRX2F DI pin, which
nextpnr times from the cell's own CLK through a 0.5 ns CLK to INDD arc,
although the data on DI comes from the pad through the DELAYF. It is a model
artifact and has no hold meaning.
clk_sdram_rd into clk_sdram has a hold requirement of -3.062 ns from the PLL A
phases (capture 14/32 of a period after clk_sdram). No path from clk_sdram
into clk_sdram_rd or clk_sdram_out was found, and eclk_fh reaches only the
IDDRX2F cells. The check took 36 to 66 s per seed with the four side by side
(two runs). The five block RAMs with an inverted clock select have it on an
unconnected port, so no falling-edge pair occurs.

From the committed seed's `hold.md`:

```
1. slack 0.359 ns, clk_fh to clk_fh, u_fh_rx.u_core.g_lane[3].u_lane.payload_LUT4_Z_4_C_TRELLIS_FF_Q_1.M:
   arrival 1.090, required 0.731 (edge 0.000 + capture clock 0.500 + hold 0.231 - common path 0.000)
| clk_sdram_rd | clk_sdram | fabric | -3.062 | 32 | 3.748 | u_bridge.dq_in_TRELLIS_FF_Q_12.M |
| clk_sdram | clk_sdram | I/O cell | 0.000 | 23 | 1.225 | u_bridge.u_cmd_pins.g_bit[19].u_buf$IOL.TXDATA0 |
```

The ten worst paths of seed 1 are all of this slice-local kind in the
receiver lanes at 0.359 ns. The worst endpoint of each clock pair on each seed
is named in that seed's `hold.md`.

## Not checked

| Class | Endpoints per seed | Reason |
|---|---|---|
| IOLOGIC.ECLK gearing | 16 | the IDDRX2F's transfer from eclk_fh to clk_fh inside the I/O cell has no arc or check in the SDF |
| TRELLIS_COMB.F write-through | 71 | no arc from a LUT RAM's write clock to its read data |

Paths between asynchronous clocks are crossings and were counted, not
checked (seed 1: 211 endpoint arrivals from clk_fh into clk_sdram, 55 from
clk_sdram into clk_fh, and 14 other pairs with 1 to 53 each). clk_core and
clk_rpt come from PLL B and were declared asynchronous as the specification's
report FIFO crossing requires. Every register clock pin is fed by a global or
edge clock buffer. PLL A's reference input reaches it from the clk25 pad
through 3.998 to 4.557 ns of routing, against 0.250 ns for PLL B, which
affects the reference jitter but not hold.

nextpnr gives each global network one delay to all its loads (0.150 ns from a
PLL output, 0.250 ns from a pin) and has no arcs through ECLKSYNCB, CLKDIVF and
TRELLIS_ECLKBUF, so the real skew of the clock networks is not in these
figures. The 0.359 ns is the margin left for it. Every I/O cell in the SDF
has a clock-to-output of 0.5 ns and checks of 0.10 ns setup and 0 ns hold on
every pin, which look like fixed values rather than device data, so the I/O
cell rows rest on them.

## Planted violations

| Input | Result |
|---|---|
| tests/cases/hold/clean.sdf (hand-written, three flops) | pass, worst slack 0.108 ns as computed by hand |
| tests/cases/hold/violation.sdf (one clock net 0.3 ns late) | exit 1, -0.192 ns at third.M |
| clean.sdf with second/CLK 3 ns late (flow/plant_sdf.py) | exit 1, -2.493 ns |
| seed 1 SDF with the clock net of its worst endpoint 3 ns late (`make hold-plant HOLD_RUN=build/pnr/seed1`) | exit 1, -2.641 ns at u_fh_rx.u_core.g_lane[3].u_lane.payload_LUT4_Z_4_C_TRELLIS_FF_Q_1.M |

flow/tests/test_hold_check.py (14 tests, all pass) also shows the check
ending with 2 on a truncated SDF, an unparsed SDF line, a missing netlist, an
unknown cell type with a clock pin and a reloaded SDF, and with 1 when a hold
value is missing from the SDF or a falling-edge capture has no period to
relate it to. It shows io_timing.py failing on a netlist without the
interface ports and on a missing netlist.

## Reloaded SDF

nextpnr can write an SDF from a routed JSON with `--no-pack --no-place
--no-route --sdf`. On a small design and on the full design this SDF differs
from the one written during place and route in the carry cells only. Sorted
line by line, seed 2 differs in 9,282 lines and nothing else:

| Arc of a carry cell in the second half of a slice | Lines | Written by place and route (ps) | Written on reload (ps) |
|---|---|---|---|
| FCI to FCO | 4,889 | 0:0:0 | 50:53:56 |
| FCI to F | 4,393 | 207:250:293 | 179:253:328 |

The reload loses each cell's position in its carry chain and times every
carry cell as the first of its slice. The check therefore ends with 2 on such
an SDF (seed 1 of the recorded runs: "carry cell
g_lane_fifo[0].u_fifo.rd_gray_inc_CCU2C_B1$CCU2_COMB1 at X3/Y42/SLICEB.K1 has
an FCI to FCO delay of 0.056 ns"). With that guard bypassed the reloaded SDF
of seed 1 gave the same per-pair worst slacks, because no worst path runs
through a carry chain.

## Interface figures

`python3 flow/io_timing.py` on the four seeds gave these routed parts.
Buffers, package, I/O register clock-to-output, the path from the pad input to
the I/O register and the DELAYF setting are not modeled by nextpnr and are
printed as not available.

| Path | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| dq write data, fabric flop clock pin to pad (ns) | 1.085 to 1.935 | 1.114 to 1.984 | 1.083 to 1.989 | 1.098 to 1.933 |
| dq output enable, fabric flop clock pin to pad (ns) | 0.653 to 1.912 | 0.653 to 1.792 | 0.653 to 1.612 | 0.653 to 1.708 |
| dq input register clock pin to clk_sdram flops (ns) | 1.067 to 1.710 | 0.944 to 1.801 | 0.944 to 1.760 | 1.067 to 1.901 |

On every seed the PLL output to I/O register clock pins is 0.150 ns
(SDRAM, report link), usb_clk pad to its I/O registers 0.250 ns, the
forwarded clock pad to the IDDRX2F ECLK 0.350 ns and to its CLK through
CLKDIVF 0.500 ns, the pad to I/O cell nets 0.050 ns and the I/O cell to pad
nets 0.100 ns. The PLL phases put clk_sdram_out 5.031 ns and clk_sdram_rd
3.062 ns after clk_sdram, as the specification's budget takes them.

## Not run

The hold check was not run on a design placed with another placer or on the
out-of-context units. The interface figures were not compared with a
datasheet, and no board or silicon measurement exists.
