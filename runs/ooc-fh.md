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

## LUT depth for the full design

In the whole-design place and route clk_fh reached only 123 to 127 MHz. Its
worst paths ran inside fh_lane, for example from the frame state through the
word decision back into a frame-state enable (10 LUTs, 8.14 ns, 5.94 ns of it
routing). Out of context the same logic passed at 229.7 MHz because its hops
are short there. In the full design each LUT level costs 0.6 to 0.9 ns with
its routing, so only cones of about five levels meet 6.67 ns.

The depth was counted by walking the synthesized netlist from flop to flop (a
LUT4 is one level, a carry chain one level at its entry) on three netlists:
the one of `make fh-ooc`, fh_rx_core synthesized with `-nowidelut` as in
flow/synth.tcl, and the fh_rx part of `make synth`. In the full netlist ABC
spends the slack that the design's longer paths give it, so wide cones came
out much deeper there than out of context:

    9 levels: frame state -> word decision -> frame-state enable
    8 levels: sorted_control -> decided, emit_start
    6 levels: trainer state -> trainer state

The fix keeps every cone narrow instead of relying on ABC:

- The header is sorted into three flags as the gearbox takes the block, so
  `header_good` and the block classes come from flops.
- The lock counters, the frame length (`data_blocks != expected_blocks`, in
  two halves) and the trainer's timer, step, tap and clean counts are compared
  a cycle early into flags. Each counter moves at most once per block or counts
  up from zero in its own state, so the flags are exact.
- The block is weighed against the frame state and the lock a cycle before the
  decision (`take_*` flags), and the CRC is compared byte by byte into four
  flags. The decision itself is then a few gates on `trained`,
  `abort_pending` and those flags.
- A data block beyond the frame length sets `long_frame` a cycle later
  through a registered `dropped` flag, the CRC is preset when the SOF word is
  taken rather than muxed into every byte step, and the decided kind is
  already KIND_ABORT when no word was decided, so the lane FIFO's `wr_ready`
  meets only an enable at the output register.
- The trainer keeps a settled flag per lane (decided or not swept) for the end
  of a measurement, and clears its timer in T_JUDGE rather than on the
  verdict.

No port changes its timing. A side-by-side Verilator bench (not committed)
drove the old and new fh_lane with the same scrambled frames, bit errors,
slips, FIFO refusals, `trained` changes and resets, and compared every output
in every cycle: 2,000,000 cycles on each of four seeds, about 2,000 SOF, 1,000
EOF, 900 abort and 300 bad-CRC words per seed, no difference. A second bench
did the same for fh_trainer on three seeds of 3,000,000 cycles with time-outs,
lanes without an eye and repeated training, again without a difference. Both
benches were seen to fail on planted faults (a lock-loss abort that ignored
data blocks, the CRC preset removed, the time-out flag a cycle late).

| Netlist | Before: deepest cone | Before: cones over 5 | After: deepest cone | After: cones over 5 |
|---|---|---|---|---|
| `make fh-ooc` (wide LUTs) | 4 | 0 | 3 | 0 |
| fh_rx_core with `-nowidelut` | 5 | 0 | 4 | 0 |
| fh_rx in `make synth` | 9 | 25 | 5 | 0 |

| `make fh-ooc` seed | Before (MHz) | Before: critical path | After (MHz) | After: critical path |
|---|---|---|---|---|
| 1 | 229.7 | 6 LUT4, payload to the CRC compare | 257.5 | trainer counter, carry chain and 2 LUT4 |
| 2 | 239.6 | 6 LUT4, payload to the CRC compare | 267.0 | trainer counter carry chain |
| 3 | 236.4 | 4 LUT4, trainer to the word decision | 261.7 | trainer counter carry chain |

The seeds were run with `make fh-ooc FH_OOC_SEED=n` (the target's default
is seed 1). fh_rx_core now uses 2,712 TRELLIS_COMB and 2,159 TRELLIS_FF out of
context, against 2,858 and 2,102 before. The eight deepest cones left in the
full netlist have five levels and all sit in the CRC byte step (32-bit CRC and
data byte into the CRC register). Registering the data byte's share of the
step a cycle ahead was tried, but it cost about 280 LUTs and 90 flip-flops in
fh_rx_core, so it was left out before its full netlist was measured.

ABC gives a different full netlist after every change anywhere in the design,
so the depth above belongs to the netlist of this commit. During the work one
intermediate netlist put the trainer's timer at six levels behind its
measurement verdict, which is why the timer is now cleared in T_JUDGE.

`make pnr` on the committed seed (1) with the netlist of this commit brought
clk_fh to 147.1 MHz, still short of 150 MHz:

    Warning: Max frequency for clock                '$glbnet$clk_fh': 147.10 MHz (FAIL at 150.01 MHz)

Its worst path no longer touches the receiver. It runs inside the write side
of lane FIFO 0 (lib_async_fifo), from the synchronized read pointer through
the Gray-to-binary decode into `rd_ptr_w`: 9 LUTs, 6.80 ns, of which 2.02 ns
logic and 4.78 ns routing. The decode is a serial XOR chain, so that file is
the next one to change. nextpnr reports only the worst path per clock, so the
margin of the receiver's own paths in the full design is not known beyond
being under 6.80 ns. Seeds 2 to 4 were not run.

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

## Receiver control in clk_sdram

The whole-design place and route of commit 64ca41a (runs/pnr-full.md) left
clk_sdram at 100.4 to 103.6 MHz against 143 MHz, and its worst path on every
seed ran nine LUTs through rx_ctrl: from the registered register port through
the address decode and the RX_CTRL write into the relock sequencer. In the
full device a clk_sdram path meets 7 ns only with about five LUT levels.
`make logic-depth` (flow/logic_depth.py) counts the LUT levels in front of
every flop of the synthesized netlist, and at commit 11977c9 it found 657
clk_sdram flops deeper than five levels, 454 of them in rx_ctrl, where the
Gray decode of the error counters fed the compare and the increment in one
cycle (ten levels) and the port decode fed the sequencer (nine).

rx_ctrl now registers the port decode (one select per readable address and
the RX_CTRL write strobe), keeps one flop per relock state, takes the
monitor's compares, restart and the end of each sequencer step from their
next values so that they cost no cycle, registers the events that drive the
relock time and counts, and decodes each error count in two steps of at most
four inputs per bit before a difference is added to the total. An access is
answered three cycles after reg_req instead of two (doc/units/fh.rst, Control
pipeline). Outside rx_ctrl, the lane FIFOs' read side keeps a filled flag, a
copy of `rd_state == R_RUN` and the pointer difference behind rd_count in
flops, bridge_top takes the lane high water in two registered steps, and the
top registers the clk_sdram trace events and the answer to unowned
addresses.

`make rx-ctrl-ooc-seeds` synthesizes rx_ctrl with `synth_ecp5 -nowidelut`,
checks that no cone is deeper than five levels, and places and routes it with
`nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 190`
on seeds 1 to 3 side by side. The before column is the rx_ctrl of commit
11977c9 through the same commands.

| Seed | Before (MHz) | After (MHz) |
|---|---|---|
| 1 | 135.30 | 267.52 |
| 2 | 143.47 | 240.67 |
| 3 | 140.49 | 283.21 |

    ERROR: Max frequency for clock 'clk_sdram': 135.30 MHz (FAIL at 190.00 MHz)
    Info: Max frequency for clock 'clk_sdram': 267.52 MHz (PASS at 190.00 MHz)

Before, the critical path of seed 1 ran from a flop of the error counters through
eight LUTs into the clock enable of the counters (7.39 ns, of which 5.55 ns
routing). After, rx_ctrl has 1,471 flops (1,189
before) and its deepest cone out of context is three levels. The target's
depth check was seen to fail on the rx_ctrl of commit 11977c9 (448 cones over
five levels, exit status 2 from make).

The unit tests of the counting tool (flow/tests/test_logic_depth.py, run by
`make pin-check`) were seen to fail on two planted faults in a copy of the
tool: the exit from a carry chain counted as no level (one test failed), and
the shallower input taken where branches join (five tests failed).

Depth of the whole-design netlist (`make synth`, then `make logic-depth`),
clk_sdram flops deeper than five LUT levels:

| Where | 11977c9 | This change |
|---|---|---|
| rx_ctrl | 454 | 0 |
| lib_async_fifo (lane FIFO read side) | 110 | 0 |
| bridge_top | 9 | 0 |
| trace_event_sender (clk_sdram side) | 8 | 0 |
| bridge_ctrl | 76 | 51 |
| total | 657 | 51 |

The 51 left are all in bridge_ctrl: 33 in the SDRAM engine block (six and
seven levels), 11 in the replay block (seven), 3 in the initialisation
timers (six), and single flops in the lane state block, the replay room test,
the release walk and the in-flight count. Outside bridge_ctrl the deepest clk_sdram cones are five levels (79
flops, in lib_async_fifo, bridge_top and rx_ctrl).

ABC maps the whole design against its deepest cone, so it can stretch a small
cone to any depth below that of the worst clk_core path. Intermediate
netlists of this work put the lane FIFO's read side at six to eight levels
behind bridge_ctrl's lane_ready, and the error counter decode at nine, although
both were three levels out of context, and a change elsewhere in the design
can move them again. `scratchpad -set abc9.D 1500` before synth_ecp5 gave an
identical netlist, because ABC drops a delay target that it cannot meet
everywhere. The counts above belong to the netlist of this commit.

Not run: the whole-design place and route, so the effect on the clk_sdram
frequency of the full device is not known. bridge_top has no out-of-context
target, because it holds bridge_ctrl and the SDRAM I/O cells.

## Lock branch order

The block lock in fh_lane now takes its good branches under `if (header_good)`,
so a header with unknown bits counts as bad in a four-state simulator
(doc/units/tb-front.rst, "Lock on unknown headers"). The logic is the same in
two states, but synthesis maps it afresh.

The two-state equivalence was proven with Yosys on fh_lane of commit 11977c9
(module renamed to fh_lane_old) against fc865ad:

    read_slang fh_lane_old.sv rtl/fh/fh_lane.sv --top fh_lane_old --top fh_lane
    proc; opt_clean; async2sync; equiv_make fh_lane_old fh_lane equiv; hierarchy -top equiv
    equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert

All 623 `$equiv` cells were proven. The same script on a copy whose locked
branch no longer raises the bad count stopped with `ERROR: Found 5 unproven
$equiv cells`. The proof is not a make target, because it needs the old file
from the history. `make fh-ooc FH_OOC_SEED=n` was run
for seeds 1 to 3 on commit fc865ad, the seeds 2 and 3 with the same nextpnr
command on the same netlist:

    Info: Max frequency for clock 'clk_fh': 260.76 MHz (PASS at 200.00 MHz)
    Info: Max frequency for clock 'clk_fh': 263.57 MHz (PASS at 200.00 MHz)
    Info: Max frequency for clock 'clk_fh': 263.02 MHz (PASS at 200.00 MHz)

| `make fh-ooc` seed | Before, commit 688b5e4 (MHz) | After, commit fc865ad (MHz) |
|---|---|---|
| 1 | 257.5 | 260.8 |
| 2 | 267.0 | 263.6 |
| 3 | 261.7 | 263.0 |

fh_rx_core uses 2,720 TRELLIS_COMB and 2,159 TRELLIS_FF, against 2,712 and
2,159 before. The LUT depth was counted with a second counter, flow/lut_depth.py (since
replaced by flow/logic_depth.py, which counts the same way), which walked
the Yosys JSON netlist from flop to flop (a LUT4 is one level, a carry chain
one level where a LUT input enters it, PFUMX and L6MUX21 none) and failed when
a cone was deeper than the limit. It was seen to fail on a 4,096-input XOR
reduction (8 levels).

| Netlist | Before: deepest clk_fh cone | Before: cones over 5 | After: deepest | After: cones over 5 |
|---|---|---|---|---|
| `make fh-ooc` | not counted with this script | | 3 | 0 |
| whole design (flow/synth.tcl, `make netlist-smoke`) | 5 | 0 | 5 | 0 |

The whole-design netlists are those that `make netlist-smoke` writes, from
commit 11977c9 (before) and from the tree of fc865ad (after). Their deepest
clk_fh cones (94 flop inputs at five levels after, 67 before) are the
synchronous clears of the lane FIFOs' write address and pointer flops, not the
receiver. The full place and route was not rerun.
