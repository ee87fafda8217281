# Utilisation per unit

## Commit 453c183: the placed design

`make utilisation-units` on commit 453c183, the netlist placed in
runs/pnr-closure.md, again from a `git archive` copy. Against commit 90fc17f
only two rows moved: the host port, register bus and report link from 1,577
to 1,615 LUT4 equivalents with the host port's unaligned-address refusal and
the TRACE_CTRL check before trace reads, and the speed bridge from 2,759 to
2,821 with the saturating REFRESH_INTERVAL. The fronthaul receiver reads
3,775. The total with the hierarchy kept is 35,897 LUT4 equivalents and 32,858
flip-flops; the flattened, placed build uses 32,968 and 31,873 (8.9 % fewer
LUT4 equivalents). Every other row equals the table below.

## Commit 90fc17f: the change against release 1.0

`make utilisation-units` was run on commit 90fc17f from a `git archive` copy
with an empty build folder (so its closing line could not name the commit).
With the hierarchy kept:

| Unit | LUT4 equivalents | Flip-flops | DP16KD | MULT18X18D | Estimate LUTs | Estimate RAMs | Estimate mults |
|---|---|---|---|---|---|---|---|
| Fronthaul receiver (4 lanes) | 3,780 | 3,810 | 0 | 0 | 2,400 | 4 | 0 |
| Speed bridge, SDRAM controller | 2,759 | 1,664 | 2 | 0 | 4,200 | 4 | 0 |
| Root generator, correlator, staging | 1,601 | 3,660 | 10 | 4 | 2,800 | 66 | 3 |
| Beam lanes (32) | 14,816 | 13,839 | 64 | 96 | 17,600 | 16 | 96 |
| Beam IFFT and power | 5,859 | 3,842 | 6 | 14 | 3,800 | 6 | 12 |
| Profile store, noise floor, peak search | 1,144 | 1,114 | 25 | 2 | 5,200 | 33 | 2 |
| Beam merge, angle and delay estimator | 1,724 | 931 | 2 | 2 | 4,600 | 2 | 2 |
| Host port, register bus, report link | 1,577 | 1,816 | 1 | 0 | 3,600 | 3 | 0 |
| Trace capture | 488 | 339 | 16 | 0 | 4,000 | 16 | 0 |
| Crossing FIFOs (lane, replay, report) | 1,973 | 1,778 | 9 | 0 | | | |
| Clocking, reset synchronizers, glue | 81 | 33 | 0 | 0 | | | |
| Total | 35,802 | 32,826 | 135 | 118 | 48,200 | 150 | 115 |

The flattened build uses 32,857 LUT4 equivalents and 31,795 flip-flops.

| Unit | Release 1.0 (da0b196) | Commit 90fc17f | Growth | Allowed (a tenth of the estimate) |
|---|---|---|---|---|
| Profile store, noise floor, peak search | 448 | 1,144 | +696 | about 520, not met |
| Beam merge, angle and delay estimator | 1,488 | 1,724 | +236 | about 460, met |
| Beam IFFT and power | 5,484 | 5,859 | +375 | |

The IFFT and power row holds core_back's own cells, so the per-bank settings,
the automatic W(N), G(N) and s(N) tables and the two-slot tags count there,
with the power shifter in core_power. The profile unit's growth comes from the
scan's comparators, the floor sum, the 64-entry R_C table (about 100 LUT4),
the operand multiplexers of the shared multiplier and the end stage; its
first RTL measured 1,273 and its second 1,149 (doc/units/core-back.rst,
"Budget of the change"). The host row grew by 55 with the three new core
registers' read multiplexer counted in the register decode. Nothing was padded
or trimmed.


## Release run on commit da0b196

The `utilisation-units` stage of `make release` on commit da0b196, from a clean checkout with an empty build folder, with all release stages side by side (runs/release-1.0.md) passed in 241 s. Its table (build/units/utilisation_units.md)
is byte-equal to the one of commit e2d8b12 below, so the figures below are those of the release.

## Commit e2d8b12

`make utilisation-units` was run on commit e2d8b12 from a clean checkout with
an empty build folder. The method is the one described under commit de257c0
below. With the hierarchy kept:

| Unit | LUT4 equivalents | Flip-flops | DP16KD | MULT18X18D | Estimate LUTs | Estimate RAMs | Estimate mults |
|---|---|---|---|---|---|---|---|
| Fronthaul receiver (4 lanes) | 3,774 | 3,810 | 0 | 0 | 2,400 | 4 | 0 |
| Speed bridge, SDRAM controller | 2,759 | 1,664 | 2 | 0 | 4,200 | 4 | 0 |
| Root generator, correlator, staging | 1,600 | 3,660 | 10 | 4 | 2,800 | 66 | 3 |
| Beam lanes (32) | 14,816 | 13,839 | 64 | 96 | 17,600 | 16 | 96 |
| Beam IFFT and power | 5,484 | 3,648 | 6 | 14 | 3,800 | 6 | 12 |
| Profile store, noise floor, peak search | 448 | 530 | 24 | 2 | 5,200 | 33 | 2 |
| Beam merge, angle and delay estimator | 1,488 | 1,154 | 2 | 2 | 4,600 | 2 | 2 |
| Host port, register bus, report link | 1,522 | 1,782 | 1 | 0 | 3,600 | 3 | 0 |
| Trace capture | 488 | 339 | 16 | 0 | 4,000 | 16 | 0 |
| Crossing FIFOs (lane, replay, report) | 1,973 | 1,778 | 9 | 0 | | | |
| Clocking, reset synchronizers, glue | 81 | 33 | 0 | 0 | | | |
| Total | 34,433 | 32,237 | 134 | 118 | 48,200 | 150 | 115 |

| Cell | Hierarchy kept | Flattened | Change |
|---|---|---|---|
| LUT4 equivalents | 34,433 | 31,514 | +9.3 % |
| LUT4 | 24,039 | 22,620 | +6.3 % |
| CCU2C | 5,181 | 4,431 | +16.9 % |
| Flip-flops | 32,237 | 31,443 | +2.5 % |
| DP16KD | 134 | 134 | +0.0 % |
| MULT18X18D | 118 | 118 | +0.0 % |

Against commit 64ca41a the receiver control now counts in the fronthaul row
with its registered port decode and copy stages (3,810 flip-flops against
3,358), the lane FIFOs gained their output register stage (1,973 LUT4
equivalents against 1,653), and the trace and host rows follow their register
changes. The fronthaul receiver (3,774 against 2,400) and the beam IFFT and
power unit (5,484 against 3,800) are above the requirements' estimates;
nothing was padded or trimmed. The flattened build that is placed and routed
uses 31,514 LUT4 equivalents and 31,443 flip-flops.

## Commit de257c0

`make utilisation-units` was run at commit de257c0. Its RTL is that of commit
64ca41a (nothing under rtl/ changed between them), so the flattened figures
below equal those of runs/pnr-full.md. Yosys 0.69 synthesized prach_top twice:
once flattened as in `make synth` (flow/synth.tcl), and once with the
hierarchy kept (flow/synth_units.tcl, `read_slang --keep-hierarchy` and
`synth_ecp5 -nowidelut -noflatten`, 319 s). flow/utilisation_units.py walks
the kept netlist from the top, adds up the cells of every instance, and gives
each instance path to the first unit whose pattern matches it. It stops when
an instance belongs to no unit, and when its sums differ from the totals that
Yosys prints for the same run.

    utilisation_units: 250 instances below prach_top
    utilisation_units: instance sums equal the Yosys totals of build/units/synth_units.log

LUT4 equivalents are LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4, as in
flow/utilisation.py. The estimates are those of the requirements' table.

## Hierarchy kept

| Unit | LUT4 equivalents | Flip-flops | DP16KD | MULT18X18D | Estimate LUTs | Estimate RAMs | Estimate mults |
|---|---|---|---|---|---|---|---|
| Fronthaul receiver (4 lanes) | 3,842 | 3,358 | 0 | 0 | 2,400 | 4 | 0 |
| Speed bridge, SDRAM controller | 2,734 | 1,504 | 2 | 0 | 4,200 | 4 | 0 |
| Root generator, correlator, staging | 1,606 | 3,657 | 10 | 4 | 2,800 | 66 | 3 |
| Beam lanes (32) | 14,816 | 13,839 | 64 | 96 | 17,600 | 16 | 96 |
| Beam IFFT and power | 5,484 | 3,648 | 6 | 14 | 3,800 | 6 | 12 |
| Profile store, noise floor, peak search | 448 | 530 | 24 | 2 | 5,200 | 33 | 2 |
| Beam merge, angle and delay estimator | 1,486 | 1,154 | 2 | 2 | 4,600 | 2 | 2 |
| Host port, register bus, report link | 1,538 | 1,595 | 1 | 0 | 3,600 | 3 | 0 |
| Trace capture | 393 | 290 | 16 | 0 | 4,000 | 16 | 0 |
| Crossing FIFOs (lane, replay, report) | 1,653 | 1,548 | 9 | 0 | | | |
| Clocking, reset synchronizers, glue | 83 | 31 | 0 | 0 | | | |
| Total | 34,083 | 31,154 | 134 | 118 | 48,200 | 150 | 115 |

The instances of each row are:

| Unit | Instances |
|---|---|
| Fronthaul receiver (4 lanes) | u_fh_rx (lanes, trainer, DELAYF and IDDRX2F cells: 2,483 LUT4 equivalents), u_fh_clocking (7), u_rx_ctrl (receiver control and relock sequencer on clk_sdram: 1,352) |
| Speed bridge, SDRAM controller | u_bridge (u_ctrl 2,155, pins and the rest 579), u_sd_clk |
| Root generator, correlator, staging | u_core.u_corr (1,018), u_core.u_unpack (253), u_core.u_lanes.u_bcast (3 LUT4 equivalents, 2,264 flip-flops), u_core.u_lanes.u_weights (332, 8 DP16KD) |
| Beam lanes (32) | u_core.u_lanes.g_lane[0..31] (14,304), the lane array's own logic u_core.u_lanes (512) |
| Beam IFFT and power | u_core.u_back.u_ifft (4,343), u_core.u_back.u_power (65), the back end's own event queue, drain sequencer and record logic u_core.u_back (1,076) |
| Profile store, noise floor, peak search | u_core.u_back.u_profile with u_peak |
| Beam merge, angle and delay estimator | u_core.u_back.u_merge with its divider |
| Host port, register bus, report link | u_host (567), u_report_link (551), the three register targets u_sdram_target, u_core_target and u_rpt_target (120), the core registers u_core.u_regs (301) |
| Trace capture | u_trace with its event senders |
| Crossing FIFOs (lane, replay, report) | g_lane_fifo[0..3].u_fifo (1,076, 4 DP16KD), u_replay_fifo (310, 4 DP16KD), u_report_fifo (267, 1 DP16KD) |
| Clocking, reset synchronizers, glue | prach_top's own cells, prach_core's own cells, u_pll_a, u_pll_b, the five domain reset synchronizers, u_core_reset_sd, u_fh_reset_sd |

`make utilisation-units` prints every instance with its own counts after the
tables, in build/units/utilisation_units.md.

## Against the flattened build

| Cell | Hierarchy kept | Flattened | Change |
|---|---|---|---|
| LUT4 equivalents | 34,083 | 31,157 | +9.4 % |
| LUT4 | 23,809 | 22,339 | +6.6 % |
| CCU2C | 5,121 | 4,393 | +16.6 % |
| TRELLIS_DPR16X4 | 8 | 8 | +0.0 % |
| Flip-flops | 31,154 | 30,382 | +2.5 % |
| DP16KD | 134 | 134 | +0.0 % |
| MULT18X18D | 118 | 118 | +0.0 % |

The hard blocks are the same. Keeping the hierarchy adds 2,926 LUT4
equivalents and 772 flip-flops, because constants and unused outputs no
longer cross a port, so logic that the flattened build removes stays in, and
ABC maps each module alone. Every one of the 39 lib_sync2 and lib_reset_sync
instances, for example, carries its own reset inverter (one LUT4 each). A
unit's kept figure is therefore its share of a somewhat larger netlist.

In the flattened netlist every mapped cell is named after a net beside it,
and `make utilisation-units` also counts that netlist by the instance part of
each name. Its sums are exactly the build's 31,157 LUT4 equivalents and 30,382
flip-flops, but a cell at a unit boundary goes to the unit whose net gave it
its name. The two squares of core_power, for example, are named after the
IFFT output nets (u_core.u_back.u_ifft.g_stage[3].u_bf2.out_re) that feed
them. Cells named after a top-level net, mostly pll_a_lock (248) and the
register bus requests rb_sd_req and rb_core_req (112), land in the glue row,
which grows to 290.

| Unit (flattened, by cell name) | LUT4 equivalents | Flip-flops | DP16KD | MULT18X18D |
|---|---|---|---|---|
| Fronthaul receiver (4 lanes) | 3,773 | 3,283 | 0 | 0 |
| Speed bridge, SDRAM controller | 3,199 | 1,613 | 2 | 0 |
| Root generator, correlator, staging | 1,775 | 3,734 | 10 | 4 |
| Beam lanes (32) | 13,324 | 13,713 | 64 | 96 |
| Beam IFFT and power | 4,748 | 3,445 | 6 | 14 |
| Profile store, noise floor, peak search | 707 | 669 | 24 | 2 |
| Beam merge, angle and delay estimator | 1,157 | 906 | 2 | 2 |
| Host port, register bus, report link | 981 | 1,207 | 1 | 0 |
| Trace capture | 343 | 243 | 16 | 0 |
| Crossing FIFOs (lane, replay, report) | 860 | 1,337 | 9 | 0 |
| Clocking, reset synchronizers, glue | 290 | 232 | 0 | 0 |
| Total | 31,157 | 30,382 | 134 | 118 |

## Against the estimates

The design is 34,083 LUT4 equivalents with the hierarchy kept and 31,157
flattened, against 48,200 estimated. Nothing was added or removed to meet an
estimate. Three units are above their estimates:

- The fronthaul receiver (3,842 against 2,400) includes its clk_sdram control
  (1,352), which runs on clk_sdram beside the bridge. Counted with the bridge
  instead, the receiver is 2,490 and the bridge 4,086.
- The IFFT and power row (5,484 against 3,800) includes the back end's own
  event queue, drain sequencer and record logic (1,076). It holds 14
  multipliers against 12, the twiddle multipliers of three stages (12) and the
  two squares of the power stage.
- The beam lanes use 64 block RAMs against 16, and the root generator,
  correlator and staging 10 against 66, because the antenna-major sample order
  keeps the accumulation in the lanes' banks and needs no staging transpose.

The profile store and peak search (448 against 5,200), the merge (1,486
against 4,600), the host port (1,538 against 3,600) and the trace (393 against
4,000) are far below theirs. The estimate gives the receiver four block
RAMs, and the four lane FIFO memories are counted in the FIFO row here.

## Runs and checks

A second run of `make utilisation-units` from an empty build folder at commit
6707e1f redid both syntheses (292 s for the kept one) and printed the same
tables, line for line.

The first run used `synth_ecp5 -noflatten` alone. read_slang had already
inlined every module except the bridge, the host port and their
bidirectional pin wrappers, so prach_top itself held 20,333 LUT4, and that run
gave no per-unit figures.
`--keep-hierarchy` (marked experimental in read_slang's help) elaborates every
instance into a module of its own and ran without error.

The checks were seen to fail: a copy of the script without the trace rule
stopped with `instances that map to no unit: u_trace (core_trace$prach_top.u_trace), ...`,
and the flattened log given as `--stat-log` stopped with
`instance sums differ from the Yosys totals ... LUT4 23809 against 22339`.
flow/tests/test_utilisation_units.py checks both cases, the counts by cell
name and a log without statistics on small netlists.

Not checked: the per-unit figures were not compared with nextpnr's packed or
placed counts, and the kept netlist was neither placed nor routed. The unit
patterns follow the instance names of this commit, and a renamed or new
instance stops the script until a pattern is added. Other RTL is changing, so
the table must be rerun at the release with `make utilisation-units`, which
prints the commit that it ran on.
