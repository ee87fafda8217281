# Out-of-context place and route of the speed bridge

`make bridge-ooc` synthesizes bridge_ctrl (slot writer, ring, replay, release and
command engine) with `synth_ecp5 -nowidelut` and places and routes it with
`nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 190 --seed 1`.
`BRIDGE_OOC_SEED` picks another seed, and `make bridge-ooc-seeds` runs seeds 1 to 3
side by side from one netlist. The synthesis fails unless both metadata DP16KD
blocks carry REGMODE OUTREG. bridge_top adds the release synchronizer, eleven
registers and the SDRAM I/O cells. It was left out because its I/O buffers do not
belong in an out-of-context run, so its counters are not in these figures.

The target is 190 MHz, a third above the 142.857 MHz of clk_sdram. It is met on
all three seeds. The committed RTL (run 41) reaches 222.3, 217.7 and 216.6 MHz on
seeds 1 to 3, against 183.8, 191.5 and 187.0 MHz for run 37.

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
| 16 | read path: capture on clk_sdram_rd, READ_LATENCY 7, reset sequence (no change to the ring) | 121.91 | two carry chains in series between flops that synthesis named after st_ring_full, not traced to source lines |
| 17 | release walks one entry per cycle, 9-bit counts moved by one, index test in three registered stages, occupancy test from the replay entry | 113.51 | gap sums at the slot decision: slot number minus last SOF, plus the gap count, plus one for a dropped slot (three carry chains) |
| 18 | gap sums over the two cycles after the slot decision, close waits for them | 136.59 | read-before-column compare of the burst counter, release step, replay stop, read issue, into the engine |
| 19 | read-before-column window registered, reads held when a step may stop the replay | 129.95 | engine state through the write-burst test of the control path into the writer (8 LUTs) |
| 20 | reservation change (issue or cancel) registered before it is added | 144.40 | close decision (4 LUTs) into the stored count adder |
| 21 | counter sums formed from the registers, decisions only select | 149.75 | bin clamp compare and 12 N sum in one cycle into slot_words |
| 22 | clamp and region size in separate cycles (write and replay) | 145.24 | replayed count test, read issue, engine registers (7 LUTs) |
| 23 | reads held during a whole release (registered flag) | 149.72 | engine state, close decision, ring counters (6 LUTs) |
| 24 | close registered; a close may meet a release step | 149.77 | engine state, control-path take, writer (7 LUTs) |
| 25 | lanes in a write burst flagged from a register, every lane head judged at once | 164.15 | metadata RAM output, read bypass LUT, meta register |
| 26 | meta registered in every cycle | 156.52 | same, the bypass LUT of READ_OLD remains |
| 27 | metadata RAM without read bypass (READ_OLD 0) | 166.89 | metadata RAM output straight into a flop: 4.26 ns plus 1.73 ns of routing |
| 28 | next lane's valid and SOF fields checked a cycle early | 165.23 (seed 2: 171.44, seed 3: 166.28) | writer flop to writer flop, 6 LUTs |
| 29 | per-lane "frame goes to the ring" flags registered, control path waits a cycle after the slot decision | 174.28 | terminate cycle sum (job_last_word + 1) compared with the burst counter |
| 30 | terminate cycle stored at issue | 167.56 (seed 2: 164.23, seed 3: 170.39) | seeds 1 and 3: metadata RAM output into its flop; seed 2: writer, 6 LUTs |
| 31 | lane positions cleared in the cycle after the SOF, off the SOF decision | 167.98 (seed 2: 167.11, seed 3: 170.88) | engine state through read issue into the command address enable (6 LUTs) |
| 32 | column, terminate, precharge and last burst cycles flagged a cycle ahead | 166.72 (seed 2: 174.28, seed 3: 168.44) | seeds 1 and 2: metadata RAM output; seed 3: read length, precharge sum and compare |
| 33 | precharge cycle from a constant compare of the length, sum in parallel | 169.06 (seed 2: 168.15, seed 3: 173.46) | seeds 1 and 2: metadata RAM output into its flop; seed 3: lane burst length into the region end (5 LUTs) |
| 34 | metadata RAM output register in the DP16KD, rewind and init compares registered, round robin from masks kept with write_last | 180.73 (seed 2: 165.67, seed 3: 168.01) | seed 1: lane burst candidates through the pick into next_addr (5 LUTs); seed 2: writer control path into slot_bins enable (6 LUTs); seed 3: damaged flag into the metadata RAM write data (5 LUTs) |
| 35 | a lane that never joined the open slot no longer joins it after another lane has ended; only lanes in a frame hold the close | 182.28 (seed 2: 171.76, seed 3: 170.39) | every seed: damaged flag into the metadata RAM write data (5 LUTs) |
| 36 | writer control path in three registered steps (lane head flags, decision, action); lane_ready and the write burst pop from registers; damaged flag of a masked word registered | 184.50 (seed 2: 183.39, seed 3: 181.75) | not traced; the netlist still has 81 register inputs behind 6 LUTs, most of them the decision |
| 37 | control path in four registered steps (pick, judge, decide, act); engine issue from a registered slot-writable flag and a per-lane pick; reads held by the release a cycle early; data phase, lane positions and round-robin masks from registered flags | 183.76 (seed 2: 191.46, seed 3: 186.95) | seed 1: scheduler pick into next_len (5 LUTs); seed 2: reservation count sum into the replay sequencer; seed 3: lane_len carry chain into lane_region_end |
| 38 | judge takes the wait test, sd_dqm in its own register, replay start tested a cycle early (not committed) | 183.79 (seed 2: 179.44, seed 3: 170.07) | seed 2: scheduler pick into next_addr; seed 3: engine issue into the sd_a enable (6 LUTs) |
| 39 | none, run 37's RTL again (commit 11977c9) with a listing of every register input from the routed SDF | 183.76 (seed 2: 191.46, seed 3: 186.95) | seed 1: lane_burst_ok through the grant into next_addr and next_precharge (5 LUTs); seed 2: in-flight count through the room sum into replay_room (5 LUTs); seed 3: lane_len through the region subtraction into lane_region_end (5 LUTs) |
| 40 | grant registered before the next job's fields; engine idle and job flags in flops; replay start tested a cycle ahead; words left in the region kept per lane and for the replay; room test from one sum | 211.82 (seed 2: 212.36, seed 3: 228.05) | seed 1: release walk into the ring counters (4 LUTs); seed 2: sdram_started through the issue into the sd_a enables (4 LUTs); seed 3: replay sequencer (hold and quiet flags) through the rewind into replay_entry (4 LUTs) |
| 41 | pick selects raw head bits and the judge decodes them; replay stops a cycle after the freeing step; write mask and masked-word flag tested per lane | 222.27 (seed 2: 217.68, seed 3: 216.64) | seeds 1 and 3: in-flight count through the room sum into replay_room (3 LUTs); seed 2: engine state into the sd_a enables (4 LUTs) |

Runs 1 to 15 are those of the first version of the controller. Run 33 and run 34
were run on the same three seeds, from the logs:

```
run 33, seed 1
ERROR: Max frequency for clock 'clk': 169.06 MHz (FAIL at 190.00 MHz)
Info:   clk-to-q  4.10  4.10 Source u_meta.g_no_collision.mem.0.0.DOA17
Info:    routing  1.82  5.91 Net meta_rdata[17] (64,22) -> (63,5)
Info:                          Sink meta_TRELLIS_FF_Q_41.M

run 34, seed 1
Info:    routing  0.52  5.24 Net write_pick_valid_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_3_D[2] (50,16) -> (50,18)
Info:      setup  0.00  5.53 Source next_addr_TRELLIS_FF_Q.DI
Info: 1.29 ns logic, 4.24 ns routing
ERROR: Max frequency for clock 'clk': 180.73 MHz (FAIL at 190.00 MHz)

run 34, seed 3
Info:      logic  0.18  4.36 Source meta_wdata_LUT4_Z.F
Info:    routing  1.47  5.82 Net meta_wdata[25] (64,7) -> (69,22)
Info:      setup  0.13  5.95 Source u_meta.g_output_reg.g_block[0].u_ram.DIB7
ERROR: Max frequency for clock 'clk': 168.01 MHz (FAIL at 190.00 MHz)
```

The metadata RAM now leaves through its output register, 0.70 ns clock to output
(`IOPATH CLKB DOB9 (679:698:718)` in the SDF) against 4.25 ns without it.

| | Run 33 | Run 34 |
|---|---|---|
| Fmax, seeds 1, 2, 3 | 169.06, 168.15, 173.46 MHz | 180.73, 165.67, 168.01 MHz |
| Endpoints above 5.263 ns, seeds 1, 2, 3 | 62, 103, 64 | 10, 29, 3 |
| Worst paths | metadata RAM output into its flop (46 endpoints), engine state into the sd_a enable, inflight count through the rewind into the ring counter enables, scheduler pick into next_addr | scheduler pick into next_addr, writer control path into the slot register enables, damaged flag into the RAM write data |
| LUT4, CCU2C, flip-flops, DP16KD | 1,268, 390, 1,038, 2 | 1,348, 390, 1,014, 2 |

## Cause and fix

The ring kept its counts relative to the release pointer and changed them by
the size of a release in one cycle, so every release, close and header went
through a subtraction and a compare of 10-bit values before the next decision.
The release now walks the ring one entry per cycle, so every count moves by
one, the index test runs once in three registered stages, and the remaining
compares produce registered flags a cycle after the counts change. A release
takes one cycle per entry, which the report link's four-phase handshake hides.

The other deep paths were decisions feeding an adder in the same cycle (gap
sums, reservation count, stored count, region size, terminate cycle). Each now
has its sum formed from registers, with the decision only selecting, or is
spread over the cycles that the protocol leaves free after a slot decision.
The control path looks at the next lane's head one cycle ahead, which is safe
because only a write burst can pop that head in between and the lane is then
excluded.

The names in the critical paths come from `synth_ecp5`'s automatic naming, so
each path from run 17 on was traced through the source lines that Yosys keeps on
flops and carry cells. LUTs carry no source line, so their function is inferred.

## Run 34: the metadata RAM and the paths behind it

The endpoint counts come from a listing of every register input of the routed
netlist, computed from nextpnr's SDF (`BRIDGE_OOC_OUTPUTS="--sdf routed.sdf"`),
because the nextpnr report names only the worst path. Register names were traced
through the always block that Yosys keeps on each flop. In run 33, 46 of the 62
failing endpoints of seed 1 were the metadata word, and the rest were the engine's
command address enable (init count compares and the issue decision, 6 LUTs), the
ring counter enables through the rewind (12-bit zero test of the in-flight count
and the quiet counter compare, 6 LUTs) and the scheduler pick (5 LUTs).

lib_ram_1clk got OUTPUT_REG. With it, synthesis instantiates DP16KD blocks in the
512 x 36 mode with REGMODE_A and REGMODE_B set to OUTREG and OCE tied high, and the
model registers the read word once more in every cycle. The `meta` flop after the
RAM was removed, since the output register holds exactly what it held (the word
read in the last idle cycle, one cycle later), so the replay sequencer's cycles and
the ports are unchanged. `make bridge-ram-check` synthesizes the cell at the
bridge's size, checks the parameter in the netlist, and runs the netlist on the
gate-level DP16KD model against the RTL model for 4,000 cycles of random traffic
(4,001 words equal). A netlist built without the register is planted and caught
(3,015 of 4,001 words differ). A copy of the DP16KD model that ignores OUTREG was
also caught by hand, with the same count.

The rewind's quiet and in-flight tests, and the init step compares, are now flops
that hold exactly the old compare (quiet == 1,024, inflight == 0, init_count equal
to each step's value), so their decisions fall on the same cycles. The round robin
keeps, with write_last, a mask of the lanes ahead of each lane, and the grant is a
single masking step. These paths no longer appear among the failing endpoints.

## Runs 36 to 38: the writer control path from the lane heads

In the whole design the worst clk_sdram path ran from the lane FIFO's output
register (the head word) through the writer's control decision into lane_ready and
back into the FIFO's read count, about 10 LUTs, most of them spent on routing:

```
clk-to-q 0.40 g_lane_fifo[3].u_fifo.out_word[0]_TRELLIS_FF_Q_66.Q
...
setup 0.00 u_bridge.u_ctrl.lane_region_end[1]_..._TRELLIS_FF_Q_1.DI
10.84 ns, 2.89 ns logic, 7.95 ns routing
```

Out of context the same decision was short enough, because its hops are short
there. The depth was counted on the synthesized netlists with a script that walks
LUT4 cells from register to register (a carry chain counts as one level). In the
whole design abc9 trades depth for area up to its own critical delay, so a cone
with many inputs grows there even when it is shallow out of context. The fix
therefore keeps every cone of the control path small rather than only short.

The control path now serves a lane in four registered steps. The pick registers
the lane's head kind, the EOF check, the lane state and whether the lane is in or
about to get a write burst. The judge classifies the head against the slot. The
decide step gates the judgment with a hold for any event of the last cycles that
the judgment could not see (an open in the last four cycles, a lane's end in the
last two, a close in the last three, a missing lane just found, a clock loss),
and registers one-hot pops and the slot actions, which the act step applies. A
head is still the same word three cycles after its pick, because the lane FIFO's
output stage holds it until it is popped, and only the lane's own turn and a write
burst of that lane can pop it. lane_ready is now one LUT from registers, and a
write burst pops its lane on the head's kind alone. The engine takes its write
issue from a slot-writable flag formed a cycle ahead from the events that change
it, reads are held by the release a cycle early, and the data phase, the lane
positions and the round-robin masks come from registers.

Run 38 moved three more tests into registers. It lost on seeds 2 and 3 out of
context and left 16 register inputs at 7 LUTs in the whole design, so it was not
committed.

| | Run 35 | Run 37 |
|---|---|---|
| Fmax, seeds 1, 2, 3 | 182.28, 171.76, 170.39 MHz | 183.76, 191.46, 186.95 MHz |
| LUT levels out of context, register to register | 6 (73 inputs at 6) | 6 (7 inputs at 6) |
| LUT levels out of context, lane_data to lane_ready | 6 | 1 |
| LUT levels in the whole-design netlist, from the lane heads | 11 | 6 (1 input at 6) |
| LUT levels in the whole-design netlist, paths to or from bridge_ctrl registers | 10 | 7 (2 inputs at 7) |
| LUT4, CCU2C, flip-flops, DP16KD | 1,359, 390, 1,015, 2 | 1,327, 394, 1,074, 2 |

The benches pass with it: `make tb-bridge` 60 passed, `make tb-bridge-full`
14 passed (replay FIFO high water 2,030 words, lane FIFO 97 and 110 with the SDRAM
throttled, core stalls at most 2 and 4 cycles), `make tb-bridge-plant` 2 of 2 and
`make tb-bridge-ring-plant` 22 of 22 planted faults caught.

## Runs 39 to 41: the scheduler, the engine issue and the replay side

Run 39 placed run 37's netlist again on seeds 1 to 3 with `BRIDGE_OOC_OUTPUTS="--sdf
routed.sdf --write routed.json"` and gave the same figures. Every register input was
then listed with its routed arrival and the number of LUTs on its deepest cone, from
the SDF's interconnect and cell delays (a carry chain counts as one level). The
listing agrees with nextpnr on the worst path of each seed (5.442, 5.223 and
5.349 ns). The script that walks the SDF is not in the repository, and its depth
count was checked against a walk of the synthesized netlist, which gives the same
maximum on every run. Register names in the netlist are automatic, so endpoints
were traced through the always block that Yosys keeps on each flop.

```
run 39, seed 1
Info:   clk-to-q  0.40  0.40 Source write_grant_LUT4_Z_3_D_LUT4_Z_B_TRELLIS_FF_Q_1_DI_...
Info:      setup  0.00  5.44 Source sdram_started_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_DI_1_Q_...
Info: 1.29 ns logic, 4.15 ns routing
ERROR: Max frequency for clock 'clk': 183.76 MHz (FAIL at 190.00 MHz)

run 39, seed 3
Info:   clk-to-q  0.40  0.40 Source lane_len[3]_TRELLIS_FF_Q_6_DI_CCU2C_S0_CIN_CCU2C_COUT_S1_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.35 Source lane_region_end[3]_TRELLIS_FF_Q.DI
ERROR: Max frequency for clock 'clk': 186.95 MHz (FAIL at 190.00 MHz)
```

In run 39, 114 register inputs had a cone of five or six LUTs, the same on every
seed. They fell into six groups: the scheduler's grant into next_addr, next_len,
next_precharge and the per-lane issue flags; the engine's issue decision into the
enables of sd_a and sd_ba, with eng_state decoded from its recoded flops on the
way (six levels); the replay start test into the replay state; the in-flight count
through two adders into its zero test and through two more into the room test;
the subtraction of the lane position from the region size into lane_len (through
the flops' synchronous set) and lane_region_end; and the release and rewind
into the ring counters.

The fixes, in run 40, were these:

- The round robin's grant is registered, and the next job's fields are an and-or
  of the registered grant a cycle later. A read is next only when no write is, so
  the issue needs no priority between them. A burst can be issued one cycle later
  than before, and a lane that follows its own burst waits three idle cycles
  instead of two.
- eng_idle, job_write_active and read_job_active are flops beside eng_state, so
  write_issue and read_issue are one LUT each. The read checks only core_in_reset
  live, because next_read already held the replay's data state a cycle earlier
  and only a core reset ends that state in the next cycle. A simulation check
  compares the flags with eng_state in every cycle.
- The replay start is tested in an idle cycle into a register. The room test of
  the header keeps one word more (2,045 words in the FIFO at most).
- The in-flight zero test reads the count a cycle later, and the room test is one
  sum against a constant. The room test now keeps 65 words free rather than 64,
  because a word in the push register has left the in-flight count and is not yet
  in rp_count. The old test could admit a burst with one word too few when the
  core stalls with the FIFO near full. No bench hit that case.
- Each lane and the replay keep the words left in the region beside the
  position, so a burst's length and the region end are bit tests.

Run 41 moved the pick's head decode into the judge (the pick selects raw bits),
ended the replay state a cycle after the freeing release step, and wrote the
write mask and the masked-word flag as a test of each lane. Reads are held
during a whole release, so the later stop issues nothing in between.

| | Run 39 (commit 11977c9) | Run 40 (commit 298e30d) | Run 41 (commit dea0a60) |
|---|---|---|---|
| Fmax, seed 1 | 183.76 MHz | 211.82 MHz | 222.27 MHz |
| Fmax, seed 2 | 191.46 MHz | 212.36 MHz | 217.68 MHz |
| Fmax, seed 3 | 186.95 MHz | 228.05 MHz | 216.64 MHz |
| Register inputs above 5.263 ns, seeds 1, 2, 3 | 3, 0, 2 | 0, 0, 0 | 0, 0, 0 |
| Register inputs above 4.5 ns, seeds 1, 2, 3 | 121, 124, 95 | 3, 4, 0 | 0, 6, 1 |
| Deepest cone, LUT levels (register inputs at that depth) | 6 (7) | 5 (10) | 5 (25) |
| Register inputs at five or six levels | 114 | 10 | 25 |
| LUT4, CCU2C, flip-flops, DP16KD | 1,327, 394, 1,074, 2 | 1,435, 385, 1,205, 2 | 1,436, 385, 1,207, 2 |

```
run 41, seed 1
Info:   clk-to-q  0.40  0.40 Source inflight_next_CCU2C_S1_B0_TRELLIS_FF_Q.Q
Info:      setup  0.00  4.50 Source read_issue_LUT4_Z_A_TRELLIS_FF_Q_DI_LUT4_Z_A_TRELLIS_FF_Q.DI
Info: 2.16 ns logic, 2.33 ns routing
Info: Max frequency for clock 'clk': 222.27 MHz (PASS at 190.00 MHz)

run 41, seed 2
Info:      setup  0.00  4.59 Source sd_a_TRELLIS_FF_Q_11.CE
Info: 1.12 ns logic, 3.48 ns routing
Info: Max frequency for clock 'clk': 217.68 MHz (PASS at 190.00 MHz)
```

The worst paths of run 41 are the room test (in-flight count through one carry
chain and a compare, 3 LUTs) and the engine's command enables (4 LUTs). Run 41
has more inputs at five levels than run 40, because abc maps the engine block
differently. On seed 1 they are nine inputs of the ring counters (the replay
pointer after a rewind or a release step), 15 of the engine (command code, init
counter and job fields) and one burst cycle flag.

The whole design was synthesized with each version (flow/synth.tcl, not placed),
and the cones into bridge_ctrl's flops were counted in the flattened netlist.
The deepest ones start at the lane FIFOs' read state, two LUTs inside the FIFO
before lane_valid.

| Cones into bridge_ctrl flops, whole-design netlist | Commit 11977c9 | Commit 298e30d | Commit dea0a60 |
|---|---|---|---|
| at 8 LUT levels | 2 | 0 | 0 |
| at 7 | 9 | 2 | 1 |
| at 6 | 97 | 2 | 6 |
| at 5 | 70 | 109 | 66 |

In commit dea0a60 the input at seven levels is the masked-word flag of a write
burst and the six at six are the write mask and pick registers, all from
lane_valid.

The benches pass on commit dea0a60: `make tb-bridge` 60 passed, and `make
tb-bridge-full` 14 passed. Against commit 11977c9 run in the same session, the
replay FIFO high water is 2,028 words (2,030 before) as built and 2,025 (2,026)
throttled, the lane FIFO 98 (98) and 110 (110), the core stalls at most 2 (2) and
5 (4) cycles against the budget of 17,850, and the share of SDRAM cycles that
carry data is unchanged (69.1 % and 66.3 %). The SDRAM model was seen to catch a
timing fault planted in copies of bridge_ctrl on the short capture case: tRCD of
2 cycles (175 violations, "tRCD: WRITE 14000 ps after activate"), tWR of 1 (144,
"tWR: bank 2 precharged 7000 ps after write data"), tRP of 2 (102, "tRP: ACTIVE
14000 ps after precharge") and, on the full case, no refresh at all ("9
refreshes owed"). A copy whose eng_idle stays set through a refresh made the
engine flag check report 6,732 errors. `make tb-bridge-plant` caught 2 of 2 and
`make tb-bridge-ring-plant` 22 of 22 planted faults, every sed line of the plants
still matching. The whole-chip test top_reset_sdram passed (`make tb-top-short
TBTOP_ONLY=top_reset_sdram`), and `make bridge-reset-plant` caught its planted
copy (a write burst wrapped from column 511 to 0, and tRAS max).

## What is left

190 MHz is met on all three seeds with at least 26 MHz to spare. The deepest
cones left are at five LUT levels: the ring counters after a rewind or a release
step, and the engine's command code, counters and job fields. In the whole-design
netlist the cones from the lane FIFOs' read state through lane_valid reach six
and seven levels, two of them inside the FIFO.

A REFRESH_INTERVAL above 2,047 wraps the 11-bit refresh timer and shortens the
interval instead. A planted interval of 2,400 cycles was therefore not caught, and
the refresh plant above removes the refresh instead.

Not checked: a place and route of the whole design with this RTL (only its
synthesis was counted), hold, the clk_sdram_rd to clk_sdram transfer of the read
data (3.94 ns by the budget), `make netlist-smoke` on the whole design, the
Murphi models after this change (they model the ring's order and stalls, not
these register steps), and the top-level suite beyond top_reset_sdram.
bridge_top's lane high-water compare reaches 8 LUTs in the whole-design netlist
and was not changed.

## Lane FIFO read port: output register and a shallow pop

The whole design of commit 3d1f3e4, placed on four seeds, reached 159.4,
141.5, 133.7 and 138.6 MHz at clk_sdram against 143 MHz. Every worst path sat
between the lane FIFOs and bridge_ctrl. On seeds 1 and 2 it was the lane
FIFO's DP16KD read data straight into the output stage:

```
clk-to-q 4.26 g_lane_fifo[0].u_fifo.u_ram.mem.0.0 DOB15
routing  2.59 -> g_lane_fifo[0].u_fifo.rd_state_..._LUT4.C
logic    0.18
routing  0.03 -> g_lane_fifo[0].u_fifo.out_word[0]_TRELLIS_FF_Q_65.DI
```

On seeds 3 and 4 it ran from a bridge_ctrl register through five LUTs at
(13,50), (20,36), (11,40) and (11,44), one of them in the sd_dqm cone, into
the clock enable of out_word[0] in lane FIFO 1. The logic-depth report of that
netlist listed 8 clk_sdram endpoints deeper than five levels, 7 of them in
lib_async_fifo.

The fix has three parts. lib_ram_2clk and lib_async_fifo take OUTPUT_REG, and
the lane FIFOs set it, so the RAM output leaves through the DP16KD output
register. The word then lands a cycle after its pop, and the stage grows to
three words and asks for a word only while it holds, with the word in flight,
fewer than three. The room for that test is a register, so the pop is one LUT
of registers. The stage counts are formed for a cycle with and without a pop
and rd_ready only selects. Each stage enable is one LUT of rd_ready, out_count
and the landing flag, which relies on out_filled being out_count != 0 in
R_RUN. bridge_ctrl is unchanged, and its lane_ready is already one LUT of
act_pop, burst_lane and the head's kind.

`make bridge-ooc-seeds` on bridge_ctrl gives 222.27, 217.68 and 216.64 MHz on
seeds 1 to 3, the same as run 41, since bridge_ctrl did not change. The report
FIFO was left as it is. In the four routed runs of commit 3d1f3e4 its RAM
output goes straight into the out_word[0] flops with no LUT between, and
arrives 5.64 to 5.98 ns after the clk_rpt edge against 6.67 ns (slack 0.69 to
1.03 ns). Every failing clk_rpt path of those runs lies in u_report_link.

| Whole-design netlist, clk_sdram | 3d1f3e4 | main 745fd58 | this change |
|---|---|---|---|
| endpoints deeper than 5 levels | 8 | 27 | 13 |
| of them in lib_async_fifo | 7 | 0 | 3 |
| of them in bridge_ctrl or bridge_top | 1 | 27 | 10 |
| deepest out_word clock enable | 5 | 4 | 3 |
| deepest out_word data input | not listed | not listed | 4 |
| deepest lane FIFO RAM output to a flop | 1 LUT, 4.26 ns clock to out | same | DP16KD output register |

The 3d1f3e4 column is read from its own logic-depth report. The other two are
`make synth` and `make logic-depth` of this session, the main column on an
export of main at 745fd58. The RTL of the bridge, the library and the top level
is the same in 3d1f3e4 and 745fd58, so the change from 8 to 27 comes from ABC
alone. The whole design goes through a single ABC run, which recovers area on
every path shorter than the deepest one in the design, so a cone of few inputs
can still come out six or seven LUTs deep. In this netlist the three lane FIFO
endpoints over five are the empty flag and the stage counts, six levels from
the crossed hold through the pop. The bridge ones are the engine's init flags
(7), replay_entry after a release (6), a write grant from the lane 3 head (6)
and two register decodes of bridge_top (6).

The benches agree with the register in place. `make tb-bridge` gives 60
passed and `make tb-bridge-full` 14 passed. In tb-bridge-full the replay FIFO
high water is 2,029 as built and 2,025 throttled, the lane FIFO 98 and 110, the
core stalls at most 2 and 5 cycles against the budget of 17,850, and 69.1 % and
66.3 % of SDRAM cycles carry data, exactly as on main run in the same session.
`make lib-check` runs the FIFO bench with OUTPUT_REG 0 and 1 and catches 8
planted faults, three of them in the new path (the output register's word
dropped, the RAM built without the register behind a stage that expects it,
and a stage that counts a pop while it is empty, which the one-LUT enables
rely on never happening). The first of the three is caught only by the
bench's time-out. `make lib-ram-2clk-check` asserts
REGMODE_B OUTREG on the mapped DP16KD and compares the netlist with the model
on two clocks, and its copy without the register fails both.

`make crossings-pack` on this netlist passes for structure (584 crossing pins
in 35 rows), with the lane FIFO RAMs read on CLKB. `make tb-top-short
TBTOP_JOBS=4` ended 1 passed, 21 failed, because the top-level bench does not
compile: tb/top/usb_checks.svh and tb/top/long_checks.svh both declare `plant`,
and tb/top/trace_checks.svh and long_checks.svh both declare SLOTS_ABORTED. An
export of main at 745fd58 fails the same way, so no top-level test has run with
this change.

Not checked: a place and route of the whole design with this RTL, so the
figures above are LUT levels and not routed delays; hold; the clock that
nextpnr assigns to the DOA half of a 36-bit DP16KD read through port B's
output register, which the DP16KD model of tb/signoff assumes is CLKB; and the
logic-depth target of no clk_sdram endpoint over five levels, which is missed
by 13.
