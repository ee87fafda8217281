# RTL line coverage

## Release run on commit d121626

The `coverage` stage of `make release` on commit d121626 (runs/release-1.2.md),
from a clean clone with an empty build folder, passed in 1,312 s under the load
of the other release stages and the Icarus suite. It covers the four repairs
and their tests (the core pause case and the seven new short top-level tests).

```
coverage: PASS line coverage 97.6 % (3747 of 3841), target 90.0 %
```

| Unit | Lines hit | Lines | Coverage |
|---|---:|---:|---:|
| rtl/bridge | 824 | 838 | 98.3 % |
| rtl/core | 1483 | 1548 | 95.8 % |
| rtl/fh | 518 | 519 | 99.8 % |
| rtl/host | 622 | 635 | 98.0 % |
| rtl/lib | 259 | 260 | 99.6 % |
| rtl/tech | 5 | 5 | 100.0 % |
| rtl/top | 36 | 36 | 100.0 % |
| total | 3747 | 3841 | 97.6 % |

## Release run on commit da0b196

The `coverage` stage of `make release` on commit da0b196, from a clean checkout with an empty build folder, with all release stages side by side (runs/release-1.0.md) passed in 879 s with the same result as the run of commit e2d8b12 below: its
coverage table (build/signoff/coverage/coverage.md) is byte-equal to that run's.

```
coverage: PASS line coverage 96.7 % (3328 of 3440), target 90.0 %
```

## Commit e2d8b12

`make coverage` was run on commit e2d8b12 from a clean checkout with an empty
build folder, in about 15 minutes next to the long runs and the place and
route. Every run passed: the five core cases with their four tests each (20)
and the 22 tests of the short top-level suite, 42 in all.

```
coverage: PASS line coverage 96.7 % (3328 of 3440), target 90.0 %
```

| Unit | Lines hit | Lines | Coverage |
|---|---:|---:|---:|
| rtl/bridge | 789 | 814 | 96.9 % |
| rtl/core | 1191 | 1255 | 94.9 % |
| rtl/fh | 501 | 507 | 98.8 % |
| rtl/host | 591 | 607 | 97.4 % |
| rtl/lib | 215 | 216 | 99.5 % |
| rtl/tech | 5 | 5 | 100.0 % |
| rtl/top | 36 | 36 | 100.0 % |
| total | 3328 | 3440 | 96.7 % |

No unit and no file is below 80 %. Files below 90 %: bridge_top.sv,
core_back_bf.sv and core_back_twiddle.sv 86.5 %, core_unpack.sv 86.2 %.
core_trace.sv is at 98.9 %. The long runs (`make tb-top-stream`,
`tb-top-burst`, `tb-top-switch`) and the wrapped trace ring (`make
tb-top-long`) are not part of this figure. Toggle coverage was not collected.

## Earlier runs

`make coverage COVERAGE_JOBS=2` was run on commit 80d085c in about 12 minutes, next to a gate-level build. Verilator 5.046 with
`--coverage-line`, files under `rtl/` without `rtl/lib/sim/`. Every run passed: the five core cases
with their four tests each (20) and the 15 tests of the short top-level suite, 35 in all.

```
coverage: PASS line coverage 93.5 % (2771 of 2964), target 90.0 %
```

The 90 % target is met. Lines are those that carry a Verilator coverage point. Toggle coverage was not
collected.

| Unit | Lines hit | Lines | Coverage |
|---|---:|---:|---:|
| rtl/bridge | 616 | 647 | 95.2 % |
| rtl/core | 1137 | 1235 | 92.1 % |
| rtl/fh | 395 | 433 | 91.2 % |
| rtl/host | 476 | 501 | 95.0 % |
| rtl/lib | 125 | 126 | 99.2 % |
| rtl/tech | 3 | 3 | 100.0 % |
| rtl/top | 19 | 19 | 100.0 % |
| total | 2771 | 2964 | 93.5 % |

Files below 90 %: core_trace.sv 52.6 %, rx_ctrl.sv 84.9 %, core_back_bf.sv and
core_back_twiddle.sv 86.5 %, core_unpack.sv 87.3 %, bridge_top.sv 88.4 %. The per-file table is
written to `build/signoff/coverage/coverage.md`.

The first run, on commit 41b0e48 with 3 cores, took about 7 minutes and gave 2766 of 2959 lines. The
five added lines are in rtl/lib/lib_async_fifo.sv and are all reached.

## Largest unreached blocks

| Block | Lines | Why no CI test reaches it |
|---|---:|---|
| rtl/core/core_trace.sv:113-137, 198-210 | 31 | trace capture is never armed or configured; its registers are not in the interface document and no test uses them |
| rtl/core/core_merge.sv:491-508 | 13 | SLOT record of a skipped slot |
| rtl/core/core_unpack.sv:219-235 | 13 | skip of a slot whose bin count is not accepted (`bins_ok` low); every case has valid bin counts |
| rtl/fh/rx_ctrl.sv:164-173, 200-206 | 17 | receiver held by the host (RX_CTRL enable cleared) and retrain requests; no test disables the receiver or asks for a retrain |
| rtl/bridge/bridge_ctrl.sv:428-440, 385-388, 448-451 | 16 | framing faults: SOF inside a frame, lanes without a frame, gap after a dropped slot; top_crc flips line bits only |
| rtl/host/report_link.sv:121-127 | 6 | `encode_data` is never called; the encoder uses `encode_6b` and `encode_4b` directly, so this function is dead code |
| saturation branches in core_back_bf.sv:56-61, core_back_twiddle.sv:90-95, core_correlator.sv:160-165, core_lane.sv:112-117 | 20 | no case drives an overflow |

## Check seen to fail

The report step with a target above the measured figure, and with an lcov file that holds no RTL line:

```
$ tb/signoff/coverage.py report build/signoff/coverage/merged.info --target 95 --sources ...
coverage: FAIL line coverage 93.5 % (2766 of 2959) below the target of 95.0 %      (exit 1, on the first run)
$ tb/signoff/coverage.py report empty.info --sources rtl/top/prach_top.sv
coverage: FAIL no RTL lines in empty.info                                          (exit 1)
```

## core_trace after the trace and USB reset tests

The table above predates the trace tests, so core_trace was measured again on the committed
testbench with the top-level tests alone (no core cases, which do not hold core_trace). The
coverage build was `tb/signoff/coverage.py run` with `--coverage-line`, 3 jobs, on the short suite
and top_trace_wrap. Verilator writes no coverage file when a run ends in `$fatal`, so
top_trace_switch, top_trace_starved, top_usb_power_up and top_trace_wrap were run once more on a
coverage build whose final check ends with `$finish` after its FAIL line. That copy of tb_top.sv was
not committed, and the stimulus and checks were the same.

| Tests | core_trace lines | All RTL lines (top-level tests only) |
|---|---:|---:|
| the 16 simulations of the short suite before the new tests | 76 of 78, 97.4 % | 3053 of 3185, 95.9 % |
| with top_trace_switch, top_trace_starved, top_usb_power_up, top_usb_host_reset | 76 of 78, 97.4 % | 3057 of 3185, 96.0 % |
| with top_trace_wrap as well | 77 of 78, 98.7 % | 3058 of 3185, 96.0 % |

The wrapped ring reaches line 125 (the wrapped flag). Line 133, the stop at once when TRACE_POST
is 0, is reached by no test. The four short tests add three lines in bridge_ctrl.sv and one in
core_regs.sv, and top_trace_wrap adds only line 125.
