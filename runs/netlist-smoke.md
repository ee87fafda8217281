# Gate-level smoke test

`make netlist-smoke` synthesizes prach_top with `flow/synth.tcl`, writes the flat netlist, and
builds it in Verilator with the board models of the top-level testbench. The normal-traffic test
on `top_n16` then runs on the netlist, its reports are checked against the model, and the stage
files whose nets survive synthesis are compared with the model's. Two stuck-at faults planted in
the netlist must each fail a comparison.

## Run of commit 9f8f0bb

On commit e2d8b12 the netlist bench did not build: the monitors that the long
runs and the trace tests keep on RTL nets (lane and replay streams, report
FIFO writes, the clk_sdram and clk_rpt trace events) had reached it, and
netlist_tb.py stopped with `FAIL references into the chip remain`. Commit
9f8f0bb puts those monitors into NETLIST_SIM blocks, which netlist_tb.py
leaves out. The run on 9f8f0bb then built (about 35 minutes), but all three
netlist runs stopped at the same check, 100 us after the second SOF, with no
occasion started in the core:

```
[845945000000] %Fatal: tb_top.sv:2524: Assertion failed in tb_top.unnamedblk76: FAIL tb_top normal: no occasion started 100 us after the second SOF
[1/5] netlist_smoke FAILED, exit code 1 (51.7 s)
[2/5] netlist_stuck_corr_bit FAILED, no line 'compare: FAIL' (50.6 s)
[3/5] netlist_stuck_record_bit FAILED, no line 'check_reports: FAIL' (56.4 s)
[4/5] netlist_dp16kd_model PASS, passed (0.1 s)
[5/5] netlist_dp16kd_model_planted PASS, fault caught (0.0 s)
```

The receiver reached block lock before the first SOF and the radio streams
ran to their end, so the netlist stops between the lane FIFOs and the core.
The same test passes in RTL simulation on the same commit (top_normal in
`make tb-top-short`). The probe of the occasion start reads a netlist net that
an assign drives from the core's event vector, so the probe itself is not the
suspect. The cause was not found. Candidates, none checked: the lane FIFOs now
read through the DP16KD output register, whose gate-level model
(tb/signoff/DP16KD.sv) was not run against that mode in this bench, and the
flip-flops that now start from an initial value (the dq enable flops and the
USB preset registers). The gate-level smoke test is therefore failing on this
commit and stays in the release stages as a failure.

## Run of the stage comparison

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

## Stage files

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

## Fault found on the way

At commit 11977c9 the netlist build failed in Verilator with `Cannot find include file:
'trace_checks.svh'`: the testbench includes a file from tb/top, and the netlist build searches only
tb/core. Its core probes also pointed at constant stand-ins, so `occasions_started` stayed at zero
and the testbench's stop on a stream without occasions would have ended every netlist run. Both are
fixed by pointing the probes at the netlist. The earlier passing run (commit 80d085c) came before
the testbench took in trace_checks.svh (0286a83) and the stop on a stream without occasions
(ce54b52).

## Causes found in earlier runs

| Run | Symptom | Cause and fix |
|---|---|---|
| first build | Verilator stops on `Unsupported: tristate in top-level IO: 'T'` and `ASSIGNIN` on the input pins | Yosys's TRELLIS_IO compares T with z. A TRELLIS_IO model of our own drives output pads at all times; ASSIGNIN is waived for the netlist's input pins |
| first netlist run | bring-up fails: every register reads 0 (`ID: register 0000 reads 00000000`) with correct status words | DP16KD in the Yosys cell library has parameters but no behaviour, so the read buffer of the host port read 0. A DP16KD model was written (`tb/signoff/DP16KD.sv`) with its own test |
| | MULT18X18D has no Yosys model | `tb/signoff/MULT18X18D.sv` |
| stuck bit 33 | the fault on bit 33 of `\u_report_link.record` was not caught | synthesis kept no driver or reader of that bit, so the force did nothing. The target holds bit 88, whose net is a flop output with readers |

## Not checked

The other top-level tests, lanes.hex, floor.hex and cand.hex (above), toggle coverage, and timing
(the netlist has no delays). The Verilator build time was not reduced.
