# Out-of-context place and route of the fronthaul receiver

`make fh-ooc` synthesizes `fh_rx_core` (the four lanes behind the IDDRX2F
gearing and the eye trainer) with `synth_ecp5` and places and routes it with
`nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 200
--seed 1`. The target is 200 MHz, a third above the 150 MHz of clk_fh.

The whole `fh_rx` cannot run out of context, because nextpnr refuses the lane
input cells without pins:

    ERROR: IOLOGIC functionality (DDR, DELAY, DQS, etc) can only be used with pin-constrained PIO (while processing 'g_phy[3].u_delay.u_delay').

The input cells were therefore checked separately (last section).

## Runs

The first run missed by 25 %. The frame length `24 N` had been written as a
product, which Yosys mapped to a MULT18X18D per lane, and the path from the
descrambled payload through the frame decisions into the clock enables of the
output registers was the critical one:

    Info: Max frequency for clock 'clk_fh': 134.37 MHz (FAIL at 200.00 MHz)
    ERROR: Max frequency for clock 'clk_fh': 148.74 MHz (FAIL at 200.00 MHz)

The length became `16 N + 8 N`, the block is classified and its payload
compared with the CRC one cycle after it leaves the gearbox, and the chosen
word is registered before the frame state acts on it. Blocks come nine cycles
apart, so the extra cycles cost nothing. The eye trainer then limited the
clock, with its run-length comparison, the time-out compare and the update
of the best run in one cycle. The run update moved into its own state, with
the comparison registered the cycle before:

    Info: Max frequency for clock 'clk_fh': 189.79 MHz (FAIL at 200.00 MHz)
    Info: Max frequency for clock 'clk_fh': 219.68 MHz (PASS at 200.00 MHz)

| Run | Change | Fmax clk_fh (MHz) | MULT18X18D |
|---|---|---|---|
| 1 | first version | 148.7 | 4 |
| 2 | length by shifts, staged frame checks | 179.2 | 0 |
| 3 | registered frame decision | 189.9 | 0 |
| 4 | trainer run update in its own state | 219.7 | 0 |
| 5 | SOF test on the zero fields as well | 229.7 | 0 |

Run 4 used 2,777 TRELLIS_COMB and 2,102 TRELLIS_FF, and its critical path
(4.55 ns, 1.31 ns logic and 3.24 ns routing) went from the lane state into the
clock enable of the lane output register. Run 5 uses 2,858 TRELLIS_COMB and
2,102 TRELLIS_FF. Only seed 1 was run.

Note that about 2,800 LUTs for fh_rx_core alone is above the 2,400 LUTs that the
requirements' table estimates for the receiver, before rx_ctrl is counted.
The registers were not trimmed.

## Input cells on pins

A stand-in top (not committed) held fh_clocking and fh_rx, reduced the lane
outputs to five XOR pins, and was placed with the forwarded clock on G2
(PCLKT6_1) and the lanes on J3, K2, H1 and L4 of bank 6, all with
`IO_TYPE=LVDS`. nextpnr packed each DELAYF and IDDRX2F into the IOLOGIC of
its pin and promoted eclk_fh to the bank 6 edge clock:

    Info: IOLOGIC component u_rx.g_phy[0].u_delay.u_delay connected to PIO Bel X0/Y50/PIOC
    Info: Promoted 'eclk_fh' to bank 6 ECLK0.
    Info: 	             IOLOGIC:       4/    224     1%
    Info: 	             CLKDIVF:       1/      4    25%
    Info: 	           ECLKSYNCB:       1/     10    10%

nextpnr also demands a LOCATE for every `_n` port of the top. With the `_n`
ports on the complementary pins (F1, K3, J1, K1, L5) and `IO_TYPE=LVDS`, it
accepted the pairs. This run's clock missed 200 MHz (181.8 MHz) on the
stand-in's own 130-input XOR tree to a pin at the far edge, which says
nothing about the receiver. Timing of the data pins against the forwarded
clock (the IDDRX2F capture window) was not analysed, because nextpnr does not
time the edge-clock inputs; the eye training covers it at run time.
