Testbenches and board models
============================

The detector is checked at three levels against the bit-exact model. The core
testbench drives prach_core alone with the model's replay stream and compares
every stage with the model's files. The top-level testbench puts the whole chip
on a simulated board (radio, SDRAM, USB FIFO bridge, report link receiver) and
compares the reports that leave the chip. The board models are checked first on
their own and against the host port and report link RTL.

Every test prints its progress, ends with ``PASS <name>`` or a ``FAIL`` line and
exits with a non-zero code when it fails. The suite runner counts a test as
passed only when it exits with 0, prints its pass line and prints no ``ERROR``
or ``FAIL`` line. A test of a planted fault passes only when it exits with 1
and prints each of its fail lines. A tool that is missing, a file that cannot be read or a
simulation that runs past its limit is a failure.

Make targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Contents
     - Run time (2 cores)
   * - ``make tb-models``
     - model tests, planted faults in the models' checks, models against the host port and report link RTL, unit tests of check_reports.py and of the suite runner's judgement
     - about 1 minute
   * - ``make tb-core``
     - core testbench on five model cases with three stall settings each, Verilator (add ``TBTOP_ICARUS=1`` for Icarus)
     - about 1 minute, Icarus adds 2 minutes per case
   * - ``make tb-core-full``
     - core testbench on ``full_n251`` (251 bins), outside CI
     - about 40 seconds
   * - ``make tb-top-short``
     - top-level suite on short slots, Verilator (``TBTOP_ICARUS=1`` adds an Icarus run of every test, ``TBTOP_ICARUS=1 TBTOP_ONLY=_icarus`` runs only those)
     - about 9 minutes with ``TBTOP_JOBS=3``, Icarus 16 to 60 minutes per test on an idle machine, with a wall-clock limit of 3 hours per test
   * - ``make tb-top-full``
     - top-level run of one full-size slot, outside CI
     - see the run record
   * - ``make tb-top-long``
     - top_trace_wrap, 80 short slots until the trace ring wraps, outside CI
     - about 10 minutes
   * - ``make tb-top-stream``, ``tb-top-burst``, ``tb-top-switch``
     - long full-size runs, outside CI, see below
     - runs/full-length.md
   * - ``make tb-top-standin``
     - nine top-level tests with ``tb/top/bridge_standin.sv`` in place of rtl/bridge
     - 3 minutes

Outputs, logs and the model's files go to ``build/tbtop/``. The final line of
every suite is ``N passed, M failed``.

USB FIFO bridge model
---------------------

``tb/models/usb_fifo_model.sv`` plays the bridge chip of the interface
document's USB FIFO protocol. It drives ``usb_clk`` at 100 MHz and changes its
outputs 1 ns after the rising edge, so the FPGA samples the values of the cycle
that ended. It drives ``usb_data`` and ``usb_be`` only while ``usb_oe_n`` is
low. When it has no word for the FPGA it drives a changing filler word, so that
a contention shows up as a difference between the driven and the resolved value.

.. list-table:: Host-side tasks
   :header-rows: 1

   * - Task
     - Action
   * - ``reg_write(address, value, errors)``
     - write command with one data word, returns the error bits of the status word
   * - ``reg_read(address, value, errors)``
     - read command for one word
   * - ``host_write(address, count, errors)``
     - write command with ``count`` words from ``wdata[]``
   * - ``host_read(address, count, errors)``
     - read command, ``count`` words into ``rdata[]``
   * - ``raw_command(word, status)``
     - sends one word and returns the first answer (unknown opcodes)
   * - ``send_word(word)``
     - queues a word without waiting, for commands back to back

Each command carries a rolling tag. The model checks that the status word
repeats the opcode, tag and count, that bits 15:8 are 0, and that a failed
single-word read returns 0xDEADDEAD. A command without an answer within 100,000
clocks is an error.

.. list-table:: Protocol checks (on while ``checks_on`` is set)
   :header-rows: 1

   * - Check
     - Error message
   * - no unknown level on ``usb_oe_n``, ``usb_rd_n``, ``usb_wr_n``
     - unknown control
   * - ``usb_rd_n`` low only after ``usb_oe_n`` was low at the edge before
     - rd_n low without oe_n low in the cycle before
   * - ``usb_wr_n`` never low while ``usb_oe_n`` is low
     - wr_n low while oe_n low
   * - the FPGA never drives ``usb_data`` while ``usb_oe_n`` is low
     - FPGA drives usb_data while oe_n is low
   * - written words are known and carry all four byte enables
     - unknown data written, byte enables

Icarus resolves a contention to X, so every overlap is caught. Verilator ORs the
two drivers, so an overlap is caught whenever the FPGA drives a 1 where the
filler has a 0. Set ``rx_stall_percent`` and ``tx_stall_percent`` to hold
``usb_rxf_n`` or ``usb_txe_n`` high for random runs of 1 to 16 clocks. The
stall cycles are counted in ``rx_stall_cycles`` and ``tx_stall_cycles``.

Report link receiver model
--------------------------

``tb/models/report_rx_model.sv`` recovers the bits of each lane from the times
between transitions, with a nominal bit of 3.333 ns. This follows the
transmitter's own rate, so a frequency offset of the PLL model does not build
up. A second transition less than half a bit after the first is a glitch of
zero width and adds no bit. The receiver aligns on K28.5 in either disparity,
takes the running disparity from the comma, and decodes with a table built from
the 8b/10b code, so a code that is valid only in the other disparity counts as
a disparity error and any other unknown code as a code violation.

Frames are parsed per lane (K27.7, eight data bytes, CRC-16 high byte first,
K29.7). Frames of the two lanes are paired in order. A pair whose starts differ
by more than half a symbol counts as a skew error, and a frame whose partner is
more than four symbols away is dropped as unpaired. A pair with a good CRC on
both lanes becomes a record (W0 W1 from lane 0, W2 W3 from lane 1), which is
written in the reports.hex format and kept in ``record_queue``.

.. list-table:: Counters
   :header-rows: 1

   * - Counter
     - Counts
   * - ``records``
     - records with a good CRC on both lanes
   * - ``code_errors``, ``disparity_errors``
     - 8b/10b code violations and disparity errors
   * - ``align_errors``
     - a comma at a new bit position once aligned
   * - ``frame_errors``
     - any other symbol between frames, a control symbol inside a frame, a frame not ended by K29.7
   * - ``crc_errors``, ``skew_errors``, ``pairing_errors``
     - CRC-16 mismatches, lane skew above half a symbol, frames without a partner

Set ``ignore_errors`` while a link is reset on purpose. Errors are then only
counted in ``ignored_errors``, and ``drop_unpaired`` clears half pairs
afterwards.

Tools
-----

.. list-table::
   :header-rows: 1

   * - Script
     - Use
   * - ``tb/tools/compare.py GOT WANT [FILES]``
     - compares dumps with the model's files line by line. Checks the header names and every field's width and digits. A file that is missing, empty or unparsed fails. Only ``cand.hex`` may hold no records. Lists the first ten differences, aligned by content when the counts differ.
   * - ``tb/tools/check_reports.py GOT WANT --scenario CASE``
     - compares received records slot by slot. Without options every slot must match exactly. ``--allow`` accepts extra damaged, gap or replayed flags, lost slots and incomplete record groups. ``--require`` names flags that must appear. The floor of every received occasion follows the two-slot rule on the records that arrived, with the registers of CASE, the clk_core resets of ``--core-resets`` and the stage files beside WANT (``--no-stages`` for a model run without them), see "Floor of each received slot"
   * - ``tb/tools/core_setup.py MODEL --out SCRIPT``
     - writes the register script of a scenario (weights, ZC, threshold, ratio, enable, scheduled weight commits) and the stream figures
   * - ``tb/tools/core_resets.py MODEL --out FILE``
     - lists the slots that a clk_core reset comes before, by their position in replay.hex, with slot number and ring index. Fails on a reset before a slot that is not stored and on a scenario that also schedules a weight set.
   * - ``tb/tools/check_core_case.py SCENARIO MODEL``
     - checks the claims of a core case in the model's files, so that a case that no longer does what it is named for fails
   * - ``tb/tools/run_suite.py SUITE --build DIR``
     - runs the builds and tests of a JSON suite, with ``--only`` and ``--without TAG``
   * - ``tb/tools/report_stream.py``
     - writes an 8b/10b symbol stream and its expected records, with planted faults, for the receiver model test

A slot whose records carry an extra damaged flag is not compared, because its
samples are stale. A slot with an extra gap flag is compared with the gap
fields masked, and the slots that the gap names count as accounted for.

Core testbench
--------------

``tb/core/tb_core.sv`` feeds ``replay.hex`` into ``prach_core`` through a
driver that behaves like the replay FIFO's read side, with a bubble percentage
(``+bubbles``), and takes the records with random ready stalls (``+stalls``).
It configures the core through the local register port from the register
script, starts the stream, and runs the rest of the script while slots flow.
A weight commit that the scenario schedules is written when occasion 1 of the
slot before starts, so the store switches when it preloads antenna 0 of the
scheduled slot. The run ends when every stored slot has its SLOT record, and the
testbench then checks SLOTS_PROCESSED and USERS_REPORTED against the records.

A scenario slot with ``"core_reset_before": true`` gets a clk_core reset alone
before it, from the list that ``core_resets.py`` writes (``+resets``). The
driver holds that slot's first header word until every earlier slot has its
SLOT record, so no header of the slot has reached the core. The testbench then
holds rst_n low for 8 cycles and reads THRESHOLD in the first cycle after the
release, which must return its reset value of 0. It writes the configuration
part of the register script again, as a host would after the reset, and lets
the stream go on. The register counters are then checked against the records
since the last reset. The testbench writes the first weight set again and runs
scheduled weight commits before any reset, so a scenario with resets must not
schedule a weight set.

The testbench also times the merge of every occasion. The time runs from the
cycle of ``u_back.start_occasion`` to the later of the merge's ``bank_done``
for that profile bank and the last record word of the occasion (for occasion 1
the SLOT record counts too). At N = 16 occasion k+2 takes the profile bank of
occasion k 16,384 cycles after occasion k starts, so the limit is 16,383
cycles at every N. The limit holds with the record port always ready, so it
fails the run only when ``+stalls=0``. With stalls the times are printed and
not judged. Every occasion is printed with its candidate and user counts, for
example::

   tb_core: merge of slot 0 occasion 1: candidates 64, users 64, bank_done at 13181, end at 13181 of 16383 cycles

.. list-table:: Stage probes (``tb/core/core_probes.svh``)
   :header-rows: 1

   * - File
     - Probe
     - Slot and occasion from
   * - corr.hex
     - ``u_corr.y_valid`` with ``y_occ``, ``y_antenna``, ``y_bin``, ``y_re``, ``y_im``
     - ``occ_desc`` at ``occ_start``
   * - lanes.hex
     - drain requests (``drain_valid``, bank, beam, bin) matched in order to ``drain_out_valid``
     - ``bank_full_desc`` of the lane bank
   * - ifft.hex
     - ``u_back.u_ifft.out_*``, 256 outputs per beam put back at cell rev8(out_pos)
     - descriptor of the profile bank at ``u_back.start_occasion``
   * - profile.hex
     - ``u_back.u_power.out_*``, 256 cells per beam, each cell written once
     - as ifft.hex
   * - floor.hex, cand.hex
     - ``u_back.u_profile.floor_*`` and ``cand_*``
     - as ifft.hex
   * - reports.hex
     - record words at the core output, W0 marked by bit 32
     - the records

The same include serves the top-level testbench, where it is enabled for the
runs that compare the stage files.

.. list-table:: Core cases
   :header-rows: 1

   * - Case
     - Covers
   * - short_n16
     - three 16-bin slots, every stage
   * - weight_swap
     - a second weight set committed in mid-traffic (review R5 at the core level)
   * - short_n32_two_users
     - streaming capture, 32 bins
   * - strong_between_beams
     - a strong user between beams (review R6)
   * - noise_only_n16
     - no candidate at all
   * - full_n251 (tb-core-full)
     - one full-size slot of 251 bins
   * - core2_two_users_n16
     - two users in one beam more than G = 16 cells apart, both reported with ranks 0 and 1, on and between beams
   * - core2_sidelobe_ratio_n139
     - a strong user 0.49 cell off a cell centre, whose delay sidelobe 3 cells away passes T and is rejected by SECOND_RATIO 8 alone (12.5 dB below the peak)
   * - core2_wrap_n64
     - users at cells 0 and 255, a second candidate across the wrap, beams 10 and 11 grouped across the wrap
   * - core2_guard_edge_n251
     - a second user at distance G = 2 (no second candidate) and G + 1 (second candidate), on both sides of n1
   * - core2_adjacent_second_n32
     - a second candidate within W = 2 cells of the adjacent beam's first candidate, losing once and winning once
   * - core2_strong_then_weak_n16
     - a 15 dB user, then a 3 dB user in the same beam in the next slot with the two-slot floor on, both reported (review R14)
   * - core2_merge_load_n16
     - 64 candidates and 64 users in each of six occasions, the merge's worst case against its window (review R16)
   * - core2_manual_rules_n64
     - DELAY_RULES window 3 and guard 7 and FLOOR_CTRL shift 5 set by hand: local maxima at distances 7 and 8, adjacent-beam users 3 and 4 cells apart
   * - core2_floor_burst_n16
     - two-slot floor after the first slot, a damaged slot, a skipped slot (252 bins), missed slots and a bin-count change
   * - core2_floor_switch_n16
     - two-slot floor from burst to streaming capture, two slot numbers back in streaming, missed streaming slots
   * - core2_floor_weights_n16
     - two-slot floor across a weight-set change
   * - core2_floor_reset_n16
     - two clk_core resets alone between slots, the first slot after one carrying the replayed flag
   * - core2_floor_off_n16
     - FLOOR_CTRL with AVERAGE clear

Every case runs with no stalls, with 40 % bubbles and 60 % report stalls, and
with 85 % bubbles and 95 % stalls. A planted change in one model line must make
the comparison fail.

The core2 cases run through the same suite. Name them in the case list, for
example ``make tb-core TBTOP_CORE_CASES="core2_two_users_n16 core2_merge_load_n16"``.

Case claims
~~~~~~~~~~~

A comparison with the model passes as well on a case that no longer reaches
the rule it was written for, for example after a register default or the
noise changes. Every core2 case therefore carries a one-line ``purpose`` and a
list of ``claims``, and the suite test ``core_<case>_claims`` checks each claim
in the model's files with ``check_core_case.py``. A case without claims passes
that test with the line ``claims: ... states no claims``. The claims are:

.. list-table::
   :header-rows: 1

   * - Kind
     - Holds when
   * - counts
     - the occasion has exactly the stated candidates, users, second candidates or second users
   * - user, candidate
     - a USER record or candidate with the stated beam, rank and cell is present (or absent with ``"present": false``)
   * - ratio_rejects
     - the strongest local maximum outside the guard of n1 passes T, SECOND_RATIO is not 0, P2 SECOND_RATIO < P1, and the beam has no second candidate
   * - guard_edge
     - the cell at the stated offset from n1 is a local maximum at distance G or G + 1 that passes T and the ratio, and it is the second candidate exactly when it is outside the guard
   * - grouped
     - the two candidates sit in adjacent beams within W cells, the sidelobe rule keeps the weaker one, and only the stronger one is reported
   * - floor
     - every beam uses ``(F + F_prev + 1) >> 1``, or its own F, with F_prev from the previous line of the same occasion and beam in floor.hex, and the two differ in some beam
   * - previous_floor
     - the previous slot's own floor is at least the stated factor above this slot's
   * - full_mean_blinds
     - the first candidate passes T, but a floor taken from the mean of all 256 cells of both slots (release 1.0's floor, without its truncation) would hide it
   * - slot
     - the SLOT record carries exactly the stated flags, and a skipped slot has no floor lines and no users

Each kind was seen to fail on a copy of its scenario changed so that
the case no longer holds (SECOND_RATIO 32, a manual guard of 3, averaging off,
a 14 dB second user, THRESHOLD 3000 for the 64-user case, SIDELOBE_RATIO 2, a
user removed or moved off cell 0, no bit error, no reset, no weight change,
no capture switch, averaging on).

Faults planted in copies of the RTL were caught as follows. The last column
names the cases that were run on the same copy and passed.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Caught by
     - First difference or error
     - Passed
   * - bank_done of every merge 4,000 cycles late
     - merge time check of core2_merge_load_n16
     - ``merge of slot 0 occasion 0 ends 17178 cycles after its start, limit 16383``
     - short_n16 (longest merge 13,629 cycles)
   * - THRESHOLD resets to 4000
     - first-cycle read after the reset in core2_floor_reset_n16
     - ``THRESHOLD reads 00000fa0 in the first cycle after the reset``
     - none run
   * - floor tags kept through a clk_core reset
     - core2_floor_reset_n16
     - floor.hex, slot 5 occasion 0 beam 0 uses 0x8d instead of its own 0x67
     - short_n16
   * - second candidate allowed at distance G
     - core2_guard_edge_n251
     - cand.hex, an extra rank 1 candidate at cell 102 of slot 20 beam 11
     - core2_two_users_n16, short_n16, weight_swap, short_n32_two_users, strong_between_beams, noise_only_n16
   * - SECOND_RATIO test left out
     - core2_sidelobe_ratio_n139
     - cand.hex, an extra rank 1 candidate at cell 53 of slot 4 beam 9
     - core2_two_users_n16, core2_merge_load_n16, short_n16, short_n32_two_users, strong_between_beams
   * - slot flags left out of the two-slot rule
     - core2_floor_burst_n16, core2_floor_reset_n16
     - floor.hex, slot 102 (damaged) averaged
     - short_n16, weight_swap, short_n32_two_users
   * - grouping only with rank 0 of beams b-1 and b+1
     - core2_adjacent_second_n32, core2_two_users_n16
     - reports.hex, beam 5's second candidate at cell 150 reported
     - short_n16, short_n32_two_users, strong_between_beams
   * - bank_done with the other bank's index
     - merge bookkeeping of the testbench in short_n16
     - ``candidate on a profile bank with no open occasion``, then an assertion in core_profile
     - none run
   * - USER record slot number 5 too high
     - merge bookkeeping of the testbench in short_n16
     - ``USER record of slot 5 occasion 0 with no occasion started``
     - none run

Top-level testbench
-------------------

``tb/top/tb_top.sv`` holds ``prach_top`` with the radio model, the SDRAM
model, the USB FIFO model, the report receiver and a 25 MHz oscillator with an
optional offset (``+osc_ppm``). Every run starts the same way:

1. The board reset is held for 1 us and the USB protocol checks start 2 us
   after its release.
2. RESET_STATUS is polled until both PLLs lock and every domain is out of
   reset. ID, SCRATCH, RPT_CTRL and RX_CTRL are checked.
3. The testbench waits for BRIDGE_STATUS bit 18 (SDRAM initialised) and
   requires ``led_n[3]`` (core inside a slot, active low) high, with no low
   period since the board reset was released, because CORE_CTRL still holds
   its reset value 0. It then writes the core's register script in bursts of up to 256 words, enables the
   receiver and sets up the capture (BURST_LENGTH, then BRIDGE_CTRL with
   capture, mode and replay, then the arm bit).
4. The run fails if all this ends after the first SOF of the radio stream.

The top-level cases therefore start with 12,000 idle blocks (720 us), which
covers PLL lock, SDRAM initialisation, 2,048 weight writes and eye training.
A run ends when the radio stream has ended, the ring is empty and SLOTS_STORED
equals SLOTS_RELEASED. The testbench then compares RECORDS_SENT with the
records received, requires no receiver or USB error, and the suite runs
``check_reports.py``. In the runs where every slot passes the core once
(``+test=`` normal, stalls, drift, weight_swap, trace_events, usb_power_up,
requests, reset_host and bus_timeout), it also requires ``led_n[3]`` high once
the ring has drained and exactly one low period of it per SLOT record received.
The pin's level is taken 1 ps after each change, so a zero-width glitch in a
netlist simulation is not counted. No test checks LED bits 0 to 2.

.. list-table:: Short tests (``make tb-top-short``)
   :header-rows: 1

   * - Test
     - Case
     - Checks
     - Does not check
   * - top_normal
     - top_n16
     - records and every stage file equal to the model
     - streaming capture
   * - top_led_plant
     - top_n16
     - as top_normal with ``+plant=led_stuck_low``, which reads ``led_n[3]`` as stuck low: the LED checks before the core's script and after the drain must both fail
     -
   * - top_stalls
     - top_n16
     - 30 % USB stalls on both directions for the whole run, RPT_CTRL off for 300 us in mid-traffic, records exact
     - a full report FIFO at its limit
   * - top_crc
     - top_crc_n16
     - two frames with a flipped line bit, damaged flags as the model's, CRC and damaged counters above 0
     - header errors
   * - top_clock_loss
     - top_long_n16
     - radio clock removed mid-slot for two slot periods, relock time against 10 ms (20 slots), RX_CLOCK_LOSSES 1, RX_RELOCKS above 0, slots damaged or accounted for by the gap flag (review R2). The trace records events 18, 20 and 21 with event 18 as the trigger: event 18 exactly once, at TRACE_TRIGGER_INDEX, after one SOF more than EOFs (inside a frame), and an SOF after it
     - the order of STOP and RST at the primitives
   * - top_reset_fh, top_reset_sdram, top_reset_core, top_reset_rpt
     - top_long_n16 (fronthaul), top_traffic_n16
     - the domain held in reset in mid-traffic. For clk_sdram, clk_core and clk_rpt a read is put in flight while the domain is held and the reset synchronizer's input is then forced high under it, so the target finds the request in its first cycle out of reset. For clk_fh the release and a read of RX_STATUS are queued back to back, and the read must show no block lock, no trained eye and the radio clock present. The read must answer correctly and no target may stay busy. Core: replayed flags required, later slots exact (review R4). SDRAM and fronthaul: damaged, gap and lost slots accepted. Report link: lost records accepted
     - which slots are lost
   * - top_reset_host
     - top_n16
     - RESET_CTRL bit 8 with a read of ID queued behind it, SCRATCH cleared, records exact
     - an access cut by the reset
   * - top_drift_fast_radio, top_drift_slow_radio
     - top_n16
     - radio at +100 ppm, and at -100 ppm with the oscillator at +50 ppm, records exact
     - drift over a long burst
   * - top_no_radio
     - top_n16
     - power-up with the radio clock absent for half the lead, reads of every domain, RX_STATUS read every 2 us during the relock with no error (review R3)
     - trace capture with the radio absent
   * - top_bus_timeout
     - top_n16
     - read of the report link in reset: error bit 0 and 0xDEADDEAD after at least 1,024 clk_host cycles, the next read error bit 2 at once, BUS_STATUS and BUS_LAST_TIMEOUT, host registers alive. After the release and the late acknowledge, RPT_CTRL reads 1 and RECORDS_SENT 0, so the late answer did not complete a later access
     - a write that times out
   * - top_weight_swap
     - top_weight_swap_n16
     - a new weight set committed during the slot before the scheduled one, records exact with the new set index (review R5)
     - a commit after the preload
   * - top_trace_events
     - top_n16
     - trace of the whole run, see below
     - a ring that wraps, page 1, events 3, 4, 12 and 13
   * - top_trace_trigger
     - top_trace_records_n16
     - trigger, post-trigger count, trigger now and stop, see below
     - a trigger during a wrapped capture
   * - top_trace_switch, top_trace_starved
     - top_trace_records_n16, top_long_n16
     - see the trace capture tests below
     -
   * - top_usb_power_up
     - top_n16
     - a read of ID is offered before the first usb_clk edge and stays offered through the board reset. No word may move at an edge at which the host port is in reset, and the read must be answered exactly once after the reset ends
     - a word offered while the FPGA is being configured
   * - top_usb_host_reset
     - top_n16
     - five clk_host resets through RESET_CTRL bit 8 in mid-traffic. A read of ID is first offered two edges before the releasing edge, one edge before, at it, and at the edge after it (twice). Each must be answered exactly once, no word may move while the port is in reset, and SCRATCH reads 0 afterwards
     - a command cut by the reset
   * - top_requests
     - top_n16
     - after the run, on the idle chip: reads and writes at offsets 1, 2 and 3 from 14 addresses in every window end with error bit 1 within 1 us, reads return 0xDEADDEAD, no register bus request rises toward any domain, a 4-word read at 0x2001 fails in every word, and every aligned word reads as before. Then an arming write of TRACE_CTRL is hit by a clk_core reset (the reset synchronizer input forced low for 2 us) in the cycle after the trace took it: the write is taken twice, ends with no error, and the capture runs at index 0 afterwards. Last, a trace memory read with clk_core held in reset ends with error bit 0 and 0xDEADDEAD after at least 1,024 clk_host cycles, BUS_LAST_TIMEOUT holds the trace word's address and BUS_STATUS the busy clk_core target, and after the release the busy bit clears and the same read ends without error. Finally each register window is read 8 times alone and once as a 16-word command, and every access, timed from acc_start to acc_done in the host port, must lie within the measured columns of the access time table in doc/interface.rst
     - a write hit by a reset longer than the timeout
   * - top_trace_reset
     - top_traffic_n16
     - as top_reset_core, with the trace armed after the release and before replay enable: events 0, 5, 9, 13, 14, 15 and 19 recorded, event 15 the trigger, TRACE_POST 0. The capture stops at the trigger entry although recorded events go on (TRACE_STATUS triggered, next index one past TRACE_TRIGGER_INDEX at the end of the run), the trigger entry is the start of a replayed occasion 0, event 13 once after the second header word, events 9 and 19 never
     - the replayed flag in the trace
   * - top_trace_skip
     - top_skip_n16 (top_n16 with a 15-bin frame as slot index 2 and a fourth frame after the burst whose SOF closes it, by ``tb/top/skip_lanes.py``)
     - event 8 exactly once at TRACE_TRIGGER_INDEX, after the skipped slot's header pair and no later than the next header word, no occasion start in between, two header words and a SLOT record for every slot, occasion starts for the other slots only, and the skipped slot's SLOT record written after the skip. check_reports.py requires the damaged flag
     - a bin count above 251
   * - top_trace_gap
     - top_n16
     - BRIDGE_CTRL bit 3 cleared as the first occasion starts and set again 500 us later, with events 0, 5, 9, 13 and 14 recorded and event 13 as the trigger. One slot is taken whole with at least 20,000 clk_core cycles to the next slot's first header word (without the gap 16-bin slots follow within about 8,400), event 13 exactly once and before the first occasion start, no event 9, two header words per slot, records exact
     - a gap after a clk_sdram reset
   * - top_lane_end_few_bins, top_lane_end_short_lane, top_lane_end_abort
     - top_lane_end_n22, whose first slot ``tests/cases/make_top_lane_end.py`` changes: 5 bins on every lane, lane 1 twenty data blocks short with the EOF and CRC of what was sent, or an invalid sync header on data block 100 of lane 2 at 20 bins
     - a burst of 100 slots armed, then only idles for 720 us after the first slot. SLOTS_STORED must count the slot within 20 us of the end of its last lane frame, and its SLOT record must arrive with the damaged flag, its bin count and ring index 0 within the limit below. SLOTS_DAMAGED reads 1 and the header errors are those of the case. The second slot is whole, and check_reports.py requires the damaged flag on the first and the second exact
     - a lane that sends no frame, a lane FIFO overflow
   * - top_lane_end_overflow
     - top_lane_overflow_n36 (four 36-bin slots B to B+3), whose last three frames ``tests/cases/make_top_lane_overflow.py`` moves to 49 idle blocks behind the first, back to back
     - REFRESH_INTERVAL 1 written at frame block 194 of B, so no lane FIFO is drained and every lane aborts B for an overflow (LANE_HIGH_WATER 511), and REFRESH_INTERVAL 2000 written 30 blocks after B's EOF. The run prints the SOF, EOF and abort words that each lane writes, and which SOFs each lane ignored. B must be reported damaged. B+1 must be reported damaged, or be missed with a gap on B+2 (first B+1, count 1), because some lane ignores its SOF or aborts it, and must be clean if every lane wrote it whole. B+2 and B+3 must carry no damaged flag and B+3 no flag at all. Their SLOT records must arrive within the limit below, SLOTS_STORED and SLOTS_DAMAGED must agree with the records, and check_reports.py compares B+2 and B+3 with the model
     - which lanes take B+1's SOF, because that follows the order of the write bursts when the refresh takes over
   * - top_core_off_ring
     - top_core_off_n16 behind 682 slots of 0 bins, by ``tests/cases/make_top_core_off.py``
     - streaming capture with CORE_CTRL 0 and replay off until 341 slots are stored (BRIDGE_STATUS 0x60155), then replay on until the disabled core has taken all 341 headers (or at once if the bridge holds the stream), then CORE_CTRL 1. The two new stored slots must be stored and reported within the limit below, with no reset. Records of the old slots may come first, each a damaged SLOT record with no users, or not at all. check_reports.py compares the rest with the model
     - which of the two outcomes the core chooses for the old slots
   * - top_rx_retrain
     - top_n16, repeated (``+radio_repeat``)
     - lanes skewed by 0.0625, 1.25, 2.4375 and 3.625 bit times at -100 ppm. After the three slots have passed, the radio clock is removed for 2 us each time every lane is locked, for 12 trainings in all. Every RX_HEADER_ERRORS counter must read 0 after each training, 10 us after the lock, and the records stay exact
     - header errors on a stream that does carry invalid headers
   * - top_release_reset
     - top_release_reset_n16 with 160 skipped slots (below)
     - a clk_rpt reset at a swept offset after each skipped slot's SLOT record frame starts, RELEASE_ERRORS 0 after every reset, and at the end every stored slot released with the ring empty
     - the records, which the model cannot give for counts below 16
   * - top_held_skip
     - top_held_skip_n16 (``tests/cases/make_top_held_skip.py``), whose slot indices 1 to 7 get 0 to 15 bins from ``tb/top/skip_lanes.py``
     - RPT_CTRL 0 before the first SOF. Slot index 0 fills the report FIFO, so until every slot but the last is stored and sent to the core, USERS_REPORTED reads 128, SLOTS_PROCESSED 0 and no record arrives. RPT_CTRL 1 then comes before the last slot. Exactly one SLOT record per slot, in slot order, and each skipped slot's damaged, without users or USER records and with the bin count of its SOF (``+plant=held_records`` breaks each, and top_held_skip_plant must fail on it). check_reports.py compares the other slots with the model
     - a skipped slot above 251 bins behind the held output
   * - top_unknown_test_fails
     - top_n16
     - ``+test=bogus`` must stop the run with ``unknown test bogus``
     -
   * - top_checker_catches_change
     - top_n16
     - a changed model record must make check_reports fail
     -

The limits of the slot close and capture tests are derived from the
specification. When the last lane ends its frame, the lane FIFOs hold at most
one write burst per lane, which the SDRAM writes in about 2 us, so the slot
must be counted in SLOTS_STORED within 20 us. Its SLOT record must then follow
within the sum below, in clk_core cycles of 20 ns. The core's parts are the
specification's bounds, and the close and the replay start are margins of
about ten times what the design needs.

.. list-table:: Report limit of one slot
   :header-rows: 1

   * - Part
     - Limit
   * - close
     - 20 us
   * - replay start
     - 10 us
   * - slot skipped for its bin count (below 16 or above 251)
     - 96 words per clamped bin and two header words, one per cycle
   * - slot processed
     - 64 N cycles of occasion 0, 8,192 cycles for its drain, and 16,383 cycles from the drain start of occasion 1 to its SLOT record
   * - report link
     - 129 records of 0.4 us

At 22 bins this gives 601 us, and at 5 bins 112 us. In top_core_off_ring the
limit counts from the later of the enable and the end of the last new frame.
It adds a skipped slot's time for every old slot that the bridge had not
replayed before the enable, and the limit of a 16-bin slot for each new stored
slot.
In top_lane_end_overflow the limit counts from the end of the last frame and
holds the close, the replay start, and the processing and report link time of
four 36-bin slots, which gives 2,387 us.

Release reset sweep
~~~~~~~~~~~~~~~~~~~

top_release_reset runs a model case of one 16-bin slot, to which
``tests/cases/make_top_release_reset.py`` appends 160 slots of 0 and 8 bins in
turn and a closing 16-bin slot, 600 blocks (36 us) apart. The core skips every
short slot and sends its SLOT record at once. SLOT frames therefore leave at
least 30 us apart, except while the skipped slots that queued up behind the
first slot's processing drain. A SLOT frame is taken to start in the clk_rpt
cycle in which its K27.7 enters the output shifter of report lane 0, and the
offset of a reset is measured from there to the fall of ``rst_rpt_n``.

The first slot is left alone, and its release handshake gives the times of
rel_req rising and falling and of rel_ack falling. The testbench then writes
RESET_CTRL 0x8 once for each skipped slot, holds the reset for 1 us and writes
0. The write is issued at the aimed offset less the shortest write latency
seen so far (about 145 ns), so a reset lands at or up to about 15 ns after its
aim, and no reset can land earlier than that latency. The aims run in 40 ns
steps from 1,200 ns down to 40 ns. They then run in 3 ns steps from 60 ns
before rel_req rose to 40 ns after rel_ack fell, widened to reach 60 ns below
the earliest coarse landing at which the bridge had raised rel_ack. Spare
slots are aimed at the widest gap between landings in that range, and the
test fails if a gap above 7 ns is left. The log lists every aim and landing.

RELEASE_ERRORS must not rise after any reset. A release that a reset cuts may
be lost, because the next SLOT record releases that entry too, so the ring is
checked only at the end.

The bridge stand-in (``tb/top/bridge_standin.sv``) takes the place of
``bridge_top`` in ``make tb-top-standin``. It replays ``replay.hex`` once, with no
flags, as soon as a burst is armed with replay enabled, answers BRIDGE_STATUS,
SLOTS_STORED and SLOTS_RELEASED, and takes the releases. It never touches the
SDRAM, so these runs say nothing about the bridge, the ring or the flags that it
sets. Only the tests that do not depend on the bridge are run with it.

The probes of the stage files are placed at ``u_dut.u_core``. If the top level
names the core instance differently, only the ``CORE`` define in
``tb/top/tb_top.sv`` changes.

The testbench turns ``+test`` into a test code with string equality once, and
every branch tests the code. Icarus 13 cannot use a string as a case expression
(it stops with an operand width error and takes the first branch), so no
``case`` on the name is left. A name that selects no test stops the run at time
0 with ``FAIL tb_top: unknown test``, and a test code without a mid-traffic
branch stops it as well.

Long runs
---------

The long runs put full-size slots (251 bins, both occasions) through the whole
chip at the real slot rate and compare every report with the model. They run
outside CI and each target builds in a folder of its own under
``build/tbtop/long/`` (``build/tbtop/long/tb-top-burst/`` and so on), so a
short suite can rebuild its own simulator meanwhile and ``make release`` can
run them side by side. The scenarios come from ``tb/tools/long_cases.py``,
which writes them into tests/cases with one to three users in each occasion of
every slot, drawn from one seed per case. Each model build first runs the
generator with ``--check`` and fails if a committed case differs from it. The
model is run with ``--no-stages``, so only the lane files and reports.hex are
written, and no stage file is compared.

Every slot takes 8,333 blocks (300,000 bit times, 0.5 ms at 600 Mb/s), of which
the frame takes 6,026, so each lane is loaded to 72.3 %. The lanes are skewed by
0, 4, 1.5 and 3 bit times.

.. list-table::
   :header-rows: 1

   * - Target
     - Test
     - Case
     - Radio
     - SDRAM
   * - ``make tb-top-stream``
     - top_long_stream_fast, top_long_stream_slow, side by side
     - top_stream_n251: 40 slots in streaming capture, 20 stored
     - +100 ppm and -100 ppm
     - throttled
   * - ``make tb-top-burst``
     - top_long_burst
     - top_burst_n251: a burst of 256 slots, then 24 slots in streaming capture, 268 stored
     - +100 ppm
     - as built
   * - ``make tb-top-switch``
     - top_long_switch
     - top_switch_n251: a burst of 16 slots, then 20 slots in streaming capture, 26 stored
     - -100 ppm
     - as built
   * - ``make tb-top-long-plant``
     - the planted faults below
     - top_switch_n251
     - -100 ppm
     - as built

A scenario's ``capture_schedule`` names the slot from which streaming capture
applies. The testbench writes BURST_LENGTH with the number of burst slots, and
writes BRIDGE_CTRL with streaming capture halfway through the last burst slot,
between two SOFs. It fails if BRIDGE_STATUS still shows the burst running at
that moment, or if the write ends less than 10 us before the next SOF. The host
port is never reset.

Throttle
~~~~~~~~

The SDRAM model cannot refuse a command, so the throttle of
doc/units/tb-front.rst is used. ``make tb-top-stream`` builds the chip with a
copy of rtl/bridge/bridge_ctrl.sv in which tRCD, tRP and tRFC are 11 clocks
longer, and runs the model with ``+sdram_throttle_ck=11``. A 64-word write then
takes 64 + 7 + 22 = 93 clocks from ACTIVE to the next ACTIVE (68.8 %) and a read
92 (69.6 %). Ten clocks would give 70.3 % and 71.1 %, above the 70 % of the
requirements.

The model counts a cycle as busy from an ACTIVE until tRP has passed after its
PRECHARGE, and during tRFC after a refresh. Data beats over busy cycles is the
efficiency that the part allows, whether or not the controller has work. It is
measured over the whole run, and the streaming tests fail when it is above
70 % (``+efficiency_max=70``). In streaming capture the SDRAM is never
saturated, so data beats over all cycles (the utilisation) stays far lower.

Figures
~~~~~~~

Every figure is measured in the simulation, printed as ``tb_top: figure`` lines
and written to ``figures.txt`` in the test's folder. Progress goes to
``progress.log`` there every 5 ms of simulated time, because the suite runner
writes the log only when a test ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured from
   * - fronthaul payload rate
     - data words that the receiver passes to the lane FIFOs, times 32 bits, per slot period between the first and the last SOF on lane 0
   * - fronthaul frame rate
     - data words of the first slot over the time from its SOF to the last lane's EOF
   * - SDRAM words written and read per second, utilisation, efficiency
     - the SDRAM model's beat, cycle and busy-cycle counters, over the time from the first SOF to the end
   * - SDRAM frame efficiency
     - beats over cycles between lane 0's SOF and EOF as the bridge takes them, for every frame that was written
   * - replay FIFO and lane FIFO high water
     - REPLAY_HIGH_WATER and LANE_HIGH_WATER, read at the end
   * - core input cycles per slot
     - clk_core cycles from the first header word that the core takes to the slot's last sample word, against 32,128 (0.643 ms)
   * - replay empty cycles
     - clk_core cycles inside a slot with the replay FIFO empty
   * - core slot spacing
     - clk_core cycles between the first header words of consecutive stored slots
   * - slot-to-report latency
     - from the last lane's EOF of a slot at the receiver output to its SLOT record at the report link receiver
   * - report record rate
     - records over the time between the first and the last record, and the closest two records
   * - ring high water
     - BRIDGE_STATUS bits 8:0, polled every 50 us over the host port
   * - burst drain time
     - from the last EOF of the last burst slot to its SLOT record at the report link receiver

Checks
~~~~~~

Beyond the checks of every top-level test (records sent against received, no
link, USB or SDRAM error, no CRC error), a long run fails when:

* check_reports.py finds any slot whose records differ from the model's, a
  stored slot that is missing, or a flag that the model does not give,
* fewer complete frames arrive on any lane than the scenario sends,
* SLOTS_STORED or SLOTS_PROCESSED differs from the model's stored slots, or the
  testbench saw a different number of slots start at the core,
* SLOTS_DAMAGED is not 0,
* SLOTS_DROPPED, RELEASE_ERRORS or SLOTS_ABORTED differs from the value derived
  below,
* the mode change is late (above), or the burst's last slot has no SLOT record,
* the throttled SDRAM allows more than 70 %.

The three counters are derived from the scenario at the end of the run, and the
derivation is printed as a progress line.

.. list-table:: Expected counters of the long runs
   :header-rows: 1

   * - Counter
     - Expected
     - Derivation
   * - SLOTS_DROPPED
     - 0
     - A slot is dropped only when it opens with all 341 ring entries stored. The scenario stores at most ``param stored`` slots (20, 268 and 26), so even with no release at all the ring holds fewer than 341 entries at every SOF. A scenario that stores more than 341 slots stops the run with a FAIL line, because the count would then depend on the core's pace
   * - SLOTS_ABORTED
     - 0
     - The core aborts a slot only at a header inside a slot. The bridge sends one only when it restarts its replay after a clk_sdram reset, and a long run resets no domain
   * - RELEASE_ERRORS
     - 0
     - The report link releases only the ring index of a SLOT record, which is an entry already sent to the core, and no clk_sdram reset comes between the two

.. list-table:: Planted faults (``make tb-top-long-plant``)
   :header-rows: 1

   * - Test
     - Fault
     - Caught by
   * - top_plant_drop_slot
     - capture enable cleared for 200 us across the SOF of an even slot four slots after the mode change
     - SLOTS_STORED and SLOTS_PROCESSED, slots started at the core
   * - top_plant_late_switch
     - the mode change written 50 us after the SOF of the slot after the first streaming slot, so an even slot is not stored
     - the mode change check
   * - top_plant_clock_gap
     - the radio clock removed for 1 us, 100 us into the frame of that even slot
     - SLOTS_DAMAGED
   * - top_plant_burst_length
     - BURST_LENGTH one slot longer than the burst, from an edited copy of the register script
     - the burst still running at the mode change, and no SLOT record of the slot that the testbench takes as the burst's last
   * - top_plant_efficiency
     - the as-built controller with ``+efficiency_max=70``
     - the efficiency check
   * - top_plant_ring_full
     - the bridge's ring-full flag (``u_ctrl.ring_full``) forced high from 100 us before to 100 us after the SOF of that even slot
     - SLOTS_DROPPED
   * - top_plant_release_error
     - rel_index forced to 511 from the first release request after that SOF until the bridge acknowledges it
     - RELEASE_ERRORS
   * - top_plant_abort
     - the header bit of one replay word forced high while the core takes the second half of that slot's samples
     - SLOTS_ABORTED
   * - top_plant_checker_lost_slot
     - the sixth slot's records deleted from a copy of the model's reports.hex, checked against the original
     - check_reports.py, lost slot

Trace capture tests
-------------------

Both trace tests drive the trace only through the USB FIFO model. After the
core script and the capture setup they check the reset value of every trace
register, write all ones to each and read back the field widths of the
interface document (TRACE_RECORD and TRACE_TRIGGER 23:0, TRACE_POST 12:0,
TRACE_PAGE bit 0, the read-only registers unchanged). The trace is then armed
before the first SOF, and TRACE_STATUS must read exactly 0x10000 (running,
next index 0). While capture runs, single reads at 0xC000 and 0xFFFC and a
16-word burst at 0xC100 must return 0xDEADDEAD with error bit 4 in the status
word, and a 4-word read from 0xBFF8 must return 0, 0 and then 0xDEADDEAD twice,
with error bit 4. The entries
are read back in bursts of 256 words and written to ``trace.hex`` in the
test's output folder.

The expected entries come from the scenario and the model's ``reports.hex``.
Timestamps are checked against the core's report port (``rf_valid``,
``rf_ready``, ``rf_data``), which the testbench times in clk_core cycles. The
entry times are rebuilt from the 8-bit deltas, and the gap between two
accepted records must equal the port's gap when no delta on the way is 255,
and be at least the sum of the deltas when one is. Every delta after the first
entry must be at least 1.

.. list-table:: Trace tests
   :header-rows: 1

   * - Test
     - Setup
     - Checks
   * - top_trace_events
     - TRACE_RECORD 0xFFCFE7, TRACE_TRIGGER bit 2, TRACE_POST 8,191, stopped with TRACE_CTRL bit 2 after the ring has drained
     - before the stop: TRACE_CTRL 1, TRACE_STATUS running and triggered, reads 0xDEADDEAD. After it: TRACE_CTRL 0, TRACE_STATUS triggered only, TRACE_START 0, TRACE_TRIGGER_INDEX at the first entry with bit 2. Every entry non-empty and inside TRACE_RECORD. Entries per event for S slots and U USER records: bits 0, 5, 6, 7 2S each; bits 1, 10 U; bits 2, 11, 14, 16, 17, 20, 21, 23 S; bit 22 U + S; bits 8, 9, 15, 18, 19 none. RELEASES_SENT equals S. Order: occasion starts alternate between occasions 0 and 1 (bit 14), records written and records accepted each follow the model's record types, SOF and EOF alternate, EOF k before header k written (bit 17), both header words of slot k before its occasion 0 starts, occasion start before bank full before bank free, SLOT record written before accepted and before its release request and acknowledge, record k taken by the link after it was written. Timestamps as above
   * - top_trace_trigger
     - TRACE_RECORD bits 10 and 11, TRACE_TRIGGER bit 11, TRACE_POST 10
     - the capture ends by itself: TRACE_STATUS 0x20000 plus next index U0 + 11 (U0 the USER records of the first slot), TRACE_CTRL 0, TRACE_TRIGGER_INDEX U0, TRACE_START 0. Entries 0 to U0 + 10 hold exactly bit 10 or bit 11 in the model's record order, timestamps as above. TRACE_STATUS is unchanged after the run. With the chip idle: trigger now gives TRACE_STATUS 0x30001 and TRACE_TRIGGER_INDEX 0 and keeps the capture running, stop gives 0x20001 and an entry 0 with no event, and a stop before any trigger gives 0. Then, armed with every event but 12 recorded, TRACE_TRIGGER bit 12 and TRACE_POST 0, a commit of the active set index is taken at once (WEIGHT_CTRL bit 0 reads 0, WEIGHT_STATUS unchanged), TRACE_STATUS reads 0x20001, TRACE_TRIGGER_INDEX 0, and entry 0 holds exactly bit 12

Neither test fills the 8,192 entries (the short run gives about 350). The
wrapped ring, TRACE_START above 0, status bit 18 and page 1 are covered by
top_trace_wrap, and events 3, 4, 12 and 13 and the 16-cycle merge by the two
tests below. A short run writes about 116 entries per slot, so a wrap needs
about 72 slots of 330 us each, which is why top_trace_wrap runs outside CI.

top_trace_trigger and top_trace_switch run top_trace_records_n16, which
``tests/cases/make_top_trace_records.py`` writes. Both tests need many records.
The trigger test needs 10 records after the first SLOT record, and the switch
test needs more records than the report FIFO holds (512 words, so 128 records)
before the link is enabled. The shared cases top_n16 and top_weight_swap_n16
give only 7 and 11 records, because their noise cells no longer pass the
threshold (see "Results of the change"). Slot 0 of the
case has one user, so the trigger entry is entry 1 and the capture ends at next
index 12. Each of the five later slots has 32 users at 10 dB, one on every
second beam, with neighbouring users 48 cells apart in delay, so that no two of
them group or share a delay window. The model reports every user, 167 records
in all. Slots 3 to 5 use weight set 6, committed in mid-traffic as in
top_weight_swap_n16. If you change the case, keep slot 0 at one user and at
least 129 records in all.

.. list-table:: Further trace tests
   :header-rows: 1

   * - Test
     - Setup
     - Checks
   * - top_trace_switch
     - armed before the core script, TRACE_RECORD 0xFF7C35, TRACE_TRIGGER bit 13, TRACE_POST 8,191. RPT_CTRL is 0 from before the script until the core's report port has been refused for 20 us, then 1. Stopped after the ring has drained
     - event 13 exactly once, between the first header word and the first occasion start, at TRACE_TRIGGER_INDEX. Event 12 twice: the script's commit before the first occasion start, and set 6 after occasion 1 of slot 2 starts and before occasion 0 of slot 3. WEIGHT_STATUS 6 at the end. Event 4 before the link takes its first record, with no record accepted and no second event 4 until then, and a record taken between any two later events 4. Records accepted in the model's order. Events of clk_sdram and clk_rpt against the source, see below
   * - top_trace_starved
     - TRACE_RECORD 0x0062ED, TRACE_TRIGGER bit 9, TRACE_POST 8,191. clk_sdram is held in reset for 7 us from the first clk_core cycle of occasion 0 of slot 1, then capture is set up again
     - event 9 exactly once, at TRACE_TRIGGER_INDEX, and SLOTS_ABORTED 1. An event 3 between the occasion hit by the reset and the abort, a header word after the abort, occasion 1 of the aborted slot never started. Banks full one fewer than occasion starts, SLOT records half the banks full. Every event 3 inside a slot in progress, from a header word until its occasion 1 starts and then until that bank is full. Event 13 exactly twice: after the second header word and before the first occasion start, and after the second header word that follows the abort and before the next occasion start
   * - top_trace_wrap (``make tb-top-long``)
     - top_trace_wrap_n16 (80 slots of 32 users, written by tests/cases/make_top_trace_wrap.py; with one user per slot the changed core's records gave too few entries to wrap the ring in 40 ms), every event recorded, TRACE_TRIGGER bit 2, TRACE_POST 8,191
     - the capture ends by itself with TRACE_STATUS running 0, triggered 1, wrapped 1, and TRACE_START and TRACE_TRIGGER_INDEX equal to the next write index, above 0. All 8,192 entries are read through both pages (TRACE_PAGE reads 1 afterwards) and unrolled from TRACE_START. The oldest entry holds the triggering SLOT record. Every entry is non-empty with a delta of at least 1. Records written and accepted follow the model from the first SLOT record on, at least 100 of each. Occasion starts alternate between occasions 0 and 1, SOF and EOF alternate, and record gaps match the report port as above

The events of clk_sdram and clk_rpt are also taken at the inputs of the trace
(``sdram_events`` and ``rpt_events`` of prach_top) in their own clocks while
top_trace_switch captures. The entries that carry one domain's events must be
those source events in order, cut into runs that each span at most 17 source
cycles (one 16-cycle hold-off and a register). Two such entries must be at
least 5 clk_core cycles apart, since 16 cycles of clk_sdram or clk_rpt last
5.3 clk_core cycles or more. A search over every cut decides this, because a
run can hold the same event twice. The test prints how many source cycles were
merged.

Resets and the first access
---------------------------

The requirements ask for each domain's reset alone in mid-traffic with an
access in the first cycle after the reset ends. This table lists what the
tests do at that cycle.

.. list-table::
   :header-rows: 1

   * - Domain
     - Test
     - Access at the first cycle after the reset
   * - clk_sdram, clk_core, clk_rpt
     - top_reset_sdram, top_reset_core, top_reset_rpt
     - a register read held by the master while the target is in reset, found by the target in its first cycle
   * - clk_host (register bus)
     - top_reset_host
     - a read of ID put into the bridge chip in the first clock after the reset
   * - clk_host (USB FIFO port)
     - top_usb_host_reset, top_usb_power_up
     - a command word offered two edges before, one edge before, at and one edge after the releasing edge, and from before the first usb_clk edge
   * - clk_fh
     - top_reset_fh
     - none in the domain. clk_fh has no register target. The RX_STATUS read queued behind the release reaches clk_sdram shortly after the release and must read bits 8:0 as 0x100, since training reruns after the reset, but it is not timed to the first clk_fh cycle. The fronthaul lanes carry a word in every cycle, so the receiver always sees data in its first cycle, but no test checks that cycle's word

Decisions
---------

These rules were needed to write the tests and are not stated in the
specification.

* A clk_core reset clears the core's registers. Before the testbench holds
  clk_core in reset it clears the replay enable bit of BRIDGE_CTRL, and after the
  release it rewrites the core's script and sets replay enable again.
* The write of RESET_CTRL that pulses the clk_host reset may go unanswered. The
  testbench accepts its status word or none, and requires the answer to the read
  queued behind it.
* After a clk_sdram reset the testbench writes RX_CTRL, BURST_LENGTH and
  BRIDGE_CTRL again and arms a new burst.
* A slot that carries the damaged flag although the model has none is not
  compared, because its regions hold stale data.
* The report receiver takes a second transition within half a bit as a glitch
  of zero width. The ODDRX1F model produces one at each rising clock edge when
  its first bit changes.
* Command words that the host port has taken from the bridge chip before a
  clk_host reset are lost with the reset. The testbench sends the read that
  follows a clk_host reset pulse only once the reset has ended, in the first
  clock after it.
* BUS_STATUS bits 15:0 count timeouts only. An access that ends at once because
  its target is still busy sets error bit 2 but is not counted.
* While the radio clock is absent, the clk_fh domain stays in reset and
  RESET_STATUS bit 0 reads 1.
* After a clk_sdram reset the relock sequencer restarts and holds clk_fh in
  reset for a while, so RESET_STATUS bit 0 can read 1 just after the release.
* A burst that lost slots keeps one ring entry open (BRIDGE_STATUS bits 8:0 at 1,
  bit 16 set) while it waits for the SOFs it still expects. The testbench takes
  the ring as drained when SLOTS_STORED equals SLOTS_RELEASED after the stream
  has ended.
* Trace event 0 fires for each header word, so a slot gives two entries with
  it. Event 14 sets bit 5 in the same entry, because occasion 1 starting is an
  occasion start.
* A 16-cycle hold-off starts when the sender passes events on, and events that
  fire during it leave together when it ends. Events that fire with the sender
  idle leave at once, so two events a few cycles apart can still make two
  entries.
* Arming starts the write index at 0, as TRACE_START reads 0 until the ring
  wraps.
* A frame with a bin count below 16 is closed by the bridge only at the next
  SOF, so as the last frame of a stream it is never stored (seen on the first
  run of top_trace_skip, with BRIDGE_STATUS 0x40001 and two slots stored after
  the stream). top_trace_skip therefore sends a fourth frame after the 3-slot
  burst. Its SOF closes the skipped slot, and the bridge does not store it, so
  no stored slot follows the skipped one and the comparison of the other
  slots does not depend on the floor of the slot before.
* The interface document does not say which word of a record marks it as
  written or accepted. The timestamp check therefore accepts gaps that match
  either the first words or the last words, for every record of the run.
* The report link takes one record per frame, so records taken (event 22) are
  far more than 16 clk_rpt cycles apart and never merge. One release request
  and one acknowledge (events 23 and 16) are expected per SLOT record.
* A weight set needs 2,048 register writes, about 450 us through the USB FIFO,
  so a scheduled set must be written at least that long before the occasion that
  triggers its commit. A script that reaches its wait after that occasion has
  started fails.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make tb-models``
     - 16 passed, 0 failed. Each planted fault caught: FPGA driving while oe_n is low, rd_n in the same cycle as oe_n, wrong tag, code violation, bad CRC, late frame on one lane, wrong disparity, changed record, bad field, missing file.
   * - ``make tb-core``
     - 5 cases, 4 tests each, all passed; every stage file equal to the model (short_n16: 6,144 correlator, 3,072 lane, 49,152 IFFT and profile lines, 116 candidates, 100 records)
   * - ``make tb-core TBTOP_ICARUS=1``
     - short_n16 also passes in Icarus (135 s)
   * - ``make tb-core`` with the 13 core2 cases and the five old ones in ``TBTOP_CORE_CASES``, then ``make tb-core-full``, on the changed profile, peak search and merge RTL
     - 19 cases, 95 tests passed, 0 failed in about 3.5 minutes including the build, in two runs on the same RTL. Every stage file equal to the model in every case (core2_merge_load_n16: 6,144 correlator, 3,072 lane, 49,152 IFFT and profile, 192 floor lines, 384 candidates, 387 records). The longest merge is 13,181 cycles of 16,383 in core2_merge_load_n16 (64 candidates and 64 users in each of six occasions) and at most 9,579 cycles elsewhere. Every claim of the 13 cases holds.
   * - Icarus runs (``core_<case>_icarus``) of the core2 cases on the final RTL
     - 9 passed: core2_floor_reset_n16 (261 s), core2_merge_load_n16 (107 s), core2_adjacent_second_n32 (63 s), core2_strong_then_weak_n16 (74 s), core2_floor_weights_n16 (160 s), core2_manual_rules_n64 (81 s), core2_floor_off_n16 (158 s), core2_sidelobe_ratio_n139 (79 s), core2_wrap_n64 (57 s). core2_two_users_n16 (82 s) and core2_floor_burst_n16 (442 s) passed on an earlier version of the peak search and merge RTL. core2_floor_switch_n16 and core2_guard_edge_n251 were not run in Icarus.
   * - ``make tb-core-full``
     - full_n251 passes with every stall setting (32,128 correlator lines, 34 candidates, 4 records)
   * - ``make tb-top-short`` on the first complete top level
     - 1 passed, 14 failed, about 8 minutes. Every test configures the chip, receives records and checks its registers, but every slot arrives with no user. Cause: the bridge replays zeros. The lane entries into the bridge are right (lane 0 starts 1a0000010, 0d701503e, 08fdffb1f as in replay.hex), the SDRAM model holds the right words (ring slot 0 region 0 reads d701503e 8fdffb1f fbbffc03 36fc4039), and the replay entries after the two header words are 000000000. The SDRAM read data path of the bridge is the suspect. The rerun on the bridge with register burst bounds gives the same picture. Apart from the missing users: top_reset_core shows 3 replayed slots and none lost, top_reset_rpt none lost, top_clock_loss relocks 224 us after the clock returns and accounts for every lost slot with a gap flag, top_reset_fh loses 9 of 24 slots, each covered by a gap flag. top_reset_sdram shows SDRAM model violations after the reset (a write burst wrapping from column 511 to 0, a bank open for more than 100 us) and stores no slot after it.
   * - ``make tb-top-full``
     - not run
   * - ``make tb-top-standin``
     - 9 passed, 0 failed in 3 minutes (build 64 s, each test 18 to 51 s). top_normal: 102 records and every stage file equal to the model, 2 ms simulated in 17 s (93 us/s). Passed as well: stalls, reset_host, reset_rpt (10 slots, none lost), bus_timeout (timeout after 10.44 us), weight_swap (5 slots exact with set 6 from slot 3), no_radio (block lock 227 us after the radio clock appeared), clock_loss (relock 138 us after the clock returned, RX_RELOCK_TIME 19), drift at +100 and -100 ppm. With the stand-in these show the host port, core, report link and receiver only, not the bridge.
   * - ``make tb-top-short TBTOP_JOBS=6`` with the trace tests (Verilator)
     - 17 passed, 1 failed in 4 minutes 48 seconds. top_trace_events fails, see below. top_trace_trigger passes: the capture stops by itself with TRACE_STATUS 0x20029, so 41 entries (30 USER records of slot 0, the SLOT record as trigger entry at index 30, 10 more), 38 record gaps timed exactly and 2 through a saturated delta.
   * - top_trace_events
     - fails on one rule. Event 16 (release acknowledged by the bridge) is logged twice per release: 6 entries for 3 releases while RELEASES_SENT reads 3, each pair 5 or 6 clk_core cycles apart (entries 119 and 120, 233 and 234, 346 and 347). The extra entry also lands before the next SLOT record, so the order check of the acknowledge fails as well. Everything else agrees with the interface document: 348 entries, the trigger at entry 115, every other count, the order rules and 96 record gaps timed exactly. The acknowledge enters the trace as the level of rel_ack (``sdram_events`` bit 0 in rtl/top/prach_top.sv) rather than as its rising edge, so the event sender passes it again after its 16-cycle hold-off while the acknowledge is still high. The RTL is not changed here, and the test stays in the suite as a miss.
   * - ``make tb-top-short TBTOP_JOBS=6`` after the top level records the acknowledge on its rising edge (Verilator)
     - 18 passed, 0 failed, top_trace_events included. The Icarus runs were not repeated.
   * - Icarus, first attempt after the test-code change
     - every whole-chip run stalled before the first slot: after 2,100 s the runs on 16-bin slots had simulated 4.1 ms and written no correlator output, where Verilator ends them at 1.84 ms. The radio model sent X for bits 35 to 32 of every block (the sync header), because the signed 6-bit cast of a longint index turned them into negative indices. The receiver locked on the unknown headers, so the block lock check passed, and never passed a frame. The radio model and its own check now index with an unsigned value, and the check fails in Icarus on the old model. Runs that stall like this now stop 100 us after the second SOF.
   * - ``make tb-top-short TBTOP_ICARUS=1 TBTOP_ONLY=_icarus TBTOP_JOBS=6`` after the radio model fix
     - 16 passed, 1 failed in 85 minutes, see the table below. Icarus simulated 1 to 2 us of the chip per second on a shared machine, against about 60 us per second in Verilator.
   * - ``make tb-top-short TBTOP_JOBS=3`` on the four new short tests (Verilator)
     - 1 passed, 3 failed, 46 to 84 s per test. top_usb_host_reset passes, the other three fail as described in the next rows.
   * - top_usb_power_up
     - fails as expected on this RTL. At the first usb_clk edge (5 ns) usb_oe_n, usb_rd_n and usb_wr_n are low, because their I/O registers have no preset and start at 0. The bridge model hands over the offered read (0x20000000) at that edge while rst_host_n is low, and the read is never answered. With the model's protocol checks on from time zero, the same edge also shows rd_n low without oe_n low before it and wr_n low while oe_n is low. The rest of the run passes (102 records exact).
   * - top_usb_host_reset
     - passes. The clk_host reset lasts 18 usb_clk edges. Reads first offered at 28, 18 and 8 ns before the releasing edge and 2 ns after it are each answered exactly once, with no further word in the next 4 us, and no word moves while the port is in reset.
   * - top_trace_switch
     - fails on three rules, described below. Everything else agrees: the report FIFO refuses records after 128 accepted (entry 173) and accepts none until the link takes its first record (entry 174), records are accepted in the model's order, and the 25 clk_sdram source events make 22 entries (3 merged by the hold-off) while the 164 clk_rpt events make 164 entries, all in order and at least 5 clk_core cycles apart. The second weight switch lies between occasion 1 of slot 2 (entry 80) and occasion 0 of slot 3 (entry 107), at entry 83.
   * - ``make tb-top-short TBTOP_JOBS=3`` with the new tests (Verilator)
     - 19 passed, 3 failed in 11 minutes including the build. top_usb_power_up, top_trace_switch and top_trace_starved fail as described here, every other test passes. top_reset_fh reads RX_STATUS 0x100 right after the release
   * - ``make tb-top-long``
     - top_trace_wrap passes in 547 s (29.4 ms simulated). The ring wraps at 25.4 ms and the capture ends at 25.9 ms with TRACE_STATUS 0x60095, so TRACE_START and TRACE_TRIGGER_INDEX are 149. The window holds records 31 to 2,405 written and accepted in the model's order, and 2,224 record gaps timed exactly plus 150 through a saturated delta. The 80 slots give about 8,800 entries against the 8,341 needed, a margin of about 4 slots. The first attempt, which left the capture to the end of the run, stopped waiting for the ring 5 ms after the stream with 21 of 80 slots released, before the ring had wrapped. Its status, TRACE_START, TRACE_TRIGGER_INDEX and sequence checks all failed on the unwrapped capture
   * - top_trace_starved
     - fails on one rule, unrecorded events in entries. Everything else agrees: occasion 0 of slot 1 starts at entry 10, the stream starves at entry 11, the slot is aborted at entry 14 (the trigger), SLOTS_ABORTED reads 1, and each of the 3 starved entries lies inside a slot in progress.
   * - ``make tb-top-short TBTOP_JOBS=3`` after the trace fixes (Verilator)
     - 21 passed, 1 failed, top_usb_power_up as expected (USB word 20000000 taken while the host port is in reset). top_trace_switch: 372 entries, event 13 once, event 12 twice, the report FIFO full at entry 170 after 128 records, 22 clk_sdram entries for 25 source cycles and 164 clk_rpt entries. top_trace_starved: abort at entry 14, locks at entries 2 and 17 (second header word after the abort at 16), reports pass with ``--ring-restart``. top_trace_trigger: the idle commit of set 0 gives entry 0 with bit 12 alone

.. list-table:: Icarus whole-chip runs, 6 side by side
   :header-rows: 1

   * - Test
     - Result
     - Run time
   * - top_normal_icarus
     - passed, records and every stage file equal to the model
     - 970 s
   * - top_stalls_icarus, top_reset_host_icarus
     - passed
     - 973 s, 980 s
   * - top_crc_icarus, top_drift_fast_radio_icarus, top_drift_slow_radio_icarus, top_no_radio_icarus, top_bus_timeout_icarus
     - passed
     - 1,135 s, 1,165 s, 1,382 s, 1,381 s, 1,332 s
   * - top_reset_rpt_icarus, top_reset_sdram_icarus, top_clock_loss_icarus, top_reset_core_icarus, top_reset_fh_icarus
     - passed
     - 2,465 s, 2,714 s, 2,882 s, 3,020 s, 3,193 s
   * - top_trace_events_icarus
     - failed, with the same two errors as in Verilator (event 16 twice per release)
     - 1,267 s
   * - top_unknown_test_fails_icarus
     - the unknown name stops the run at time 0
     - 1 s
   * - top_trace_trigger_icarus, top_weight_swap_icarus
     - passed
     - 1,101 s, 1,677 s

Checks seen to fail on planted faults: every check of the trace tests, through a
patched copy of the testbench that corrupts what the host reads back (each
trace register in turn, an entry's delta, event bits moved to another entry or
cleared, a record type swapped, a read from an unmapped address, the report
port times dropped), 36 runs that each failed with the message of the check it
aimed at. The stall check fired at 846 us in a run that never set up the
capture, and ``+test=bogus`` stops both simulators (top_unknown_test_fails).

Checks seen to fail on real faults during these runs: the report checker on
records formed with the old weight set when the commit came too late, the
weight script wait on an occasion that had already started, the read after a
clk_host reset when the read was queued before the reset, and the timeout count
when the testbench counted a busy answer as a timeout.

Findings of the new trace tests
-------------------------------

Three rules of the trace tests failed on the first RTL, and the RTL and the
interface document were changed to meet them.

1. Entries held events that TRACE_RECORD does not select (top_trace_switch
   entry 4 held event 3 next to event 13, top_trace_starved entries 0, 2, 40
   and 60 held events 17, 13 and 22 next to recorded ones), because core_trace
   wrote every event of the cycle and used TRACE_RECORD only to decide whether
   to write. core_trace now masks the events, and the trigger entry adds the
   trigger events of its cycle.
2. Event 12 was logged once instead of twice. It fired when the active set
   index changed, so the script's first commit, which switches the copies but
   keeps index 0, left no entry. It now comes from the weight store's swap.
3. Event 13 was logged five times for five slots, on the rising edge of the
   unpacker's header lock, which falls at the end of every slot. It now fires
   once per acquisition.

Once its trace checks passed, top_trace_starved reached its report check and
failed on five slots: the slots stored after the clk_sdram reset carry ring
indices 0 to 4, where the checker expected 1 to 5. The specification's reset
table says that the reset clears the ring pointers, and the same five errors
appear when the checker is run on the reports of the first RTL, so the checker
was wrong. It now takes ``--ring-restart``, which lets the ring start again at
entry 0 once, and only top_trace_starved passes it.

Checks seen to fail for these changes: with the trigger events left out of the
entry (``entry_events`` set to the recorded events alone), top_trace_trigger
fails with "trigger entry of the commit 23000000, expected only the weight
switch 001000". With the abort no longer clearing the lock, top_trace_starved
fails with "trace event 13 (core locked at the first slot and after the
abort): 1 entries, expected 2" and on the lock's place after the abort. The
checker with ``--ring-restart`` fails on a received ring index raised by one
after the restart (1 problem) and on a restart slot not at entry 0
(4 problems). Without the option it fails the unchanged reports with 5
problems. The testbench plants ``commit_entry`` (bit 12 cleared in the read
entry) and ``lock_kept`` (every lock after the first removed) fail the same
checks with their own messages.

Checks of the new tests seen to fail: top_usb_power_up on the RTL as it is
(word taken in reset, never answered). With ``+plant=`` on the
top_usb_host_reset run, an answer word inverted (``usb_answer``) and a second
answer added (``usb_twice``) each failed all five resets with their own
message. On top_trace_switch, the planted faults ``merge_lost`` (one entry of
each domain dropped), ``merge_rate`` (two entries 4 cycles apart),
``switch_lost``, ``lock_twice`` and ``full_accept`` (the link's first record
taken removed, so a record is accepted while the FIFO is full) each gave the
message of its check. On top_trace_starved, ``starved_late`` (starvation moved
after the abort and to the last entry), ``abort_twice`` and ``bank_extra``
did the same. On top_trace_wrap, ``wrap_page`` (page 0 read in place of
page 1) failed the record order, occasion and frame order and timestamp
checks. The register comparisons of SLOTS_ABORTED, WEIGHT_STATUS and
TRACE_TRIGGER_INDEX, the header after the abort and the occasion 1 of the
aborted slot were not planted.


Open items of the host port, trace and long runs
------------------------------------------------

The tests below close the trace, request and long-run items that release 1.0
left open. The runs below were made in Verilator before the changed core back
end was merged, so the core RTL and model in them are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make tb-top-short TBTOP_JOBS=3``, and ``TBTOP_JOBS=2`` after the check-read timeout was added to top_requests
     - 26 passed, 0 failed in 9 minutes 20 seconds, the build 137 s, and again 26 of 26 in 14 minutes with two jobs beside the burst run. top_requests refuses 85 unaligned accesses and sees the arming write taken 2 times with status 00. top_trace_reset stops with TRACE_STATUS 0x20004 and the trigger at entry 3, the lock at entry 2. top_trace_skip (skipped slot in the middle, as first committed) finds the skip of slot index 1 at entry 6, in the entry of the next slot's first header word, and SLOTS_DAMAGED 1. top_trace_gap sees the first header words of slots 0 and 1 25,036 clk_core cycles apart and of slots 1 and 2 2,062 apart. top_clock_loss traces the loss at entry 3 after 2 SOF and 1 EOF, with 13 SOF in all
   * - ``make tb-top-switch``
     - passed in 336 s, 26 of 26 slots equal to the model. The progress line reads ``expected from the scenario: 0 slots dropped (26 stored, ring of 341), 0 aborted, 0 release errors``, and all three counters read 0
   * - ``make tb-top-long-plant TBTOP_JOBS=2``
     - 9 of 9 faults caught, 405 to 498 s per simulation. top_plant_ring_full: ``slots dropped: register 1018 reads 00000001, expected 00000000``, with SLOTS_STORED, SLOTS_PROCESSED and the slots replayed at 25 of 26. top_plant_release_error: ``release errors: register 1028 reads 00000001, expected 00000000`` and no other error. top_plant_abort: ``slots aborted: register 2024 reads 00000001, expected 00000000`` and SLOTS_PROCESSED 25
   * - ``make tb-top-stream``
     - both runs passed (451 and 457 s of simulation, 21 ms simulated each), 20 of 20 slots equal to the model, and both print ``expected from the scenario: 0 slots dropped (20 stored, ring of 341), 0 aborted, 0 release errors`` with all three counters at 0
   * - ``make tb-top-burst``
     - see below
   * - ``make tb-models``
     - 16 passed, 0 failed, after host_top declared its command state before the access engine, which Icarus 13 needs to elaborate the host link bench
   * - ``make host-ooc``, ``make host-depth``
     - host_top 274.95 MHz against 133 MHz on seed 1, no clk_host endpoint above four LUT levels

Checks seen to fail. The host port of commit 95ff4f7 (unaligned addresses passed
on, no error bit for a busy trace) was built into the top bench and run on
top_requests and top_trace_trigger. top_requests failed with 158 errors, among
them ``unaligned read at 0001: errors 00 value 00000000, expected 02 and
deaddead``, ``unaligned read at 1001 raised 1 register bus requests`` (72 such
lines), and top_trace_trigger failed on every trace read while capture runs
(``trace read at c000 while capture runs (armed): errors 00 value deaddead``,
the 16-word burst and the read from 0xBFF8). Through ``+plant=`` each further
check gave its own message: ``unaligned_reach`` (a request counted at 0x1005),
``reset_once`` (the write under reset counted once), ``busy_status`` (status
00 on a busy trace read), ``post_extra`` (one more entry than the trigger
entry), ``loss_twice`` (event 18 twice), ``skip_start`` (an occasion start
added), ``gap_lock`` (event 13 at the second slot), ``gap_none`` (no gap
found) and ``check_timeout`` (status 10 for the read with clk_core held).
In a second round these plants gave their own messages too:
``unaligned_slow`` (the 1 us bound), ``unaligned_alias`` (THRESHOLD read back
changed), ``reset_state`` (a stop written before TRACE_CTRL and TRACE_STATUS
are read after the write under reset), ``reset_lock`` and
``reset_core_event`` (event 13 removed and event 19 added in top_trace_reset),
``loss_early`` (the loss moved to entry 0, which fails TRACE_TRIGGER_INDEX and
the frame check), ``gap_abort`` (event 9 added), and ``+skip_index=1`` on the
committed skip case (the skip position). Not planted: the check read's
BUS_LAST_TIMEOUT and BUS_STATUS reads, the 4-word unaligned read, the
TRACE_TRIGGER_INDEX of top_trace_skip, the SOF after the relock in
top_clock_loss, and the stop of a long run whose scenario stores more slots
than the ring holds, which no scenario reaches.

Findings. On its first run top_trace_skip put the 15-bin frame in the last
slot. The bridge did not close that slot after the stream: BRIDGE_STATUS read
0x40001 (one entry in use) with 2 slots stored, and the core never saw its
header. A 15-bin frame in the middle is closed by the next SOF and stored with
the damaged flag. The cause of the open slot was not looked into. As the last slot, a frame with 15 bins in its SOF that
carried 16 bins of samples gave 4 CRC errors (one per lane) and was not stored
either, so the tool writes frames of the length that their SOF gives.

With the skipped slot in the middle, the slot after it was compared with the
model's run of top_n16, in which it follows a normal slot. That holds only while
the floor is not averaged over two slots, so the test now skips the last stored
slot. In the suite it then passed in 17.7 s with the skip of slot index 2 at
entry 11, SLOTS_DAMAGED 1, SLOTS_PROCESSED 3 and check_reports.py matching
2 slots with 1 extra damaged flag, and ``skip_start`` still failed it.

Second candidate and two-slot floor
-----------------------------------

The tests named ``top2_*`` check the changed core back end through the whole
chip. They take every expected value from the model, which carries the
two-slot floor from one stored slot to the next, so they compare sequences of
slots rather than single slots. Their cases are tests/cases/top2_*.json. Each
case states its purpose, and its ``claims`` list names the effects that it
exists to show.

.. list-table:: Tests of the change (``make tb-top-short``)
   :header-rows: 1

   * - Test
     - Case
     - Checks
     - Does not check
   * - top2_stream_average
     - top2_stream_average_n16
     - streaming capture of 8 slots, 4 stored. Records exact, and every stage file equal to the model over the whole sequence, floor.hex and cand.hex included
     - a change of FLOOR_CTRL in mid-traffic
   * - top2_core_reset
     - top2_core_reset_n16
     - two clk_core resets from the case's reset plan (below), each with a read of a new register in the first cycle after the reset and the reset values of SECOND_RATIO, DELAY_RULES and FLOOR_CTRL. Records exact with no flag allowed beyond the model's, and lanes, IFFT, profile, floor and candidate files equal to the model
     - corr.hex, because the occasion cut by the first reset leaves correlator lines that the model does not have
   * - top2_skip_manual
     - top2_skip_manual_n16
     - burst capture with a 252-bin slot that the core skips, and W, G and s set by hand in DELAY_RULES and FLOOR_CTRL. Records exact and every stage file equal to the model
     - counts below 16, which the model refuses
   * - top2_core_registers
     - top_n16
     - after the traffic: four clk_core resets, with a read of DELAY_RULES, FLOOR_CTRL and SECOND_RATIO and a refused DELAY_RULES write each pending at the release, the reset values after each reset, 16 DELAY_RULES writes (refused and accepted in turn), and the field widths of SECOND_RATIO and FLOOR_CTRL. Records of the traffic exact
     - a DELAY_RULES write while an occasion is drained
   * - top2_stream_average_claims, top2_core_reset_claims, top2_skip_manual_claims
     - the three cases above
     - ``tb/tools/check_claims.py`` on the model's files, below
     -
   * - top2_claims_catch_change
     - top2_stream_average_n16
     - a copy of the model's floor.hex in which one beam of slot 6 is not averaged must make check_claims.py fail
     -

DELAY_RULES must keep its fields and set bit 31 for a window outside 1 to 8
or a guard below twice the window, whatever bit 16 says, and clear bit 31 at
the next accepted write and at no other write. The steps start from the state
that the step before left, so a write that is taken when it should be refused
shows in the next read as well.

Claims
~~~~~~

``tb/tools/check_claims.py CASE MODEL`` reads the model's floor.hex, cand.hex
and reports.hex and fails when a claim of the case no longer holds. Where a
claim compares with another setting, it runs the model again on a copy of the
case with that one thing changed.

.. list-table::
   :header-rows: 1

   * - Effect
     - Holds when
   * - ``averaged``
     - every floor used in the slot is ``(F + F_prev + 1) >> 1`` with F_prev from the stored slot before, and at least one differs from F
   * - ``own_floor``
     - every floor used in the slot equals the own floor
   * - ``averaging_changes_users``
     - the slot is averaged, and with FLOOR_CTRL bit 0 clear the model reports a different set of users (occasion, beam, rank, cell) in it
   * - ``reset_changes_users``
     - the slot uses its own floor, and without any ``core_reset_before`` or ``replayed`` key the model reports a different set of users in it
   * - ``second_candidate``
     - cand.hex has a rank 1 candidate to report in the named beam, and reports.hex a USER record of that beam with W0 bit 18 set

In top2_stream_average_n16 slot 0 puts three strong users into beam 10, whose
own floor then holds the two users outside the guard. The averaged floor of
slot 2 still carries it, so the weak user of slot 2 in that beam is reported
only with averaging off. In slot 4 two users 100 cells apart share beam 20,
and the second one passes the threshold only because slot 2's floor halves it.

clk_core resets in traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot with ``core_reset_before`` gets a clk_core reset before it, and the model
clears both floor tags there. ``tb/tools/reset_plan.py`` turns these keys into
the reset plan, and ``+test=core_reset_plan`` with ``+reset_plan=FILE`` runs it.
Which slots carry the replayed flag follows from the reset table of the
specification: the bridge rewinds to the oldest unreleased slot, and a rewound
slot is flagged when its header went out before the reset. The testbench
therefore places each reset where exactly one answer is possible:

* A slot with ``replayed`` as well is hit right after its occasion 0 starts,
  before any of its records can leave. It is the only slot replayed.
* Any other slot is reset before while the core is idle, after every earlier
  stored slot has been released and before its own header has gone out, so no
  slot is replayed.

Before each reset the testbench clears BRIDGE_CTRL bit 3, reads SLOTS_RELEASED
(every earlier stored slot) and SLOTS_REPLAYED (the headers sent so far, the
hit slot included), and fails when either differs, because the model's flags
would then not be the ones that the chip gives. After the reset it writes the
register script again and sets bit 3, as the interface document describes.
The case spaces its slots 300 us apart (5,000 blocks), so stored slots arrive
600 us apart, while the back end takes about 8,200 cycles (164 us) per
occasion whatever N is. In the first run the testbench saw slot 8 released at
3,524 us of simulated time, and slot 10's frame ends at 3,743 us. At the first
reset, slot 4 is replayed and uses its own floor, and slot 6 finds no valid
tag. At the second, slot 10 uses its own floor.

Results of the change
~~~~~~~~~~~~~~~~~~~~~

The run below used the RTL and the model of the change with the delay window
of 1 to 8 and the suppressor, on Verilator with ``TBTOP_JOBS=3``. The build
took 133 s on a loaded machine.

.. list-table:: ``make tb-top-short``, 23 passed, 7 failed
   :header-rows: 1

   * - Test
     - Result
   * - top2_stream_average, top2_skip_manual, top2_core_reset
     - passed: records exact (4, 4 and 7 slots, 10, 11 and 20 records) and every compared stage file equal to the model
   * - top2_core_registers
     - passed. Each first-cycle read was answered 285 ns after the release and the refused write 225 ns after it, and all 16 DELAY_RULES steps read back as specified
   * - the three claims tests and top2_claims_catch_change
     - passed, and the planted change caught
   * - top_normal, top_stalls, top_crc, top_reset_host, top_reset_rpt, top_drift_fast_radio, top_drift_slow_radio, top_no_radio, top_bus_timeout, top_weight_swap, top_trace_events, top_usb_power_up, top_usb_host_reset, top_unknown_test_fails, top_checker_catches_change
     - passed
   * - top_clock_loss, top_reset_fh, top_reset_sdram, top_reset_core, top_trace_starved
     - failed on W3 of the slots after a damaged, gap-flagged, replayed or lost slot or a ring restart (below)
   * - top_trace_trigger, top_trace_switch
     - failed, because top_n16 and top_weight_swap_n16 now give 7 and 11 records, too few for these tests (below)

Five of the earlier tests run cases whose model knows nothing of the damage,
gap, replay or ring restart that the test causes, so the model averages the
floor of the slot after it. The specification's two-slot rule gives the own
floor there, and the RTL reports the own floor. The first difference of each
is in W3, and the received value equals the own floor in the model's
floor.hex:

.. list-table::
   :header-rows: 1

   * - Test
     - First difference
     - Received W3, model's F, model's Fu
   * - top_clock_loss
     - slot 73 (gap flag, slots 62 to 72 missed), occasion 1, beam 13
     - 0xe84, 0xe84, 0x766
   * - top_reset_fh
     - slot 71, occasion 0, beam 25
     - 0x1506, 0x1506, 0xa9a
   * - top_reset_sdram
     - slot 72, the first slot after the ring restarts, occasion 0, beam 10
     - 0xe8e, 0xe8e, 0x76c
   * - top_reset_core
     - slot 41, the second of three replayed slots, occasion 0, beam 24
     - 0x1582, 0x1582, 0xade
   * - top_trace_starved
     - slot 78, after the clk_sdram reset, occasion 0, beam 24
     - 0xea9, 0xea9, 0x11e0

These tests failed in that run. check_reports.py now takes the floor of every
received occasion from the records that arrived ("Floor of each received
slot" below), and the five tests pass. For top_reset_core
the received records were checked against a copy of top_traffic_n16 with
``core_reset_before`` on slot 40 and ``replayed`` on slots 40 to 42, the three
slots that arrived with the flag, and all 10 slots matched exactly. That copy
was made by hand and is not committed, because which slots the bridge replays
in that test depends on how far the core has got when the reset comes.

top_trace_trigger waits for 10 records after the trigger on slot 0, and
top_n16 now gives 7 records in all (4 USER, 3 SLOT), so the capture never ends
("TRACE_STATUS 00030007 after the capture"). top_trace_switch needs 128
records with the link off to fill the report FIFO, and top_weight_swap_n16
gives 11 ("the report FIFO never refused a record with the link off"). Release
1.0's floor passed many noise cells in these cases, which gave these tests
their records.

Trace tests on their own case
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 truncated the floor of a 16-bin noise-only beam to 0, so noise
cells of power 1 to 4 passed THRESHOLD and were reported. They made 95 of the
99 USER records of top_n16 and 148 of the 154 of top_weight_swap_n16. The
floor of the change keeps its fraction bits after the automatic power shift,
so the model now reports only the users of each case.

.. list-table:: USER records per slot in the model
   :header-rows: 1

   * - Case
     - Release 1.0
     - The change
   * - top_n16
     - 30, 34, 35 (102 records with the SLOT records)
     - 1, 2, 1 (7 records)
   * - top_weight_swap_n16
     - 25, 43, 28, 32, 26 (159 records)
     - 1, 2, 1, 1, 1 (11 records)
   * - top_trace_records_n16
     - not run
     - 1, 32, 32, 32, 32, 32 (167 records)

top_trace_trigger needs U0 + 11 records (12 with U0 = 1), and top_trace_switch
needs at least 129. Both tests now run top_trace_records_n16, and their checks
are unchanged. The shared cases stay as they are, so no other test changed.

.. list-table:: ``make tb-top-short TBTOP_ONLY="top_trace_trigger top_trace_switch"``
   :header-rows: 1

   * - Test
     - Before (shared case)
     - After (top_trace_records_n16)
   * - top_trace_trigger
     - failed, "register 8004 still 00030007 after 5000 us", 7 records in all
     - passed, TRACE_STATUS 0x2000C, TRACE_TRIGGER_INDEX 1, 12 entries in the model's record order, 9 record gaps timed exactly and 2 through a saturated delta
   * - top_trace_switch
     - failed, "the report FIFO never refused a record with the link off"
     - passed, report FIFO full at entry 179 after 128 records accepted, first record taken at entry 180, 400 entries

The whole short suite then gave 28 passed and 6 failed in 6.5 minutes with
``TBTOP_JOBS=3`` and the simulator already built. The six failures are
top_clock_loss, top_reset_fh, top_reset_sdram, top_reset_core,
top_trace_starved and top_trace_reset. Each simulation passed, and each test
fails in check_reports.py on W3 of the first slot after a damaged,
gap-flagged, replayed or lost slot, as described above. top_trace_reset fails
exactly as top_reset_core does (slot 41, W3 0x1582 against the model's
0xade). top_trace_trigger_icarus takes the new case as well and was not run.

The checks of both tests were seen to fail on the new case. A capture that
writes one entry more after the trigger (core_trace loads TRACE_POST + 1)
failed top_trace_trigger with "TRACE_STATUS 0002000d after the capture,
expected 0002000c". A report FIFO of 1,024 words failed top_trace_switch with
"the report FIFO never refused a record with the link off", because 167
records fit. Both faults were planted in scratch copies outside the
repository. The testbench plants ``full_accept`` and ``switch_lost`` failed
top_trace_switch with the messages of their checks.

Planted faults
~~~~~~~~~~~~~~

Each check of these tests was seen to fail on a fault planted in a scratch
copy of the RTL or the model outside the repository. The RTL faults were
planted in copies of the commit whose results are given above, and each copy
was built and run with ``make tb-top-short BUILD=... TBTOP_ONLY=...``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Caught by
   * - DELAY_RULES refuses no guard below twice the window, bit 31 never cleared by an accepted write, FLOOR_CTRL reset value 0x701
     - top2_core_registers
     - 20 errors: the first-cycle read of FLOOR_CTRL and the reset values after every reset, the refused write in the first cycle, each guard refusal and each step that must clear bit 31
   * - DELAY_RULES takes a window of 9
     - top2_core_registers
     - both window 9 steps ("wrote 00001209, reads 00001209, expected 80010804")
   * - a replayed slot leaves a valid floor tag
     - top2_core_reset
     - slot 6: weak user of beam 10 missing and W3 averaged
   * - the clk_core reset keeps the floor tags
     - top2_core_reset
     - slot 10: W3 0x175 against the model's 0x138, weak user of beam 25 missing
   * - only a slot number one ahead counts, so streaming capture never averages
     - top2_stream_average
     - slot 2 reports the weak user of beam 10, slot 4 loses its second candidate, W3 of slot 6
   * - the model never averages
     - check_claims.py on the three cases
     - 4 of 4, 7 of 7 and 1 of 2 claims not shown
   * - the model's clk_core reset clears no tag
     - check_claims.py on the reset case
     - slot 10 not on its own floor
   * - the model's ring-index test removed
     - check_claims.py on the skip case
     - slot 2 averaged over the skipped slot
   * - the second candidate's report bit cleared in cand.hex, or its rank bit cleared in reports.hex
     - check_claims.py on the stream case
     - second_candidate, with the message of each
   * - one beam of slot 6 not averaged in floor.hex
     - top2_claims_catch_change, in the suite
     - averaged: slot 6 occasion 1 beam 20

The reads before each clk_core reset were seen to fail on reset plans edited
by hand and run on the same simulator. An idle reset asked before slot 6 of
top2_core_reset_n16, whose header had already gone out, gave "slot headers
sent at the clk_core reset: register 1010 reads 00000005, expected 00000004"
and "slot 6 reached the core before its reset". A reset inside slot 44 of
top_traffic_n16, where the core runs behind the burst, gave "slots released at
the clk_core reset: register 1014 reads 00000003, expected 00000004" and the
same header count error.

Floor of each received slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model writes reports.hex as if every stored slot arrived undisturbed.
After a clock loss, a domain reset, a starved replay or a ring restart the chip
uses the own floor in slots where the model averaged, so
``check_reports.py`` takes the floor of each received occasion from the
records that arrived. It walks the complete slots in the order received and
keeps the two floor tags of the specification's two-slot rule. Occasion o of a
slot is averaged only when FLOOR_CTRL AVERAGE is set, the tag of occasion o is
valid, and the slot's ring index, slot number, bin count, weight set and flags
meet the rule. A slot with any flag leaves no valid tag, a skipped slot (bin
count outside 16 to 251) leaves both tags alone, and every other slot sets
both.

.. list-table::
   :header-rows: 1

   * - Value
     - Taken from
   * - ring index, slot number, flags, bin count
     - the received SLOT record
   * - weight set
     - the model's SLOT record of the same slot
   * - FLOOR_CTRL, THRESHOLD, SECOND_RATIO, SIDELOBE_RATIO, DELAY_RULES
     - the case named by ``--scenario``, through ``model.scenario.register_values``
   * - clk_core resets
     - the test's ``core_resets.txt``, named by ``--core-resets``
   * - own floor F and cell powers
     - floor.hex and profile.hex in the folder of the model's reports.hex

A model slot that did not arrive may still have been drained by the core, for
example when a report link reset lost its records or a clk_sdram reset aborted
it. For each such slot between two received slots the checker adds every tag
that the slot could have left: no valid tag, or the slot's own tag at any ring
index that it could have held (the entries after the last received slot, and
those below the next one). When these tags give different floors, the slot
fails with "the floor cannot be decided from the records". In the short suite
every slot after such a gap carries a flag or opens a new ring, so each floor
is decided.

A clk_core reset clears both tags, and the records show it only when a slot is
replayed across it. The top-level testbench therefore counts every fall of the
clk_core reset after the first release and writes ``core_resets.txt`` in the
test's folder, one line ``reset SSS RRR`` per reset with the slot number and
ring index of the next occasion that the core starts, or ``reset none`` when
no occasion follows. The checker clears the tags exactly before the first
received slot with that number and ring index, and fails when that slot never
arrives. Every test that runs the testbench passes its list, so a reset that
the list does not name is never accepted.

Where the floor of a slot differs from the model's, the expected USER and SLOT
records of that slot are formed again from profile.hex and floor.hex with the
model's own functions (``used_floor``, ``beam_threshold``, ``peak_search``,
``beam_merge``, ``user_record``, ``slot_record``), with the previous slot's own
floor where the rule averages and the own floor alone where it does not. Each
such occasion is printed, for example::

   check_reports: slot 73 occasion 0 uses its own floor, where the model used the mean with slot 72

Every model slot is also formed again with the model's own decisions, and the
run fails unless each one equals reports.hex. It fails as well when an own
floor of floor.hex differs from the floor of the cells in profile.hex, when
floor.hex does not follow the rule on the model's own records, and when a
stage file is missing or holds an unparsed line. The long runs read a model
run without stage files and pass ``--no-stages``, so any slot whose floor
differs from the model's fails there.

``tb/tests/test_check_reports.py`` runs the model on
tests/cases/check_reports/floor_n16.json (five burst slots, in which three
strong users of slot 11 make the averaged floor of slot 12 hide a weak user)
and on copies with ``replayed``, ``core_reset_before``, streaming capture, a
new weight set or a new bin count. The copies give the records that the
two-slot rule leads to after each disturbance, and the tests turn them into
damaged, gap, lost and restarted sequences. They run in ``make tb-models`` as the test
check_reports_unit (28 tests, about 16 s).

.. list-table:: Planted faults of the floor rule
   :header-rows: 1

   * - Fault
     - Run on
     - Caught by
   * - received W3 of slot 73 raised by one
     - a copy of top_clock_loss's reports
     - "slot 73: records differ", expected 5f000e84, received 5f000e85
   * - profile.hex removed
     - a copy of the model folder of top_long_n16, with top_clock_loss's reports
     - "cannot read .../profile.hex"
   * - the line of the second reset removed
     - a copy of top2_core_reset's core_resets.txt
     - slot 10, expected W3 0x175 (averaged with slot 8), received 0x138 and a third record (the weak user of beam 25)
   * - the testbench never counts a clk_core reset
     - a testbench copy built and run on top2_core_reset and top_reset_core
     - top2_core_reset on slot 10 as above. top_reset_core passes, because its three replayed slots show the reset
   * - flags left out of the rule
     - a checker copy, on the outputs of the short suite
     - top_clock_loss, top_crc, top_reset_fh
   * - a flagged slot leaves a valid tag
     - as above
     - top2_core_reset, top_clock_loss, top_crc, top_reset_core, top_reset_fh, top_trace_reset
   * - clk_core resets of the list not applied
     - as above
     - top2_core_reset
   * - ring index test removed
     - as above
     - top2_skip_manual, top_reset_sdram, top_trace_starved
   * - only a slot number one ahead counts
     - as above
     - top2_core_reset, top2_stream_average
   * - weight set left out
     - as above
     - top_weight_swap
   * - bin count left out
     - as above, and the unit tests
     - no short test. The unit test of a new bin count
   * - slots that did not arrive add no tags
     - as above, and the unit tests
     - no short test. The unit test of an unseen slot before an adjacent ring entry
   * - the model's records expected for every slot, as before this change
     - as above
     - top_clock_loss, top_reset_core, top_reset_fh, top_reset_sdram, top_trace_reset, top_trace_starved

The unit tests also plant a W3 changed by one, averaged records after a
flagged slot, missing and broken stage files (an own floor changed, an
unparsed line, a missing cell), reset lists that are empty, say ``none``, name
the next slot or the wrong ring, or cannot be read or parsed, ``--no-stages``
on a disturbed run, a case with AVERAGE clear and a missing case. Each fails
with its own message.

.. list-table:: ``make tb-top-short TBTOP_JOBS=5`` on commit dc9667d, 32 passed, 2 failed in 4 minutes
   :header-rows: 1

   * - Test
     - Result
   * - top_clock_loss, top_reset_fh
     - passed. 6 occasions on their own floor where the model averaged: the damaged slot 61, the gap-flagged slot (73 and 71) and the slot after it
   * - top_reset_sdram, top_trace_starved
     - passed. The first slot after the ring restarts (72 and 78) uses its own floor
   * - top_reset_core, top_trace_reset
     - passed. The listed reset falls before slot 40 (ring 0), and the replayed slots 40 to 42 and slot 43 use their own floor
   * - top2_core_reset
     - passed. Both listed resets (before slots 4 and 10) are applied, and every floor equals the model's
   * - top_requests, top2_core_registers
     - passed, with 2 and 4 resets listed as ``reset none``
   * - every other test but the two below
     - passed, every floor equal to the model's
   * - top_trace_trigger, top_trace_switch
     - failed in their trace checks as before (too few records in top_n16 and top_weight_swap_n16, see above). Their received records pass check_reports.py

``make tb-models`` on the same commit gave 17 passed, 0 failed, with
check_reports_unit in 18.5 s. The Icarus runs of the top-level tests were not
repeated, and the Icarus build of the changed testbench was run with
top_unknown_test_fails_icarus only. The long runs were not run with the new
checker.
