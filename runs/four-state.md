# Four-state power-up run

## Release run on commit da0b196

The `four-state` stage of `make release` on commit da0b196, from a clean checkout with an empty build folder, with all release stages side by side (runs/release-1.0.md) passed in 201 s: `four_state` passed (197.3 s) and `four_state_planted_x`
caught its planted fault (188.7 s).

## Earlier runs

`make four-state` was run on commit 064d656 with Icarus Verilog 13. Each of the two runs took about 1 minute.

The chip is held in board reset for 1 us, then both PLLs lock and every domain is out of reset at
7.8 us. One register of each domain is read, SCRATCH is written and read back, and BRIDGE_STATUS
shows the SDRAM initialised at 105 us. The run ends 10 us later. The radio sends the idle lead of
`top_n16`, so no slot started and traffic was not checked.

```
four_state: rst_host_n released for 11497 cycles
four_state: rst_fh_n released for 16414 cycles
four_state: rst_sdram_n released for 16199 cycles
four_state: rst_core_n released for 5667 cycles
four_state: rst_rpt_n released for 17009 cycles
four_state: 93 signals, 0 unknown samples, 0 signals never sampled
four_state: PASS after 116.0 us
```

No X or Z was found on any of the 93 signals once each domain had been out of reset for 10 cycles.

| Signals checked | Count |
|---|---:|
| outputs of prach_top (led_n after every domain) | 18 |
| bidirectional buses at their I/O cells: output enable, and data while driven (`sd_dq`, `usb_data`, `usb_be`) | 3 |
| valid, ready, req and ack ports of the 16 instances in prach_top that have them (4 lane FIFOs, replay and report FIFOs, fh_rx, rx_ctrl, bridge_top, the three register targets, prach_core, core_trace, report_link, host_top) | 72 |

The full list with each signal's reset and clock is written to
`build/signoff/four-state/four_state/signals.tsv`.

## Check seen to fail

`four_state_planted_x` forces the report FIFO's read valid to X for 1 us at 30 us. The checker
reports it, and the X that reaches the write side of the FIFO 60 ns later:

```
30000000000 four_state: ERROR u_report_link.fifo_valid is x
30000000000 four_state: ERROR u_report_fifo.rd_valid is x
30060000000 four_state: ERROR u_core.rf_ready is x
30060000000 four_state: ERROR u_report_fifo.wr_ready is x
FATAL: four_state: FAIL
```

## Not checked

- Traffic. The first SOF of the model's stream comes at 720 us. The top-level testbench cannot be
  used for this in Icarus 13: its `case (test_name)` stops with `VVP ERROR: %cmp/u operand width
  mismatch` and falls into the no-radio branch for every test name tried (normal, drift, stalls).
- Data buses other than the three bidirectional ones are checked only as outputs.
- Signals inside the units.
