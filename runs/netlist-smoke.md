# Gate-level smoke test

`make netlist-smoke` runs two gate-level builds side by side, each built in Verilator with the board
models of the top-level testbench. The first synthesizes prach_top with `flow/synth.tcl`, keeping
the core nets that the testbench probes. The normal-traffic test on `top_n16` runs on that netlist,
its reports are checked against the model, and all six stage files and reports.hex are compared
with the model's. Two stuck-at faults planted in it must each fail a comparison. The second build
simulates `build/flow/prach_top.json`, the file that `make synth` writes and the place and route
flow places, with the same test. Its reports are checked and compared, and so is every stage file
whose probe nets all have a driver in that netlist. A stuck record bit planted in it must fail the
reports check.

## Run on the placed netlist, commit 17ac0cf

The tree of commit 17ac0cf holds the RTL, `rtl/gen` and `flow/synth.tcl` of commit 453c183, whose
netlist was placed on all four seeds. `make synth` wrote `build/flow/prach_top.json` (23,756 LUT4,
31,873 TRELLIS_FF, 4,590 CCU2C, 135 DP16KD, 118 MULT18X18D) in 2 minutes, and a second run of
`flow/synth.tcl` on the same tree gave a byte-equal file (MD5 20c179aa). `make netlist-smoke` then
ran with every process held to 3 cores (`taskset`) on a machine shared with other simulations, and
passed in 2,141 s. The placed build read that JSON file itself, and `cell_library.py --json` found
60,598 cells of 13 types in its Verilog, the same as in the JSON.

| Test | Result | Time |
|---|---|---:|
| netlist_placed_smoke | passed: 3 slots matched, reports.hex and ifft.hex equal the model's, five stage files left out | 98.8 s |
| netlist_placed_stuck_record_bit | caught: bit 88 of `u_report_link.record` held at 0, slot 1 differs | 96.3 s |
| netlist_smoke | passed: 3 slots matched, all seven files equal the model's | 90.8 s |
| netlist_stuck_corr_bit | caught: corr.hex, ifft.hex and profile.hex differ | 86.0 s |
| netlist_stuck_record_bit | caught: slot 1 differs | 91.1 s |
| netlist_dp16kd_model, netlist_dp16kd_model_planted | passed, and the planted fault caught | 0.0 s |
| build of the placed netlist (JSON to Verilog, Verilator with 6 jobs) | done | 1,870.9 s |
| build of the kept-net netlist (synthesis with 52 nets kept, Verilator with 6 jobs) | done | 1,962.7 s |

```
netlist_tb: stage file corr.hex left out, no driver for u_core.occ_start
netlist_tb: stage file ifft.hex compared, every probe net driven
netlist_tb: no occasion-start net, so the stop on a stream without occasions is left out
check_reports: 3 model slots, 3 received, 3 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
check_reports: PASS
compare reports.hex: 7 records match
compare ifft.hex: 49152 records match
compare: PASS 2 files, 5 left out
```

On the placed netlist ABC left 21 of the 52 probe nets without a driver. These decide which stage
files are compared:

| Stage file | Placed netlist | Probe nets without a driver |
|---|---|---|
| reports.hex | compared, and checked slot by slot | none needed |
| corr.hex | left out | `u_core.occ_start` |
| lanes.hex | left out | `u_core.bank_full`, `bank_full_desc`, `bank_full_id`, `drain_beam` |
| ifft.hex | compared, 49,152 records equal | none |
| profile.hex | left out | `u_core.u_back.u_power.out_valid` |
| floor.hex | left out | all six `u_profile.floor_*` nets |
| cand.hex | left out | `u_profile.cand_bank`, `cand_beam`, `cand_pm`, `cand_pp`, `cand_rank`, `cand_valid` |

`u_core.rst_n`, `rf_valid` and `rf_ready` have no driver either and decide no stage file. The
kept-net build still compares all six stage files, on a netlist that differs from the placed one by
the `keep` attribute on 52 nets.

Because `u_core.occ_start` has no driver, `netlist_tb.py` defines `NETLIST_NO_OCC_START` and the
testbench's stop on a stream without occasions is left out. A copy of the placed bench built
without that define stopped at 845.7 us with `FAIL tb_top normal: no occasion started 100 us after
the second SOF`, as every run on commit e2d8b12 did, although the same netlist passes with it.

The stuck record bit shows a hazard of the Verilog netlist. `write_verilog` writes
`\u_report_link.record [88]` only as `assign \u_report_link.record [88] = \u_report_link.release_delay_..._LUT4_Z_26_B [1];`
and connects the cells to the right-hand name, so a force on the record name would reach no cell.
`netlist_tb.py` now forces the net that such an assignment reads. In the kept-net netlist both
planted names are driven directly and their plants are unchanged.

```
check_reports: 3 model slots, 3 received, 2 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
check_reports: ERROR slot 1: records differ from the model (3 received, 3 expected)
check_reports: ERROR   received 10080001 06002cf8 07007f32 2d000758
check_reports: ERROR   model    10080001 07002cf8 07007f32 2d000758
```

The placed build adds about 12 minutes to the target on 3 cores, where the two Verilator C++
builds share the cores (the kept-net build's C++ step took 796 s alone and 1,488 s side by side).
Both runs were on the same 3 cores of the shared machine.

| Run on 3 cores | Time |
|---|---:|
| `make netlist-smoke-kept`, the target as it was before | 1,440 s |
| `make netlist-smoke-placed` alone (build 1,056.8 s) | 1,160 s |
| `make netlist-smoke`, both side by side | 2,141 s |

Each new check was seen to fail once on a planted fault:

| Planted fault | Check | Outcome |
|---|---|---|
| bit 88 of `u_report_link.record` held at 0 in the placed netlist | `check_reports.py` | `check_reports: FAIL 1 problems` |
| the placed netlist file missing (`placed_json` naming no file) | build of the placed netlist | `ERROR: File ... not found`, build failed, both tests failed |
| one LUT4 removed from the Verilog netlist | `cell_library.py --json` | `differ in LUT4 (23755 against 23756)` |
| a probe renamed in `core_probes.svh` (`y_bin` to `y_bin_next`) | stage table of `netlist_tb.py` | `FAIL probe nets missing from the stage table` |
| `u_ifft.out_valid` removed from a copy of the JSON | stage decision | ifft.hex left out |
| one bit changed in a copy of the model's ifft.hex | `compare.py --stages` | `compare: FAIL 1 of 2 files` |
| stage list missing, holding a `leave` line without nets, or naming no file | `compare.py --stages` | `FAIL` on each |
| placed run's comparison line missing from its log | `flow/tests/test_release_record.py` | two tests failed |

## Release run on commit da0b196

`make netlist-smoke` ran as a stage of `make release` on commit da0b196 from a clean checkout with
an empty build folder (runs/release-1.0.md), side by side with the other release stages, and
passed in 2,252 s. The build listed 49 probe nets, each kept with a driver; netlist_tb.py read 50
probe nets (the 49 and the clock).

| Test | Result | Time |
|---|---|---:|
| netlist_smoke | passed: 3 slots matched, reports and all six stage files equal the model's | 124.1 s |
| netlist_stuck_corr_bit | caught: bit 5 of `u_core.u_corr.y_re` held at 0; corr.hex (3,065 records), ifft.hex (34,403) and profile.hex (843) differ | 130.3 s |
| netlist_stuck_record_bit | caught: bit 88 of `u_report_link.record` held at 0; 0 of 3 slots match | 130.4 s |
| netlist_dp16kd_model, netlist_dp16kd_model_planted | passed, and the planted fault caught | 0.1 s |
| build of the netlist target (synthesis, Verilator build with 6 jobs) | done | 1,995.0 s |

```
check_reports: 3 model slots, 3 received, 3 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
compare corr.hex: 6144 records match
compare lanes.hex: 3072 records match
compare ifft.hex: 49152 records match
compare profile.hex: 49152 records match
compare floor.hex: 192 records match
compare cand.hex: 118 records match
compare reports.hex: 102 records match
compare: PASS 7 files
```

## Run of commit b1e1fb7

The first run after the cause below was found and fixed, from a `git archive` of commit b1e1fb7
into an empty build folder (`make netlist-smoke`), on a machine shared with the Icarus suite and a
CI run. The build listed 49 probe nets, synthesis kept each of them with a driver, and
netlist_tb.py read 50 probe nets from the netlist (the 49 and the clock).

| Test | Result | Time |
|---|---|---:|
| netlist_smoke | passed: 3 slots matched, all seven files equal the model's | 122.7 s |
| netlist_stuck_corr_bit | caught: bit 5 of `u_core.u_corr.y_re` held at 0, corr.hex, ifft.hex and profile.hex differ | 121.0 s |
| netlist_stuck_record_bit | caught: bit 88 of `u_report_link.record` held at 0, every slot's records differ | 108.4 s |
| netlist_dp16kd_model, netlist_dp16kd_model_planted | passed, and the planted fault caught | 0.1 s |
| build of the netlist target (synthesis, Verilator build with 6 jobs) | done | 1,677.3 s |

```
compare corr.hex: 6144 records match
compare lanes.hex: 3072 records match
compare ifft.hex: 49152 records match
compare profile.hex: 49152 records match
compare floor.hex: 192 records match
compare cand.hex: 118 records match
compare reports.hex: 102 records match
compare: PASS 7 files
```

## Cause of the stop on commits 9f8f0bb and e2d8b12

On commit 9f8f0bb (and the same RTL on e2d8b12) every netlist run stopped 100 us after the second
SOF with `no occasion started`, while the RTL test passed. The record of that run named the lane
FIFOs' output register and the flops with initial values as suspects and held the probe itself
to be sound. The probe was the cause:

- The stage files that the stopped run had written equalled the model's as far as they went:
  corr.hex 2,048 of 6,144 records, ifft.hex and profile.hex 3,328 of 49,152, all equal. So the core
  had started and processed the first slot.
- In the JSON netlist of that build, the bits of `u_core.occ_start` (the net behind the testbench's
  occasion counter and the slot numbers of the stage files) had no driver and no reader, nor had
  `core_events[0]` to `[8]`, `[12]`, `[13]` and `[15]`. A Yosys run of `flow/synth.tcl` stopped
  after each `synth_ecp5 -run` label showed the driver of `u_core.occ_start` present up to
  `map_luts` and gone after it: the ABC mapping left the name as a bare declaration. The probe read
  0 and the occasion counter stayed at zero.
- The netlist names that netlist_tb.py took as surviving came from the Verilog netlist's wire
  declarations, which include such bare names. 13 probe nets of that netlist had no driver, among
  them the lane drain beam and the floor and candidate fields that the earlier record put down to
  removed logic.

The fix (commit b1e1fb7): the build lists the probed core nets and synthesis keeps each of them
(`KEEP_NETS` in `flow/synth.tcl`, which the flow itself never sets), netlist_tb.py takes a probe
only if every bit of its net has a driver in the JSON netlist, and it stops the build if a listed
probe has none. Run on the netlist of e2d8b12 it stops with `netlist_tb: FAIL required probe nets
without a driver in the netlist` and names the 13 nets. The simulated netlist therefore differs
from the placed one by the `keep` attribute on 49 nets. With all probes driven, lanes.hex,
floor.hex and cand.hex are compared as well.

## Earlier runs

These runs came before the probed nets were kept. What they say about lost probes was
read from the Verilog netlist's declarations, before the cause above was known.

### Run of the stage comparison (tree of 7ec3eab)

The run was made on the tree of commit 7ec3eab (the RTL of fc865ad), with Yosys 0.69 and
Verilator 5.046. The netlist has 22,375
LUT4, 30,382 TRELLIS_FF, 4,390 CCU2C, 134 DP16KD and 118 MULT18X18D.

| Test | Result | Time |
|---|---|---:|
| netlist_smoke | passed: 102 records, 3 slots matched, corr, ifft, profile and reports equal the model's | 152.7 s |
| netlist_stuck_corr_bit | caught: bit 5 of `u_core.u_corr.y_re` held at 0, corr.hex and ifft.hex differ | 148.4 s |
| netlist_stuck_record_bit | caught: bit 88 of `u_report_link.record` held at 0, every slot's records differ | 163.0 s |
| netlist_dp16kd_model, netlist_dp16kd_model_planted | passed, and the planted fault caught | 0.1 s |
| build of the netlist target (synthesis, Verilator build with 3 jobs) | done | 3,132.8 s |

```
compare corr.hex: 6144 records match
compare ifft.hex: 49152 records match
compare profile.hex: 49152 records match
compare reports.hex: 102 records match
compare: PASS 4 files
```

```
tb_top: planted stuck-at 1'b0 on \u_core.u_corr.y_re [5]
compare corr.hex: 3065 records differ (6144 from the testbench, 6144 from the model)
compare ifft.hex: 34403 records differ (49152 from the testbench, 49152 from the model)
```

```
tb_top: planted stuck-at 1'b0 on \u_report_link.record [88]
check_reports: 3 model slots, 3 received, 0 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
check_reports: ERROR slot 0: records differ from the model (31 received, 31 expected)
```

The stuck record bit is the planted fault that had not been seen caught before. With the
comparison of the reports it now fails as it should.

The build took 52 minutes on a shared machine, against 29.5 minutes in the first run, so the target
still misses the 30-minute budget.

### Stage files of that run

The flat netlist keeps the names of the nets that survive synthesis. `tb/signoff/netlist_tb.py
--netlist` inlines the testbench's include files (core_probes.svh, trace_checks.svh) and points
every core probe at its netlist net, `u_dut.\u_core.u_corr.y_valid ` for example. A probe whose
net is gone reads zero, and the script lists it. In this run 40 probe nets were found and these were
not:

| Probe | Why it is gone | Stage file it spoils |
|---|---|---|
| `u_back.u_profile.floor_bank`, `floor_beam`, `floor_threshold` | core_back leaves these outputs of core_profile open, so synthesis removes their logic | floor.hex |
| `u_back.u_profile.cand_pm`, `cand_pp` | the same | cand.hex |
| `drain_beam`, `bank_full_id` | merged into other nets by synthesis | lanes.hex |
| `rf_valid`, `rf_ready`, `rst_n` | merged into other nets | none of the compared files (trace checks and a reset probe) |

So corr.hex, ifft.hex and profile.hex are compared, and lanes.hex, floor.hex and cand.hex are not.
The fields that remain of floor.hex (floor value) and cand.hex (cell, p0, floor) are written but not
compared, because compare.py compares whole records. The candidates still reach the reports, which
are compared.

### Fault found on the way

At commit 11977c9 the netlist build failed in Verilator with `Cannot find include file:
'trace_checks.svh'`: the testbench includes a file from tb/top, and the netlist build searches only
tb/core. Its core probes also pointed at constant stand-ins, so `occasions_started` stayed at zero
and the testbench's stop on a stream without occasions would have ended every netlist run. Both are
fixed by pointing the probes at the netlist. The earlier passing run (commit 80d085c) came before
the testbench took in trace_checks.svh (0286a83) and the stop on a stream without occasions
(ce54b52).

### Causes found in earlier runs

| Run | Symptom | Cause and fix |
|---|---|---|
| first build | Verilator stops on `Unsupported: tristate in top-level IO: 'T'` and `ASSIGNIN` on the input pins | Yosys's TRELLIS_IO compares T with z. A TRELLIS_IO model of our own drives output pads at all times; ASSIGNIN is waived for the netlist's input pins |
| first netlist run | bring-up fails: every register reads 0 (`ID: register 0000 reads 00000000`) with correct status words | DP16KD in the Yosys cell library has parameters but no behaviour, so the read buffer of the host port read 0. A DP16KD model was written (`tb/signoff/DP16KD.sv`) with its own test |
| | MULT18X18D has no Yosys model | `tb/signoff/MULT18X18D.sv` |
| stuck bit 33 | the fault on bit 33 of `\u_report_link.record` was not caught | synthesis kept no driver or reader of that bit, so the force did nothing. The target holds bit 88, whose net is a flop output with readers |

## Not checked

The other top-level tests, toggle coverage, and timing (the netlist has no delays). On the placed
netlist corr.hex, lanes.hex, profile.hex, floor.hex and cand.hex are not compared, because their
probe nets have no driver there. Those five are compared only on the kept-net build, whose netlist
carries the `keep` attribute on the 52 probed nets. The run on the placed netlist has no stop on a
stream without occasions and relies on the time-out instead.
