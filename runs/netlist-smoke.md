# Gate-level smoke test

`make netlist-smoke` synthesizes prach_top with `flow/synth.tcl`, keeping the core nets that the
testbench probes, writes the flat netlist, and builds it in Verilator with the board models of the
top-level testbench. The normal-traffic test on `top_n16` then runs on the netlist, its reports are
checked against the model, and all six stage files and reports.hex are compared with the model's.
Two stuck-at faults planted in the netlist must each fail a comparison.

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

The other top-level tests, toggle coverage, and timing (the netlist has no delays). The simulated
netlist carries the `keep` attribute on the 49 probed nets, which the placed netlist does not.
