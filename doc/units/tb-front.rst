Front-end testbench models and unit testbenches
===============================================

The fronthaul receiver and the speed bridge are tested against two behavioural
models of the parts on the board: an SDR SDRAM model (tb/models/sdram_model.sv)
and a radio model that sends the four fronthaul lanes at bit level
(tb/models/radio_model.sv). Both take their stimulus and their expected results
from the bit-exact model, so a unit testbench never computes a data value
itself. Every testbench prints one line per check and ends with
``N passed, M failed``. It exits with a non-zero status when a check fails or
cannot run.

SDRAM model
-----------

The model is a 256 Mbit x32 SDR SDRAM with 4 banks of 4,096 rows of 512
columns, on the pins of the interface document. It decodes the command on every
rising edge of sd_clk and keeps its memory in an associative array keyed by the
ring's word address (column A[8:0], bank A[10:9], row A[22:11]). Under Icarus,
which has no associative arrays, a dense array of 8 M words is used instead.
The testbench can read and write the memory directly with ``peek`` and ``poke``.

Bursts behave as in the real part. The mode register sets CAS latency 2 or 3
and burst length 1, 2, 4, 8 or full page, sequential only. A full-page burst
runs until BURST TERMINATE, PRECHARGE of its bank or a new READ or WRITE, and
its column counter wraps from 511 to 0 of the same row. A burst that crosses a
row end therefore overwrites the start of the row, as the design review's R1
case describes, and the model flags the wrap as an error (parameter
``ROW_WRAP_IS_ERROR``). Read data leaves tAC after the edge and stays tOH after
the next one. It is unknown in between, so a capture outside the window gets
wrong data. DQM masks write bytes at once and read bytes two clocks later. A
WRITE drops read data still in the pipeline, and a WRITE whose data meets read
data that is still driven is flagged as bus contention.

.. list-table:: Timing parameters (ps unless noted)
   :header-rows: 1

   * - Parameter
     - Default
     - Check
   * - T_CK_PS
     - 7,000
     - sd_clk period
   * - T_RCD_PS, T_RP_PS
     - 20,000
     - ACTIVE to READ or WRITE, PRECHARGE to ACTIVE, REFRESH or LOAD MODE
   * - T_RAS_PS, T_RAS_MAX_PS
     - 42,000, 100 us
     - ACTIVE to PRECHARGE, longest open row
   * - T_RC_PS, T_RRD_PS
     - 63,000, 14,000
     - ACTIVE to ACTIVE, same bank and any bank
   * - T_RFC_PS
     - 63,000
     - AUTO REFRESH to any command
   * - T_WR_PS
     - 14,000
     - last write data to PRECHARGE
   * - T_MRD_CK
     - 2 clocks
     - LOAD MODE REGISTER to ACTIVE or REFRESH
   * - T_AC_PS, T_OH_PS
     - 5,500, 2,500
     - read data valid window, as in the specification's SDRAM budget
   * - T_IS_PS, T_IH_PS
     - 1,500, 800
     - setup and hold of every input but DQ (``CHECK_IO_TIMING``)

The timing defaults are those of a 143 MHz CL3 part and are assumed, not taken
from the datasheet of a chosen device. Every check reports with ``$error`` and
counts in ``violations``, which each testbench requires to be 0. Under
Verilator, run the simulation with ``+verilator+error+limit+1000000`` so that
the first error does not end it.

The model also checks the access rules: ACTIVE to a bank that is open, READ or
WRITE to a closed bank, READ or WRITE before the mode register is loaded, any
command with CKE low, auto precharge (not modelled), reserved mode bits, and row
address bits outside the part.

Initialisation
~~~~~~~~~~~~~~

No command other than NOP may come in the first 100 us (``T_INIT_PS``). While
CKE is low before initialisation the model ignores its inputs, because I/O
registers that wake up at 0 present a command with CKE low in the first cycles.
After that a command with CKE low is an error. The
first command after that must be PRECHARGE ALL, followed by at least two AUTO
REFRESH and a LOAD MODE REGISTER in either order. ACTIVE, READ and WRITE before
that are errors.

Refresh
~~~~~~~

Each AUTO REFRESH covers the next row of the part's internal counter, so row r
is refreshed by refresh number r modulo 4,096. The model keeps the time of the
last 4,096 refreshes and reports an error when a row goes longer than 64 ms
(``T_REF_WINDOW_PS``) without one. It also checks the average. With
tREFI = 64 ms / 4,096 = 15.625 us and t the time since initialisation ended, the
number of refreshes issued must never fall more than 8 (``REFRESH_OWED_MAX``)
below t / tREFI. This tolerance allows a controller to postpone a few
refreshes behind a burst, and no more. A testbench that shortens time scales
both checks by setting ``T_REF_WINDOW_PS`` and ``REFRESH_ROWS``. The longest
interval seen is reported in the summary line.

Throttle
~~~~~~~~

The controller sees nothing but the SDRAM pins, so the model cannot refuse a
command at run time. The throttle instead stretches the part. ``THROTTLE_CK``
(or ``+sdram_throttle_ck=N``) adds N clocks to tRCD, tRP, tRC and tRFC, and the
controller must be built with its own timing raised by the same N, or the model
reports violations. This needs the bridge to take its SDRAM timing (tRCD, tRP,
tRC and tRFC in clocks) as parameters.

For a controller that opens one row per burst, a 64-word burst costs about
3 (tRCD) + 64 + 2 (tWR) + 3 (tRP) = 72 clocks, so 89 % of the cycles carry
data. Raising tRCD and tRP by N gives 64 / (72 + 2N), which is 70 % for
N = 10 (69.6 %). A controller that hides ACTIVE and PRECHARGE behind the
bursts of another bank is slowed less. The R7 run therefore reports the
efficiency that the model measured (data beats over clock cycles) while the
lanes saturate the controller, and that figure, not N, is compared with 70 %.

Radio model
-----------

The radio model sends the four lanes at 600 Mb/s, one bit on each edge of a
300 MHz forwarded clock, from the model's lane0.blk to lane3.blk (36-bit
blocks, most significant bit first, idles included). Each LVDS pair is modelled
as p and n with n = ~p. The design only connects the p side.

The clock is sent edge-aligned: with no skew, a data bit changes at the same
instant as the clock edge that belongs to it, and bit n starts at
``START_PS + n UI``. The clock rises on even bits. ``CLOCK_PHASE_UI`` moves the
clock later by a fraction of a bit (0.5 gives a centre-aligned clock). The
receiver's eye training has to find the sampling point in either case.

.. list-table:: Options (parameter, plusarg)
   :header-rows: 1

   * - Option
     - Meaning
   * - DIR, ``+radio_dir=``
     - folder holding lane0.blk to lane3.blk
   * - PPM, ``+radio_ppm=``
     - frequency offset of the radio; the bit period is 1,666.667 ps / (1 + ppm 1e-6)
   * - SKEW0_UI to SKEW3_UI, ``+radio_skewL=``
     - lane data delay after the clock, 0 to 4 bit times, fractions allowed
   * - JITTER_PS
     - uniform jitter of each data edge, 50 ps peak by default
   * - CLOCK_OFF_PS, CLOCK_ON_PS, task ``clock_gap(off, on)``
     - periods without radio clock and data; both are held low
   * - REPEAT, ``+radio_repeat``
     - loop the streams; without it the lanes are held low after the last block

Every edge time is computed from its bit index, so rounding to 1 ps never
accumulates and a frequency offset is exact over any run. While the clock is
removed the bit index keeps counting at the radio's rate, so the stream resumes
where real time has brought it, as it would after a radio unit is plugged back
in. The function ``block_at(t)`` gives the block being sent at time t.

When a stream loops, the scrambler state jumps at the loop point and the first
58 payload bits after it descramble wrongly. The scenarios loop inside their
leading idles, so no frame is hit.

Testbench parts
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Function
   * - tb/bridge/lane_entries.py
     - writes laneL.ent next to the model's laneL.blk: the SOF, data and EOF entries a locked receiver delivers, each with the index of its last block
   * - tb/bridge/lane_feeder.sv
     - plays laneL.ent into the receiver side of a lane FIFO at line pace, one block every nine clk_fh cycles
   * - tb/bridge/replay_sink.sv
     - takes the replay stream at core pace (3 words in 4 cycles, ``+replay_stall=P`` adds P % random stalls) and compares every slot with replay.hex
   * - tb/bridge/release_driver.sv
     - four-phase slot release on clk_rpt
   * - tb/fh/lane_monitor.sv
     - compares the receiver's lane output with laneL.ent, frame by frame

The replay checker finds each slot by the ring index and slot number of its
header. A slot that comes again must carry the replayed flag, every other header
field and every word must match replay.hex, and a slot cut short by a new header
is an error.

Receiver testbench
------------------

tb/fh/tb_fh.sv connects the radio model to fh_clocking, fh_rx and rx_ctrl as
the top level does. The clk_fh domain reset is the board reset gated by the
sequencer's request, and the gearing is reset with the divider (iddr_rst is
div_rst). Every lane FIFO is always ready. The scenario
tests/cases/fh_realtime_n16.json has one slot of idles and five 16-bin slots of
8,333 blocks each (499.98 us), and the radio loops it. The frame of slot 3 on
lane 1 carries a flipped line bit, so its data words and CRC are wrong.

The testbench releases the reset and does nothing else a host would do. It
polls RX_STATUS through the local register port until every lane shows trained
and locked, checks every frame at the four lane outputs against laneL.ent,
removes the radio clock for 0.3 ms starting 150 blocks into a frame, and waits
for good frames on every lane again.

.. list-table:: Checks of one run
   :header-rows: 1

   * - Check
     - Passes when
   * - lock
     - RX_STATUS shows all lanes trained and locked within 2 ms of the reset
   * - frames
     - at least 12 frames match the model word for word, none differs, none is cut
   * - CRC error
     - the corrupted frames end with EOF CRC bad on lane 1 only, and RX_CRC_ERRORS1 counts each of them
   * - clock loss
     - fh_clock_lost rises within 2 us of the clock stopping
   * - relock
     - every lane delivers a good frame within 20 slots of the clock returning, with no register access, and RX_RELOCKS counts one more
   * - affected slot
     - the frame in progress on each lane ends without an EOF (the bridge sees fh_clock_lost and closes the slot as damaged), and no frame differs
   * - after relock
     - frames keep matching to the end of the run (14 slots)

A lock checker (tb/fh/lock_checker.sv) watches the block lock of every lane.
It takes the header that the gearbox sorts at block phase 8 and, after the
lock has acted on it, fails the run when a header other than 1001 or 0110 was
counted toward lock. While hunting, such a header must leave the good count at
zero and the lane unlocked. While locked, it must raise the bad count, drop the
lock, or fall on the last block of a window. Lock must also follow 64 valid
headers in a row. The checker compares with ``===``, so a header with an X or
Z bit is invalid. Each run prints what every checker saw, for example 181 bad
headers refused while hunting, 91 counted as bad while locked and 5 locks on
lane 0 in the +100 ppm run.

The header case (``+headers``) feeds a fifth fh_lane, which the testbench
drives block by block on a clock of its own, and does not use the radio. The
lane is reset before each of the 14 invalid headers, each sent on 200 blocks
with random payloads, and must not lock. Under a four-state simulator five
unknown headers follow (xxxx, zzzz, 1x01, 0z10, x00x). The lane must then lock
on valid headers within 400 blocks and lose lock again when every second
header is invalid (0000 in Verilator, xxxx in Icarus).

``make tb-fh`` builds the testbench with Verilator and runs it three times: at
+100 ppm with lane skews of 0.0, 1.3, 2.6 and 3.9 bit times, at -100 ppm
with 4.0, 2.7, 1.4 and 0.1, and the header case. It then runs the header case
in Icarus, which is the run that sees unknown headers. ``make tb-fh-plant``
shows the checks failing on four planted faults: a wrong word expected on lane
2 (the frames check fails), the automatic relock turned off after the first
lock (the relock check fails), a copy of fh_lane that takes every header as
good (the lock checker fails in Verilator), and a copy whose lock tests
``header_good !== 1'b0``, which takes an unknown header as good in Icarus as
the lock did before its branches were reordered (the lock checker fails).

The lane output does not flag the slot that the clock loss hits. clk_fh stops
with the radio clock, and the sequencer then resets the domain, so the frame in
progress simply ends. The flag is fh_clock_lost, which the bridge turns into
the damaged flag. That step is covered by the bridge testbench and the top-level
testbench, not here.

Bridge testbench
----------------

tb/bridge/tb_bridge.sv builds the clk_sdram domain as the top level does around
bridge_top. Four lane feeders write the model's lane entries into four
lib_async_fifo lane FIFOs (34 bits, 512 deep) on clk_fh, the replay FIFO
(33 bits, 2,048 deep) crosses to clk_core, where the replay checker takes the
stream at core pace, and the release driver answers every slot that the checker
has taken in full, 20 us later, on clk_rpt. The core reset level reaches the
bridge through lib_sync2. Registers are read on the local register port.

The SDRAM clock is clk_sdram delayed by 3.5 ns (180 degrees) and clk_sdram_rd
by 1.75 ns, as in the clock plan. The board is folded into the model's read
timing so that the RTL can run without delays: with the budget's assumed
figures (4.0 ns output, 0.5 ns trace each way, 1.0 ns input buffer and 1.5 ns
clock insertion), read data is valid at the capture register from 13.5 ns to
17.5 ns after the SDRAM clock edge that the command met, so the model runs with
tAC = 10.0 ns and tOH = 7.0 ns in the simulation's frame.

.. list-table:: Checks of the capture test
   :header-rows: 1

   * - Check
     - Passes when
   * - words
     - every slot of replay.hex arrives and each replayed word equals the model's
   * - headers
     - every H0 and H1 equals the model's, gap and damaged flags included, and SLOTS_DAMAGED equals the number of damaged slots
   * - counters
     - SLOTS_STORED, SLOTS_REPLAYED and SLOTS_RELEASED count every slot, and the ring is empty at the end
   * - SDRAM
     - the model reports no violation and no burst over a row end (R1)
   * - lane FIFOs
     - no feeder word is refused and sd_a[12] stays low
   * - release out of range
     - a release of entry 300 with the ring empty adds one to RELEASE_ERRORS and changes nothing else

``make tb-bridge`` runs the SDRAM model's self-test in Verilator and Icarus and
the capture test on tests/cases/bridge_short_n16.json: streaming capture of
twelve 16-bin slots with a gap in the slot numbers (6 and 7 missing) and a CRC
error on lane 2 of slot 4. ``make tb-bridge-full`` runs the same test on
tests/cases/bridge_full_n251.json, eight full-size slots of 251 bins in burst
capture at the real slot rate, once as built and once with tRCD and tRP raised
by 10 clocks in the model and in a build copy of bridge_ctrl (its timing is
held in localparams). While all four lanes deliver a frame the testbench
reports the share of SDRAM cycles that carry data, and at the end the
REPLAY_HIGH_WATER and LANE_HIGH_WATER registers and the longest stall of the
core inside a slot. ``make tb-bridge-plant`` shows the checks failing on two
planted faults: lane regions at the unpadded 3,012-word step of the review's
R1 case in a build copy of bridge_ctrl (36 bursts over a row end), and a
damaged flag removed from the expected headers.

Results
-------

The figures below were measured with Verilator 5.046 on the RTL in the tree at
the time of the run. Model self-tests were also run in Icarus.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Notes
   * - tb-sdram-model
     - 26 passed, 0 failed (Verilator and Icarus)
     - every timing check is also seen to fire on a violating sequence
   * - tb-radio-model
     - 8 passed, 0 failed (Verilator and Icarus)
     - fails on a wrong expected skew (``+radio_skew1=2.25``)
   * - tb-fh
     - 57 passed, 0 failed (three Verilator runs and the Icarus header case)
     - measured at the commit that added the lock checker, 4 minutes with the
       Icarus build
   * - tb-bridge
     - 6 passed, 1 failed
     - every replayed word is wrong, see below
   * - tb-bridge-full
     - 12 passed, 2 failed
     - the same read-path fault on full-size slots, R7 figures below
   * - tb-fh-plant, tb-bridge-plant
     - 4 of 4 and 2 of 2 planted faults caught
     -

Receiver failure
~~~~~~~~~~~~~~~~

In both tb-fh runs two lanes lose block lock about 0.15 ms after the first
frame and regain it only in the idle slot, so they deliver no frame before the
clock gap. They are the lanes whose trainer chose a tap above 66 (98 and 80 at
+100 ppm, 93 and 73 at -100 ppm), that is a delay longer than one bit. The
cause is the DELAYF simulation model (rtl/lib/sim/DELAYF.sv), not the receiver.
Its ``Z <= #(tap * 25) A`` in ``always @(A)`` is not a transport delay in
Verilator 5.046: an edge that arrives while an earlier one is still delayed is
lost, so every pulse narrower than the delay disappears. Idle blocks survive
because their longest pulses are two bits wide, while scrambled data does not.
A 10-line Verilator check shows the same loss. With a queued transport delay in
a build copy of DELAYF, both runs pass 8 of 8 checks, relocking 1.43 slots after
the clock returns (RX_RELOCK_TIME 39). The model needs a queued delay, as the
SDRAM model uses for its read data.

Under Icarus the whole receiver testbench runs about 40 times slower than
Verilator and was stopped. A 0.7 ms trial locked every lane (taps 67) but
showed no frame at the lane outputs; this was not investigated. The header case
alone takes about 50 s in Icarus and is part of ``make tb-fh``.

Lock on unknown headers
~~~~~~~~~~~~~~~~~~~~~~~

A whole-chip Icarus run with a faulty radio model reached block lock on sync
headers with unknown bits. The cause was the lock's branch order in fh_lane.
header_good is the OR of two comparisons, so an unknown header makes it X. The
lock tested ``if (!header_good)`` for the bad branch, and Icarus takes the else
branch of an X condition, which counted the block as good. Verilator has no X,
so its runs could not show it. The lock now tests ``if (header_good)`` for the
good branches in both the hunting and the locked state, which leaves the logic
unchanged in two states, and an unknown header takes the bad branch. With the
old fh_lane the Icarus header case fails on all five unknown headers, the lock
checker reports 967 violations (the first one ``header 1xxx counted toward lock
(good_count 1, locked 0)``), and the lane stays locked through 64 blocks of
every second header unknown.

The same X optimism remains in fh_trainer, which counts a clean block on
``else if (locked[lane])`` after ``if (!header_good[lane])``, and in the frame
checks, which classify a block from header_data, header_control and
header_good. Neither can reach lock on its own, and neither was changed.

Bridge failure
~~~~~~~~~~~~~~

bridge_top pushes into the replay FIFO the capture register's value of one
clk_sdram cycle before the first read word arrives there. With the budget's
read timing, the first word of a READ whose command leaves the I/O register at
clk_sdram edge E is valid at the capture register from E + 27.5 ns to
E + 31.5 ns and is captured at E + 28 ns, but bridge_ctrl takes the capture of
E + 21 ns. Every replayed region therefore starts with one unknown word and
loses its last word. Raising READ_LATENCY to 8 in a build copy moves the fault
to the other side (the first word is lost), so the header push and the read
return need to be re-timed together. The capture also runs on clk_sdram, not
on clk_sdram_rd, which the budget relies on for its margin (R8). The bridge's
own notes set READ_LATENCY for an SDRAM clock 1.5 ns after clk_sdram and no
board delay, while the clock plan puts it at 180 degrees (3.5 ns). The writes
are correct: the words in the model's memory equal the model's lane data.

R7 figures
~~~~~~~~~~

Eight full-size slots of 251 bins in burst capture at the real slot rate, with
the replay running at core pace:

.. list-table::
   :header-rows: 1

   * - Run
     - Data cycles while four frames arrive
     - REPLAY_HIGH_WATER
     - LANE_HIGH_WATER
     - Longest core stall in a slot
     - SDRAM violations
   * - as built
     - 72.4 %
     - 2,030 of 2,048
     - 98 of 512
     - 2 cycles
     - 0
   * - tRCD, tRP and tRFC + 10 clocks
     - 69.1 to 69.2 % (saturated)
     - 2,026
     - 110
     - 6 cycles
     - 0

In the throttled run the replay FIFO falls to about 320 words at the end of
each frame and refills between frames, so it rides through every frame without
starving the core. The first frame window (46.2 %) has no replay yet. No lane
FIFO refused a word and no burst crossed a row end.

Not covered
-----------

These bridge tests are not written yet: ring full (341 stored slots without a
release), clk_core reset mid-slot with rewind and the replayed flag, the switch
from streaming to burst capture, and fh_clock_lost closing a slot as damaged.
Each counterexample of the bridge's Murphi models (doc/units/bridge.rst) is
still to become a case: a release held by the report link across a core reset,
a release of a rewound entry not yet replayed again (valid) and of an entry
never sent (invalid, only the empty-ring case is tested), the replayed flag on
a slot cut short by the reset, a release of the entry under replay, the header
waiting for reads in flight, and a read of an entry released between activate
and column command. The receiver is not tested with a lane FIFO that refuses
words, with header errors while locked, or with a host retrain.
