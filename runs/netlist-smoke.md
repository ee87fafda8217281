# Gate-level smoke test

`make netlist-smoke` was run on commit 80d085c. Yosys 0.69 synthesized prach_top with
`flow/synth.tcl` (21,780 LUT4, 29,328 TRELLIS_FF, 4,325 CCU2C, 134 DP16KD, 118 MULT18X18D) and
wrote the flat netlist, and Verilator 5.046 built it with the board models of the top-level
testbench. The normal-traffic run on `top_n16` passed and its reports equal the model's.

```
1839325000000 tb_top: 102 records received, 3 SLOT records in the model, SLOTS_PROCESSED 3
tb_top: report link receiver errors 0 (ignored during resets 0), USB model errors 0
PASS tb_top drift
- Verilator: $finish at 2ms; walltime 104.395 s; speed 17.643 us/s
check_reports: 3 model slots, 3 received, 3 matched, 0 lost, 0 incomplete groups, extra flags: damaged 0, replayed 0, gap 0
check_reports: PASS
```

| Step | Time |
|---|---:|
| synthesis | about 4 minutes |
| Verilator build of the netlist (3 threads) | 29.5 minutes |
| normal traffic, 2 ms simulated | 104 s (the RTL run takes 17 s) |

The build is too slow for the 30-minute budget, so the target as a whole misses it. Nearly all of
the build is the C++ compile of the two units that hold the cell model classes; a build with the
Yosys DP16KD, which has no behaviour, took 9.3 minutes. The block RAM model was changed from one
18,432-bit vector to 1,024 words of 18 bits (e54e7ea). A rebuild with it, on the same netlist, was
started at 18:29 and was still compiling those two units after 15 minutes, so the change did not
bring the build under budget and the rebuild did not complete. The cause of the slow compile is not
found yet.

## Causes found on the way

| Run | Symptom | Cause and fix |
|---|---|---|
| first build | Verilator stops on `Unsupported: tristate in top-level IO: 'T'` and `ASSIGNIN` on the input pins | Yosys's TRELLIS_IO compares T with z. A TRELLIS_IO model of our own drives output pads at all times; ASSIGNIN is waived for the netlist's input pins |
| first netlist run | bring-up fails: every register reads 0 (`ID: register 0000 reads 00000000`) with correct status words | DP16KD in the Yosys cell library has parameters but no behaviour, so the read buffer of the host port read 0. A DP16KD model was written (`tb/signoff/DP16KD.sv`) with its own test |
| | MULT18X18D has no Yosys model | `tb/signoff/MULT18X18D.sv` |

## Checks seen to fail

- `netlist_dp16kd_model_planted`: a changed expected value in the block RAM model test, caught
  (`ERROR wide word 1`).
- `netlist_stuck_record_bit` with bit 33 of `\u_report_link.record` held at 0 was **not** caught,
  because synthesis kept no driver or reader of that bit, so the force did nothing. The target
  now holds bit 88, whose net is a flop output with readers. That run needs the rebuild above and
  was not done, so the netlist comparison has not yet been seen to fail on a planted fault.

## Not checked

The stage files of `top_normal` (the probe points do not exist in a flat netlist), the other
top-level tests, and timing (the netlist has no delays).
