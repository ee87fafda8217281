# Whole-chip short suite in Icarus

## Release 1.2 RTL, commit d121626

The 21 `_icarus` tests of tb/top/suite_top.json ran from a clean clone of
commit d121626 into an empty build folder, four side by side, with an empty
HOME:

    make tb-top-short TBTOP_ICARUS=1 TBTOP_ONLY=_icarus TBTOP_JOBS=4

The seven tests of the four repairs have no Icarus variant. The same command
on commit 8014a96 had failed all 21 at start-up, with a segmentation fault of
vvp that a queue declared inside an automatic task of the release reset test
caused; dfddca0 moved that queue. All 21 passed. The run shared the machine with
`make release` of the same commit, so the wall times are times under load.

    21 passed, 0 failed

| Test | Wall time (s) |
|---|---:|
| top_normal_icarus | 730.6 |
| top_stalls_icarus | 726.9 |
| top_crc_icarus | 875.8 |
| top_clock_loss_icarus | 2,177.8 |
| top_reset_fh_icarus | 2,383.1 |
| top_reset_sdram_icarus | 2,170.4 |
| top_reset_core_icarus | 2,038.2 |
| top_reset_rpt_icarus | 1,690.0 |
| top_reset_host_icarus | 710.5 |
| top_drift_fast_radio_icarus | 700.2 |
| top_drift_slow_radio_icarus | 738.3 |
| top_no_radio_icarus | 839.5 |
| top_bus_timeout_icarus | 859.3 |
| top_weight_swap_icarus | 1,196.0 |
| top_trace_events_icarus | 900.0 |
| top_trace_trigger_icarus | 1,567.9 |
| top_unknown_test_fails_icarus | 0.8 |
| top2_stream_average_icarus | 1,174.7 |
| top2_core_reset_icarus | 2,509.4 |
| top2_skip_manual_icarus | 1,465.9 |
| top2_core_registers_icarus | 904.4 |

## Changed core, commit ae62551

The 21 `_icarus` tests of tb/top/suite_top.json, among them the four tests of
the second candidate and the two-slot floor (top2_*), ran from a `git archive`
of commit ae62551 into an empty build folder, four side by side:

    make tb-top-short TBTOP_ICARUS=1 TBTOP_ONLY=_icarus TBTOP_JOBS=4

Its RTL is that of the release 1.1 commit f59d8eb (unchanged since 453c183),
and its testbench and report check are those of the release commit but for
the placed-netlist guard of tb_top.sv, which the Icarus build does not
define. All 21 passed. The run shared the machine with `make release`, so the
wall times are times under load.

    21 passed, 0 failed

| Test | Wall time (s) |
|---|---:|
| top_normal_icarus | 887.8 |
| top_stalls_icarus | 921.0 |
| top_crc_icarus | 1,027.9 |
| top_clock_loss_icarus | 2,365.5 |
| top_reset_fh_icarus | 2,558.2 |
| top_reset_sdram_icarus | 2,423.1 |
| top_reset_core_icarus | 2,138.7 |
| top_reset_rpt_icarus | 1,843.3 |
| top_reset_host_icarus | 838.8 |
| top_drift_fast_radio_icarus | 773.6 |
| top_drift_slow_radio_icarus | 746.3 |
| top_no_radio_icarus | 942.0 |
| top_bus_timeout_icarus | 1,004.2 |
| top_weight_swap_icarus | 1,769.1 |
| top_trace_events_icarus | 1,181.4 |
| top_trace_trigger_icarus | 1,824.9 |
| top_unknown_test_fails_icarus | 1.1 (fault caught) |
| top2_stream_average_icarus | 1,501.4 |
| top2_core_reset_icarus | 2,715.3 |
| top2_skip_manual_icarus | 1,485.6 |
| top2_core_registers_icarus | 904.4 |

## Runs on commits acf6238 and 265410d

### Fault found first

On commit ba09151 every whole-chip test crashed in vvp within a second of its start, before any
output (exit code -11). gdb placed the crash in `dobject_size_compiletf` of Icarus 13's system
functions, called from `__vpiQueueVar::vpi_get` at compile clean-up: Icarus crashes on `size()`
of a queue that lives in an automatic task or function, and passes an empty queue to a function
whose argument is a queue (both seen on a ten-line case). A search over the first-parent commits
found the crash first on commit ae86323, the merge that brought in trace_checks.svh; every
Icarus run since then had crashed. Commit acf6238 makes the routines that hold or take a queue
static (long_checks.svh: long_end, max_of, min_of, mean_of; trace_checks.svh: check_merge,
trace_switch_check, trace_starved_check, check_record_times_from), clears their queues on entry,
and stops at once under Icarus in the two routines that pass queues as arguments, which only the
long runs and the trace switch run use (Verilator only).

### Results

The 17 `_icarus` tests of tb/top/suite_top.json ran from a `git archive` of commit acf6238 into an
empty build folder, six side by side:

    make tb-top-short TBTOP_ICARUS=1 TBTOP_JOBS=6 TBTOP_ONLY="<the 17 names>"

The run took 7,468 s. It shared the machine with `make release` (runs/release-1.0.md) for most of
that time, so the wall times below are times under load. Five tests that run the 25 ms case
`top_long_n16` went past the suite's wall-clock limit of 3,600 s, which is a failure of the run,
not a pass. Commit 265410d raises the limit of the Icarus tests to 10,800 s and changes nothing
else that they use; those five ran again from a `git archive` of 265410d, five side by side, on a
machine with the release run ended.

| Test | Commit | Result | Wall time (s) |
|---|---|---|---:|
| top_normal_icarus | acf6238 | passed; reports and all six stage files equal the model's | 1,900.5 |
| top_stalls_icarus | acf6238 | passed | 1,899.0 |
| top_crc_icarus | acf6238 | passed | 2,407.2 |
| top_clock_loss_icarus | acf6238 | no result, past the 3,600 s limit | |
| top_reset_fh_icarus | acf6238 | no result, past the 3,600 s limit | |
| top_reset_sdram_icarus | acf6238 | no result, past the 3,600 s limit | |
| top_reset_core_icarus | acf6238 | no result, past the 3,600 s limit | |
| top_reset_rpt_icarus | acf6238 | no result, past the 3,600 s limit | |
| top_reset_host_icarus | acf6238 | passed | 1,979.1 |
| top_drift_fast_radio_icarus | acf6238 | passed | 1,642.0 |
| top_drift_slow_radio_icarus | acf6238 | passed | 1,746.4 |
| top_no_radio_icarus | acf6238 | passed, block lock 229.4 us after the radio clock came | 1,647.9 |
| top_bus_timeout_icarus | acf6238 | passed | 1,579.0 |
| top_weight_swap_icarus | acf6238 | passed | 2,201.9 |
| top_trace_events_icarus | acf6238 | passed | 1,612.0 |
| top_trace_trigger_icarus | acf6238 | passed | 1,535.1 |
| top_unknown_test_fails_icarus | acf6238 | passed, the unknown test name stops the run | 1.0 |
| top_clock_loss_icarus | 265410d | passed; relock 227.6 us after the clock returned (0.46 slots), 12 of 13 received slots matched, 1 damaged, gap flagged | 4,685.7 |
| top_reset_fh_icarus | 265410d | passed; 14 of 15 received slots matched, 1 damaged, gap flagged | 5,155.4 |
| top_reset_sdram_icarus | 265410d | passed; 13 of 13 received slots matched | 4,745.4 |
| top_reset_core_icarus | 265410d | passed; 10 of 10 slots matched, 3 flagged as replayed | 4,309.6 |
| top_reset_rpt_icarus | 265410d | passed; 10 of 10 slots matched | 3,698.0 |

All 17 tests passed: 12 on acf6238 and the five long-case tests on 265410d, which took 3,698 to
5,155 s each with five side by side on a machine without other work. A passing test ran its
testbench to `PASS tb_top <test>` and `check_reports: PASS` with the same allowances as its
Verilator twin; top_normal_icarus also compared every stage file with the model (corr 6,144,
lanes 3,072, ifft 49,152, profile 49,152, floor 192 and cand 118 records, all equal).

## Run on commit 11977c9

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

### Results of that run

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

### State of that run

The run was stopped before it finished: both halves ended with the work that
had started them, while top_reset_fh_icarus and top_no_radio_icarus were
running, and wrote no result for those two. The eight tests behind them never
started. The table above is therefore the whole result: 7 of 17 passed, none
failed, 10 not run. top_clock_loss_icarus took 3,295 s under load against the
suite's time-out of 3,600 s per test, so top_reset_fh_icarus and
top_reset_sdram_icarus, which run the same long case, may end in a time-out on
a loaded machine; such an end is a failure of the run, not a pass.

## Not checked

The RTL and testbenches of acf6238 and 265410d are those of the release commit da0b196; 265410d
differs from da0b196 in the Icarus time limits of tb/top/suite_top.json and in documents. The long
runs, the trace switch, starved and wrap runs and the full-size slot run only in Verilator.
