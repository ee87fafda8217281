# Out-of-context place and route of the speed bridge

`make bridge-ooc` synthesizes bridge_ctrl (slot writer, ring, replay, release and
command engine) with `synth_ecp5 -nowidelut` and places and routes it with
`nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 190 --seed 1`.
bridge_top adds the release synchronizer, eleven registers and the SDRAM I/O cells;
it was left out because its I/O buffers do not belong in an out-of-context run,
so its counters are not in these figures.

The target is 190 MHz, a third above the 142.857 MHz of clk_sdram. It is not met.
The best run reaches 121.9 MHz, which is also below the real clock, so bridge_ctrl
does not yet close in the full design either.

## Runs

| Run | Change before the run | Fmax (MHz) | Critical path |
|---|---|---|---|
| 1 | first netlist | 80.06 | metadata block RAM output (4.26 ns clock to output) through the bin clamp and a multiplier (12 N mapped to a MULT18X18D) into replay_words |
| 2 | 12 N by shifts, metadata registered after the RAM | 88.02 | lane burst test (count against length) through the round robin into the ring counters |
| 3 | burst candidates and replay room registered | 91.32 | occupancy test of the entry being read into the in-flight count |
| 4 | release split into distance, check and apply stages, occupancy test registered | 103.99 | gap sums of the SOF path |
| 5 | gap sums one cycle after the SOF | 107.46 | scheduler pick into the ACTIVE command fields |
| 6 | next job chosen a cycle ahead | 110.22 | pick into the precharge cycle sum |
| 7 | precharge cycle kept per lane, second settle cycle for replay | 114.13 | burst cycle counter compares (14-bit counter shared with init) |
| 8 | 7-bit burst counter, registered data phase and end cycles | 112.88 | lane count compare into the burst candidates |
| 9 | count test registered | 116.29 | ring distance and compare of the read occupancy test |
| 10 | distance registered a cycle earlier | 114.22 | region end sum of the lane position |
| 11 | region end and next position registered | 116.39 | stored count update on release |
| 12 | new stored count prepared before the release is applied | 116.51 | region end compare shared with the length subtractor |
| 13 | region end from the remaining words | 121.94 | stored, replayed and mark counters: compares and updates, 23 cells |
| 14 | ring full, replay pending, above-mark and entries-in-use flags registered | 121.46 | header and close decisions into the stored and replayed sums |
| 15 | redundant write-issue term dropped from the close | 117.19 | release precompute: stored, replayed and mark minus the distance, two carry chains in one stage |

Run 13, from the log:

```
Info: 	              DP16KD:       2/    208     0%
Info: 	          MULT18X18D:       0/    156     0%
Info: 	          TRELLIS_FF:    1058/  83640     1%
Info: 	        TRELLIS_COMB:    2448/  83640     2%
ERROR: Max frequency for clock 'clk': 121.94 MHz (FAIL at 190.00 MHz)
Info:   clk-to-q  0.40  0.40 Source st_ring_full_..._TRELLIS_FF_Q.Q
Info:      setup  0.00  8.20 Source st_ring_full_..._TRELLIS_FF_Q.DI
```

Synthesis gives 1,276 LUT4, 421 CCU2C, 1,058 flip-flops and 2 DP16KD (the
metadata RAM, 512 x 46).

## Cause and what is left

Most of the slack went into single-cycle arithmetic that feeds a decision in the
same cycle: a RAM output into a multiplier, ring distances into compares, sums
into the command engine. Each step above moved one such chain a cycle earlier,
where the protocol leaves room (the engine is busy for at least nine cycles after
every issue, and a release is frozen across its stages).

The remaining paths are in the ring counters. Runs 13 to 15 move between
117 and 122 MHz as the placement changes, with the critical path in the 10-bit
counter arithmetic: the release stage that subtracts the distance plus one from
the stored, replayed and mark counts, and the sums that follow a header or a
close. The next step is to split the release precompute over two cycles (the
counters are frozen during a release, so this costs one cycle per release) and
to prepare the incremented counts a cycle ahead. Neither has been made or run.
The committed RTL is that of run 15.

Not checked: the full design with bridge_top and its I/O cells, other seeds, hold.
