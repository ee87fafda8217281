Fronthaul receiver
==================

The receiver takes the four fronthaul lanes and the forwarded clock, finds the
eye of each lane with its input delay, locks to the 36-bit blocks, descrambles
them and checks the frames. It writes one 34-bit word per SOF, data and EOF
block into the lane FIFO of its lane. Its control and status registers, the
clock-loss monitor and the relock sequencer run in clk_sdram, so you can read
them while the radio is absent.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - fh_clocking
     - eclk_fh, clk_fh
     - forwarded clock buffer, ECLKSYNCB, CLKDIVF, clk_fh reset synchronizer,
       clock presence counter
   * - fh_rx
     - clk_fh
     - per lane LVDS buffer, DELAYF and IDDRX2F, then fh_rx_core
   * - fh_rx_core
     - clk_fh
     - four fh_lane and the shared fh_trainer
   * - fh_lane
     - clk_fh
     - gearbox, block lock, descrambler, frame checks, error counters
   * - fh_trainer
     - clk_fh
     - eye training of the four lane delays
   * - rx_ctrl
     - clk_sdram
     - clock monitor, relock sequencer, registers 0x1040 to 0x107F

Connections
-----------

The top level connects the units as below. The lane FIFOs are
lib_async_fifo #(.W(34), .AW(9)) with ``{lane_kind, lane_data}`` as the
entry, clk_fh and rst_fh_n on the write side.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Note
   * - fh_arst_n
     - top
     - fh_clocking
     - board reset and not RESET_CTRL bit 0 and not fh_reset_req
   * - arst_n
     - top
     - fh_clocking
     - board reset only, so the presence counter runs while clk_fh is held
   * - eclk_stop, div_rst
     - rx_ctrl
     - fh_clocking
     - div_rst also drives iddr_rst of fh_rx
   * - fh_reset_req
     - rx_ctrl
     - top
     - high while the sequencer holds clk_fh in reset
   * - eclk_fh, clk_fh, rst_fh_n
     - fh_clocking
     - fh_rx, lane FIFOs
     -
   * - fh_toggle
     - fh_clocking
     - rx_ctrl
     - bit 3 of a free-running clk_fh counter
   * - running, block_lock, eye_trained, delay_tap, crc_errors_gray,
       header_errors_gray
     - fh_rx
     - rx_ctrl (fh\_ prefixed inputs)
     - clk_fh registers, crossed in rx_ctrl
   * - fh_clock_lost
     - rx_ctrl
     - bridge
     - level, equal to fh_reset_req

Constrain fh_clk_p and fh_data_p[3:0] with ``IO_TYPE=LVDS``. The forwarded
clock must enter on PCLKT6_1 so that it reaches the bank 6 edge clock. The
``_n`` ports carry no logic, but nextpnr still wants a LOCATE for each of
them, so place each one on the complementary pin of its pair with
``IO_TYPE=LVDS`` as well.

Termination
~~~~~~~~~~~

Each fronthaul pair, the forwarded clock included, is terminated on the die
with ``DIFFRESISTOR=100`` in its IOBUF line, so the board needs no 100 ohm
resistor across the pair at the receiver. The installed Trellis database has
the setting ``PIOA.DIFFRESISTOR`` and ``PIOC.DIFFRESISTOR``, with the values
OFF and 100, only in the PICL1 and PICR1 tiles (and their DQS variants), that
is for the true pins of the pairs on the left and right sides (banks 2, 3, 6
and 7). The top and bottom tiles have no such bits. nextpnr-ecp5 0.11.1 copies
a DIFFRESISTOR attribute of the constraint file into that setting of the
pin's PIO and applies no VCCIO rule to it, unlike TERMINATION, which it
accepts only at the VCCIO values that have such bits. All five fronthaul ports
sit on A or C pins of bank 6, so each of them has the setting.

``make lvds-termination`` places a stand-in with the five LVDS inputs on their
pins, with the constraint file's own lines, packs the bitstream with ecppack
and unpacks it with ecpunpack. flow/check_termination.py then finds
``PIOx.DIFFRESISTOR 100`` for every pair in the text configuration and in the
unpacked bitstream, in the PICL1 tile one row below the PIO's row in iodb.
``make lvds-termination-full`` runs the same check on the committed seed's
configuration and bitstream from ``make pnr``, and on the run of the commit
that set the termination it found all five pairs set in both. The Lattice sysIO documentation
was not read for this setting, so its conditions (the bank's VCCIO among them)
are not checked here, and you must confirm them against the device data sheet
before the board leaves out its resistors.

Lane processing
---------------

The IDDRX2F gives four bits per clk_fh cycle, q[0] first. The gearbox shifts
them into a 40-bit register and takes a block of 36 bits every nine cycles at
one of four bit offsets. A slip moves the block boundary one bit earlier, so
36 slips visit every position.

Block lock follows the usual rule for sync headers. While hunting, every
block with a header other than 1001 or 0110 causes one slip, and 64 valid
headers in a row give lock. While locked, 16 invalid headers in one of the
consecutive windows of 64 headers counted from lock (IEEE 802.3, clause 49)
drop lock and hunting starts again. The lane keeps its delay
tap when it loses lock and does not retrain on its own.

The lock takes its good branches under ``if (header_good)`` and puts the slip
and the bad count in the else branches. A header with unknown bits then counts
as bad in a four-state simulator, which takes the else branch of an X
condition. The reverse order counted such headers as good and let a lane lock
on them in Icarus.

The descrambler runs over the payload of every block that the gearbox
delivers, so it is in step again two blocks after a slip. Each payload bit is
``d(i) = s(i) xor s(i-39) xor s(i-58)``, and because both taps reach into
earlier blocks the whole payload is descrambled in one cycle.

The frame checks act only on a trained and locked lane. The CRC-32 is
computed one byte per cycle, and every decision is taken one block later than
the block arrives, which the nine-cycle block spacing allows.

.. list-table::
   :header-rows: 1

   * - Block
     - Outside a frame
     - Inside a frame
   * - control, payload 31:24 = 0xA0 and 11:8 = 0
     - SOF word (kind 1), frame starts
     - EOF word, frame ends
   * - other control block
     - ignored
     - EOF word (kind 2), frame ends
   * - data block
     - ignored
     - data word (kind 0) for the first 24 N, later ones mark the frame long
   * - invalid header
     - ignored
     - abort word (kind 3), frame ends
   * - lock lost
     -
     - abort word, frame ends

The SOF test includes the zero fields of the SOF payload, because after an
abort or a relock the receiver can meet the EOF of a frame that it did not
start, and a CRC with 0xA in its top four bits would otherwise open a false
frame. With the zero fields the chance is 1 in 4,096 per such EOF.

The EOF word carries the CRC result in bit 0 and the length result in bit 1.
The CRC covers the SOF payload and the first 24 N data payloads, and the
length is good when exactly 24 N data blocks came. Any control block ends the
frame, as in the model's frame parser, so an early SOF ends the current frame
as short and is not taken as the start of a new one.

When a word must be written while the lane FIFO shows wr_ready low, the word
is dropped, the frame ends, and an abort word is written in the first cycle
in which wr_ready is high again. SOF blocks are ignored until then. The data
of an abort word gives its reason: bit 0 a FIFO overflow, bit 1 an invalid
header, bit 2 lost lock.

Pipeline and timing
-------------------

The lane logic is a pipeline of five registers. The header of a block is
sorted as the block is taken from the gearbox, the payload is descrambled in
the next cycle, and the block is then weighed against the frame state and its
payload compared with the CRC. The word is decided in the fourth register and
written to the lane FIFO from the fifth. The frame state and the lock change
at least five cycles before the next block is weighed against them, so
weighing it a cycle before the decision gives the same word.

The limits of the lock counters, the frame length and the trainer's timers are
compared a cycle early and the result is registered. This is exact because a
block counter moves only once per block, blocks come at least eight cycles
apart, and each timer counts up from zero only in its own state.

Keep every register input in fh_rx_core within five LUT levels of the flops
that feed it. In the full design each level costs 0.6 to 0.9 ns with its
routing, so a deeper cone misses the 6.67 ns period of clk_fh although the
receiver passes out of context (runs/ooc-fh.md).

Control pipeline
----------------

rx_ctrl runs in clk_sdram at 143 MHz, and in the full design a path meets the
7 ns period only with about five LUT levels or fewer. Every register input in
rx_ctrl is therefore kept within five LUT levels (``make logic-depth`` and
``make rx-ctrl-ooc-seeds`` count them), with the following registers.

.. list-table::
   :header-rows: 1

   * - Register
     - Holds
     - Cost
   * - toggle, running, block_lock, eye_trained, delay_tap, counters_gray
     - a copy of every synchronizer output, so that the synchronizers can sit
       beside the receiver and the copies beside the logic that reads them
     - one cycle on every status seen from clk_fh
   * - port_req, port_we, port_addr, port_wdata, selected
     - the local port on arrival, with the address bits 15:6 compared
     - one cycle on every access
   * - write_ctrl, read_select, answer
     - the write strobe of RX_CTRL, one select per readable address, the
       acknowledge
     - one cycle on every access
   * - read_low_r, read_high_r, answered
     - the AND-OR of the selected source over sources 0 to 7 and over the
       rest, and the acknowledge
     - one cycle on every access
   * - reg_ack, reg_rdata
     - the answer, the OR of the two halves
     -
   * - clock_present, clock_stable, first_change
     - the monitor's compares of quiet and changes, taken from their next
       values
     - none
   * - restart
     - ctrl_enable and (ctrl_auto or retrain), loaded from the same next values
     - none
   * - in_state
     - one flop per relock state, the 3-bit code for RX_STATUS is encoded
       from it a cycle later
     - RX_STATUS bits 12:9 lag one cycle
   * - step_done, start_seen, start_timeout
     - the end of each 16-cycle step, four changes and the 128-cycle timeout
       in S_START, a cycle early from counters that rest at zero outside
       their states
     - none
   * - all_locked
     - block lock on every lane
     - S_TRAIN ends one cycle later
   * - start_event, stop_event, lock_event, loss_event
     - the sequencer's events for the relock time and the counts
     - RX_RELOCKS, RX_CLOCK_LOSSES and RX_RELOCK_TIME change one cycle after
       the state
   * - nibbles, binary, previous, delta
     - each error count decoded from Gray code in two steps of at most four
       inputs per bit (each nibble alone, then the parities of the nibbles
       above), its value a cycle earlier, and their difference, which is
       added to the 32-bit total
     - two cycles on the error counters

A flag marked "none" holds exactly the value that the compare would give in
the same cycle, so the sequence keeps its cycle counts. An access is answered
four cycles after reg_req, which rb_target waits for. all_locked adds one
clk_sdram cycle (7 ns) to the relock time, which leaves the figures below
unchanged.

Eye training
------------

After the clk_fh reset, fh_trainer sweeps the delay of every untrained lane
through all 128 taps, starting at tap 0. At each tap it waits 16 cycles and
then judges every lane. A lane's tap is good when the lane is locked and shows
32 valid headers in a row, and bad at its first invalid header or after 1,440
cycles (160 blocks) without a verdict. Each lane keeps the start and length
of its current and its widest run of good taps. After tap 127 a lane with a
run gets the centre of its widest run (the lower one for an even length) by
reloading tap 0 and stepping up. A lane without a good tap is swept again,
while the trained lanes work normally. The lanes sweep together and block lock
keeps running through the sweep, so a tap that moves the sampling point past
a bit boundary costs one relock.

Placing the chosen tap can also move the sampling point past a bit boundary,
and trained then rises while the lane's lock still belongs to the old
alignment. fh_lane therefore counts header errors only after 32 valid headers
in a row at the placed tap. A misaligned lane shows none, loses its lock after
16 invalid headers and relocks without a count. A relock while trained needs
64 valid headers, so counting resumes with the new lock.

One tap takes at most 16 + 1,440 + 2 cycles and a lane whose lock holds takes
about 16 + 32 x 9 + 2 = 306 cycles. The sweep is therefore at most
128 x 1,458 = 186,624 cycles (1.24 ms at 150 MHz) and about
128 x 306 = 39,168 cycles (0.26 ms) on a clean link. The 128 taps of 25 ps
cover 3.2 ns, almost two bit times, so every lane has at least one whole eye
in range.

Relock
------

rx_ctrl crosses bit 3 of the clk_fh counter through lib_sync2. This bit
changes every 8 clk_fh cycles (53 ns), and the monitor declares the clock lost
after 64 clk_sdram cycles (448 ns) without a change. The relock sequencer
starts in S_LOST after a clk_sdram reset and never needs the host.

.. list-table:: Relock states (RX_STATUS bits 11:9)
   :header-rows: 1

   * - Code
     - State
     - Outputs
     - Next
   * - 1
     - S_LOST
     - clk_fh held in reset
     - S_STOP after 64 changes with no gap (S_HOLD if relock is disabled)
   * - 2
     - S_STOP
     - eclk_stop
     - S_RESET after 16 cycles
   * - 3
     - S_RESET
     - eclk_stop, div_rst
     - S_RELEASE after 16 cycles
   * - 4
     - S_RELEASE
     - eclk_stop
     - S_START after 16 cycles
   * - 5
     - S_START
     - none
     - S_TRAIN after 4 changes, S_LOST after 128 cycles without them
   * - 6
     - S_TRAIN
     - clk_fh reset released
     - S_RUN when every lane is locked
   * - 0
     - S_RUN
     - clk_fh reset released
     - S_LOST on clock loss, S_HOLD on disable, S_STOP on retrain
   * - 7
     - S_HOLD
     - clk_fh held in reset
     - S_STOP on enable with automatic relock or retrain, S_LOST on clock loss

The edge clock is stopped before the divider and the gearing are reset, and
restarts only after their reset is released, so clk_fh and eclk_fh start in
phase. The clk_fh reset is released in S_TRAIN, after the monitor has seen
clk_fh toggle, and lib_reset_sync then needs three clk_fh edges.

.. list-table:: Relock time after the radio clock returns
   :header-rows: 1

   * - Step
     - Worst case
   * - clock seen steady (64 changes)
     - 3.4 us
   * - stop, reset, release (48 clk_sdram cycles)
     - 0.34 us
   * - clk_fh seen toggling, reset released
     - 0.3 us
   * - eye training
     - 1.24 ms
   * - placing the taps (258 cycles) and block lock
     - about 10 us
   * - waiting for the next SOF
     - 0.5 ms
   * - total
     - 1.76 ms, 3.6 slots

Against the specification's limit of 20 slots (10 ms) this leaves 16 slots.
The slot in which the clock stops and those before the rejoin are damaged or
missing, at most five slots. Block lock within about 10 us assumes the random
data of a running link, for which an invalid header is found within a few
blocks at a wrong position.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Notes
   * - 0x1040
     - RX_CTRL
     - 0x5
     - Bit 0 enable: 0 holds clk_fh in reset (S_HOLD). Bit 1 retrain: a
       write of 1 restarts the sequence from S_STOP when the clock is
       present. Bit 2 automatic relock: 0 stops in S_HOLD after a clock loss
       until a retrain.
   * - 0x1044
     - RX_STATUS
     -
     - Bit 8 reads 0 during S_STOP to S_RELEASE, because clk_fh is stopped.
       Bit 12 is high in states 2 to 6.
   * - 0x1048
     - RX_DELAY
     -
     - 0 for a lane that is not trained
   * - 0x1050 to 0x106C
     - error counters
     -
     - Kept as 32-bit counts in clk_sdram, so they survive a clk_fh reset. A
       CRC error is counted for every EOF with bit 0 low. A header error is
       counted for every invalid header of a trained and locked lane once
       that lane has shown 32 valid headers in a row since it was trained
       (see Eye training).
   * - 0x1070
     - RX_RELOCKS
     -
     - Every completed sequence, including the first one after reset
   * - 0x1074
     - RX_CLOCK_LOSSES
     -
     - Losses seen in S_TRAIN, S_RUN or S_HOLD; a radio absent since reset is
       not counted
   * - 0x1078
     - RX_RELOCK_TIME
     -
     - From the first clock change after a gap (or from a retrain) to lock on
       every lane

Every other address from 0x1040 to 0x107C reads 0 and ignores writes.
The local port is registered on arrival, and reg_ack follows reg_req by four
cycles (see Control pipeline).

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Method
   * - fh_toggle
     - lib_sync2, edge detect in clk_sdram
   * - running, block_lock, eye_trained
     - lib_sync2 on levels
   * - crc_errors_gray, header_errors_gray (16 bits per lane)
     - lib_sync2 on Gray counts, one more cycle of delay, decoded to binary
       in two steps, and the change since the previous cycle added to the
       total while running has been high for eight cycles
   * - delay_tap
     - lib_sync2, read only while eye_trained of the lane is high, when the
       tap no longer changes
   * - eclk_stop, div_rst
     - static levels into ECLKSYNCB, CLKDIVF and IDDRX2F
   * - fh_reset_req
     - asynchronous assertion into the clk_fh lib_reset_sync

A clk_fh reset zeroes the Gray counters. Because the decoded counts appear
three cycles after the running flag, the counting has stopped before the zeroed
values arrive, and it resumes from the new values.

Verification
------------

``make fh-ooc`` places and routes fh_rx_core out of context at 200 MHz, and
``make rx-ctrl-ooc-seeds`` places and routes rx_ctrl on three seeds at
190 MHz after checking that no cone is deeper than five LUT levels
(runs/ooc-fh.md). The development smoke test (not committed) ran fh_clocking, fh_rx and rx_ctrl
with lib_async_fifo lane FIFOs on the radio model at +100 ppm, with lane skews
of 0, 1.25, 2.5 and 3.75 bit times and 50 ps jitter, on the fh_realtime_n16
case (five 16-bin slots after one slot of idles, one bit error on lane 1 in
slot 3). A script compared every lane word with the frames that the model's
parser finds in the same block files.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - 3.0 ms, no clock gap
     - 5 frames per lane, every word as expected, EOF of lane 1 in slot 3
       with bit 0 low, RX_CRC_ERRORS1 = 1, RX_HEADER_ERRORS0 = 0, lock at
       0.32 ms after power-up, RX_RELOCK_TIME = 39
   * - 3.2 ms, radio clock removed from 1.2 ms to 1.4 ms
     - RX_CLOCK_LOSSES = 1, RX_RELOCKS = 2, RX_RELOCK_TIME = 38 (0.27 ms),
       the slot at 1.5 ms missed, the next one (EOF at 2.023 ms) and all
       later ones correct, every word as expected
   * - 2.6 ms, each lane FIFO refusing at random 1 cycle in 1,000
     - 5 frames aborted with reason 1 (overflow), 15 frames complete and
       correct, no word out of place and no false frame after an abort

The trainer found eye edges four to five taps wide, 67 taps apart (one bit
time), and chose taps 98, 83, 67 and 50, the same after the relock. The
comparison scripts were seen to fail on a copy of the output with one data
word changed. The radio model in tb/models reads header bits as X under
Icarus (a signed six-bit index), so these runs used a copy with that index
widened to int.

A lane that never locks keeps the sequencer in S_TRAIN with bit 12 of
RX_STATUS set, while the other lanes deliver their frames.
