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

## LUT levels of clk_rpt and usb_clk (commits d134953 to 803f0cd)

In the whole-design place and route of commit 64ca41a (runs/pnr-full.md)
clk_rpt reached 139.8 to 157.1 MHz against 150, and usb_clk 115.3 to 122.4 MHz
against 100. Routing was 70 to 85 % of every path, and the worst paths had eight
LUT levels (the report link's release delay and symbol phase) and seven (the
host access address into the host read data register). Out of context the same
logic passed, because its hops are short there.

flow/lut_depth.py (since merged into flow/logic_depth.py, which `make host-depth`
now runs) counted the LUT levels from register to register of one clock
in a synthesized netlist (a carry chain counts once, where data enters it) and
lists every cone, not only the worst. On the whole-design netlist of commit
11977c9 (`make synth`, Yosys 0.69) it found:

    clk_rpt: 2,024 register inputs, 119 above five levels, the deepest nine
      9 levels: u_report_link.release_delay (report_link.sv:216) -> sequencer flops (report_link.sv:216)
      6 levels: u_report_fifo.rd_state -> u_report_link.record[*] CE, rel_req
    usb_clk: 1,435 register inputs, 53 above five levels, the deepest eight
      8 levels: u_host.acc_addr[10] -> u_host.acc_rdata[5]
      7 levels: u_host.acc_addr[15] -> read buffer write enable
      6 levels: u_host.acc_addr[15] -> rb_core_req, host register enables

The logic was not changed in function. Each decision that fed a wide cone is
now taken a cycle ahead into a flip-flop:

- The report link counts its five symbol phases one-hot and decides the step
  of the next symbol (load, byte, CRC byte, end, idle, release due) in phase 0
  into one flag each, which act in phase 1. The 8b/10b sub-blocks and their
  disparity flags are looked up a phase before the running disparity is
  applied, the flags by value rather than counted from the looked-up code, and
  the CRC byte step is split into two registered halves.
- fifo_ready of the link is a flop that rises at most every second cycle and
  depends on flops only, and a word taken passes a one-word inbox before the
  record buffer. The register port decodes its address in a cycle of its own,
  so reg_ack comes two cycles after reg_req.
- The host port decodes the address of an access in the two cycles after the
  parser starts it, into the target select and the host register select, and
  answers host registers from a registered copy. The selected target's ack is
  registered, the timeout flag and the last-index comparisons are flops, the
  parser reads its word from a register refilled a cycle after a pop, and the
  read buffer uses the block RAM's output register (lib_ram_1clk OUTPUT_REG),
  which removes the 4.26 ns clock to output from the path into tx_word.

The release handshake keeps its protocol. rel_req rises with rel_index held, two
symbols after the K29.7 of a SLOT record was chosen, and falls after rel_ack, as
before.

Whole-design netlist, LUT levels per register input (`make host-depth-full`):

| Clock | Commit | Inputs | 4 | 5 | 6 | 7 | 8 | 9 |
|---|---|---|---|---|---|---|---|---|
| clk_rpt | 11977c9 | 2,024 | 387 | 152 | 105 | 1 | 7 | 6 |
| clk_rpt | b266409 | 2,373 | 118 | 11 | 0 | 0 | 0 | 0 |
| clk_rpt | 803f0cd | 2,373 | 152 | 14 | 0 | 0 | 0 | 0 |
| usb_clk | 11977c9 | 1,435 | 82 | 137 | 40 | 12 | 1 | 0 |
| usb_clk | b266409 | 1,539 | 48 | 3 | 2 | 0 | 0 | 0 |
| usb_clk | 803f0cd | 1,541 | 47 | 2 | 0 | 0 | 0 | 0 |

The two usb_clk inputs at six levels on b266409 were the receive count (count,
not empty, refill, count); commit 803f0cd decides the refill a cycle ahead. On
803f0cd twelve of the fourteen clk_rpt inputs at five levels lie inside the
report FIFO's read side (lib_async_fifo: rd_state through rd_valid and the pop
into the output stage and the block RAM read address), which this work did not
change. The other two are the report link's CRC feedback (crc_mix into
crc_stepped, a nine-input XOR per bit that ABC shares between bits). The two
usb_clk inputs at five levels run from the register bus ack synchronizer
through the access engine into acc_start and acc_decode. Every clk_rpt and
usb_clk cone is five LUT levels or fewer, and most are four or fewer.

Out of context (`make host-ooc-seeds`, nextpnr-ecp5 0.11.1, one thread per
seed, three seeds side by side; `make host-depth` on the same netlists):

| Unit | Commit | Target | Seed 1 | Seed 2 | Seed 3 | Deepest cone | LUT4 | FF | DP16KD |
|---|---|---|---|---|---|---|---|---|---|
| report_link | 11977c9 | 200 MHz | 199.32 FAIL | 212.04 | 208.81 | 5 | 562 | 513 | 0 |
| report_link | 803f0cd | 200 MHz | 330.91 | 269.91 | 281.77 | 3 | 566 | 652 | 0 |
| host_top | 11977c9 | 133 MHz | 152.72 | 146.11 | 151.49 | 6 | 580 | 585 | 1 |
| host_top | 803f0cd | 133 MHz | 266.10 | 287.11 | 280.03 | 3 | 588 | 633 | 1 |

LUT4 and FF are nextpnr's TRELLIS_COMB and TRELLIS_FF counts on seed 1. The
report_link figures of the earlier table (218 to 224 MHz) predate commit
64ca41a; the same target on commit 11977c9 misses 200 MHz on seed 1. The worst
paths on 11977c9 were the release delay into the record buffer enables (five
LUTs, 5.02 ns, seed 1) and the read buffer's block RAM output into tx_word (4.26
ns clock to output, 6.84 ns, seed 2). On 803f0cd they are the frame end flag into
the CRC enables (two LUTs, 3.70 ns, report_link seed 2) and the access decode
into the USB flag register enables (three LUTs, 3.76 ns, host_top seed 1).

`make host-depth` fails on the netlists of commit 11977c9 (report_link: 310
inputs above four levels), which is how the check was seen to fail. Its own
tests (flow/tests/test_lut_depth.py) plant a chain above the limit, a carry
chain, an unknown cell type and a clock with no registers; with the comparison
made `>=` or the carry counted per cell, the tests failed as they should.

## Whole design, commit 803f0cd

The netlist of 803f0cd was placed and routed with flow/pnr.sh
(`--timing-allow-fail`, as in runs/pnr-full.md) on seeds 1, 2 and 3 side by
side. Seeds 2 and 3 routed. Seed 1 stayed in the static placer's strict
legalisation (41,802 cells, 9.9 % of the logic overlapping) and was stopped
after about 18 minutes with nothing printed, the stall already listed in the
README. Maximum frequency after routing, in MHz:

| Clock | Target | 64ca41a seed 2 | 803f0cd seed 2 | 64ca41a seed 3 | 803f0cd seed 3 |
|---|---|---|---|---|---|
| clk_rpt | 150 | 139.8, fail | 171.4, pass | 157.1, pass | 164.6, pass |
| clk_host (usb_clk) | 100 | 116.0, pass | 127.4, pass | 119.9, pass | 121.9, pass |
| clk_fh | 150 | 171.2 | 189.1 | 179.4 | 177.3 |
| clk_sdram | 143 | 102.1, fail | 91.4, fail | 100.4, fail | 96.8, fail |
| clk_core | 50 | 69.6 | 70.9 | 73.1 | 71.8 |

```
Info: Max frequency for clock               '$glbnet$clk_rpt': 171.41 MHz (PASS at 150.01 MHz)
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 127.36 MHz (PASS at 100.00 MHz)
```

The worst clk_rpt path of seed 2 is no longer in the report link: it is the
clk_rpt reset from its synchronizer into a trace event sender's toggle flop (one
LUT, 5.83 ns, 4.97 ns of it routing). On seed 3 it is the report FIFO's read
state into its block RAM read address inside lib_async_fifo (five LUTs, 6.08
ns). The worst usb_clk path on both seeds ends at the usb_data enable registers
in the I/O cells (four LUTs, 7.85 and 8.20 ns, 6.6 to 7.0 ns routing), because
one enable decision fans out to 36 pins along the top edge. clk_sdram moved
from 100.4 to 103.6 MHz to 91.4 to 96.8 MHz; this work did not touch its logic,
and the change is that of a different placement.

`make crossings` passes on seed 2 (584 crossing pins in 35 rows, the host's
read data now captured by target_rdata), and flow/check_io_regs.py passes on
seed 2 with its new preset rule: the three USB strobes carry OUTREG.REGSET SET
and the 36 usb_data and usb_be pins TSREG.REGSET SET, with GSR enabled.

### Not checked

Seed 1, the committed seed, did not finish placement, so the committed seed has
no routed figures for this commit. Only two seeds routed, against the four that
a release needs. Hold is not analysed. ABC spends slack in the whole-design
netlist, so its cones come out deeper than out of context (usb_clk: four levels
out of context, six in the whole design on b266409), and only the whole-design
count is the reference. That the preset registers really start high after
configuration rests on the device's global set/reset; no device was loaded.
