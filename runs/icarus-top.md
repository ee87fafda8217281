# Whole-chip short suite in Icarus

The short top-level suite was run again in Icarus Verilog on commit 11977c9, the first run after
the trace event fix. The tests are the `_icarus` entries of tb/top/suite_top.json, the same
scenarios as the Verilator suite on the four-state simulator. The tree of 11977c9 was exported
with `git archive` into the build folder, so that later commits could not change the files under
test, and the suite was started from there as two halves of one job each, so that two tests ran
side by side:

    make tb-top-short BUILD=.../icarus-a TBTOP_ICARUS=1 TBTOP_JOBS=1 TBTOP_ONLY="top_normal_icarus ... top_unknown_test_fails_icarus"
    make tb-top-short BUILD=.../icarus-b TBTOP_ICARUS=1 TBTOP_JOBS=1 TBTOP_ONLY="top_reset_host_icarus ... top_trace_trigger_icarus"

The first half (9 tests) started at 23:42, the second half (8 tests) at 01:18, 96 minutes later,
to keep within three cores while the gate-level build ran. The machine was shared and heavily
loaded, so the times below are wall times under load.

## Results

| Test | Half | Result | Wall time (s) |
|---|---|---|---:|
| top_normal_icarus | a | passed, stage files and reports equal the model's | 1,896.8 |
| top_stalls_icarus | a | passed | 1,898.0 |
| top_crc_icarus | a | passed, 4 of 4 slots matched | 1,565.8 |
| top_clock_loss_icarus | a | passed, relock 224.2 us after the clock returned (0.45 slots), 12 of 13 received slots matched, 1 damaged, gap flagged | 3,294.7 |
| top_reset_fh_icarus | a | stopped while running, no result | |
| top_reset_sdram_icarus | a | not run | |
| top_reset_core_icarus | a | not run | |
| top_reset_rpt_icarus | a | not run | |
| top_unknown_test_fails_icarus | a | not run | |
| top_reset_host_icarus | b | passed | 1,084.1 |
| top_drift_fast_radio_icarus | b | passed | 1,009.7 |
| top_drift_slow_radio_icarus | b | passed | 1,161.9 |
| top_no_radio_icarus | b | stopped while running, no result | |
| top_bus_timeout_icarus | b | not run | |
| top_weight_swap_icarus | b | not run | |
| top_trace_events_icarus | b | not run | |
| top_trace_trigger_icarus | b | not run | |

Seven of 17 tests passed and none failed. top_trace_events_icarus, the test that
failed in the earlier run, did not run.

A passing test ran its testbench to `PASS tb_top <test>` and `check_reports: PASS`, and
top_normal_icarus also compared every stage file with the model (corr 6,144, lanes 3,072, ifft
49,152, profile 49,152, floor 192 and cand 118 records, all equal).

## State of the run

The run was stopped before it finished: both halves ended with the work that
had started them, while top_reset_fh_icarus and top_no_radio_icarus were
running, and wrote no result for those two. The eight tests behind them never
started. The table above is therefore the whole result: 7 of 17 passed, none
failed, 10 not run. top_clock_loss_icarus took 3,295 s under load against the
suite's time-out of 3,600 s per test, so top_reset_fh_icarus and
top_reset_sdram_icarus, which run the same long case, may end in a time-out on
a loaded machine; such an end is a failure of the run, not a pass.

## Not checked

The Icarus runs of the commits after 11977c9 were not made. They change fh_lane's lock branch
order, which matters only to headers with unknown bits, and the testbenches, models and
documents.
