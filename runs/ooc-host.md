# Out-of-context runs of the host units

`make host-ooc` synthesizes host_top, report_link and core_trace alone with Yosys
0.69 (`synth_ecp5 -nowidelut`) and places and routes each with nextpnr-ecp5 0.11.1
`--out-of-context` on the LFE5U-85F-8BG381, seed 1, a third above its clock.
nextpnr exits with an error when a clock misses its target, and the make target
then fails. Seeds 2 and 3 were run by hand with the same command.

nextpnr places I/O cell registers only on constrained pins, so these runs replace
lib_io_*_reg, lib_oddr_x1 and lib_lvds_out with the fabric flops of
rtl/host/ooc/io_standin.sv. The paths into and out of the I/O cells are therefore
not the ones of the full design, and are left to the full place and route.

## report_link at 200 MHz

The first run missed the target. The critical path ran from the symbol
selection registers through the whole 8b/10b encoder (table lookup, sub-block
disparity, alternate D.x.7 choice, second sub-block) into the code register,
seven LUT levels.

    ERROR: Max frequency for clock 'clk_rpt': 158.05 MHz (FAIL at 200.00 MHz)

A symbol lasts five cycles, so the encoder was split into a 6b stage and a 4b
stage, each with its own register, and symbol selection moved one phase
earlier. Every stage is still a single-cycle path, so no multicycle exception is
needed. The report link smoke bench passed unchanged afterwards.

    Info: Max frequency for clock 'clk_rpt': 217.72 MHz (PASS at 200.00 MHz)

The table gives the later run, after the link was made to answer every clk_rpt
register address.

## Results

| Unit | Clock | Target | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|---|---|
| report_link, before | clk_rpt | 200 MHz | 158.05 FAIL | | | 476 | 497 | 0 |
| report_link | clk_rpt | 200 MHz | 218.01 | 223.91 | 222.72 | 567 | 512 | 0 |
| host_top | clk_host | 133 MHz | 152.72 | 146.11 | 151.49 | 558 | 585 | 1 |
| core_trace | clk | 66.7 MHz | 140.29 | 138.01 | 139.70 | 332 | 211 | 16 |
| core_trace | clk_sdram | 190.5 MHz | 370.10 | 338.41 | 350.75 | | | |
| core_trace | clk_rpt | 200 MHz | 464.04 | 459.77 | 432.71 | | | |

Figures are routed maximum frequencies in MHz. LUT4 and FF counts are from
nextpnr's utilisation report of seed 1, except in the first row, which gives
Yosys's counts for that run.

The host_top critical path starts at the read buffer's block RAM output
(4.26 ns clock to output, no output register) and ends at the transmit word
register, 6.55 ns in all. The only clock crossings inside core_trace are the
event synchronizers, whose first flops are reached in 1.02 ns (clk_sdram) and
0.92 ns (clk_rpt) at most.

## Not checked

Out of context, nextpnr routes each clock on fabric wires. Driving the clocks
through DCCA buffers, as the full design's clock tree does, was tried for all
three units. nextpnr 0.11.1 then either stopped with an assertion in router1
(`it->second.pip != PipId()`) or, with router2, failed to route the global
(`Failed to route arc 0.0 of net 'clk_global', from X0/Y0/G_CLKO_TDCC1`), so
these runs do not show the effect of the global clock tree. Hold time is not
reported by these runs, and the full-design runs remain the reference for it.
