Core back end
=============

``core_back`` takes each completed lane bank, drains its 32 beams through one
256-point IFFT, writes the squared magnitudes into a profile bank, finds the
floor, threshold and strongest cell of every beam on the way, and then merges
the beam candidates of the occasion into USER records. It closes every slot with
a SLOT record. Everything runs on clk_core, one point per cycle.

.. list-table:: Instances
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - (top)
     - core_back
     - event queue, drain sequencer, IFFT feed, merge job queue, per-bank
       THRESHOLD and SIDELOBE_RATIO
   * - u_ifft
     - core_ifft
     - four radix-2\ :sup:`2` stages of core_back_bf and core_back_twiddle
   * - u_power
     - core_power
     - squared magnitude, bit-reversed position to cell
   * - u_profile
     - core_profile
     - two profile banks, floor, threshold; contains u_peak (core_peak)
   * - u_merge
     - core_merge
     - candidate store, sidelobe rule, grouping, interpolation, records

Ports
-----

The ports are those of the specification's core back end table, plus the clock
and reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - clk, rst_n
     - in
     - clk_core and its reset (asynchronous assertion, synchronous release)
   * - bank_full, bank_full_id, bank_full_desc[63:0]
     - in
     - an occasion is complete in lane bank bank_full_id
   * - bank_free, bank_free_id
     - out
     - one-cycle pulse once the data of the bank's last request has arrived
   * - drain_valid, drain_bank, drain_beam[4:0], drain_bin[7:0]
     - out
     - drain request, registered, at most one per cycle
   * - drain_out_valid, drain_re[17:0], drain_im[17:0]
     - in
     - drain data in request order after a fixed latency L
   * - skip_valid, skip_desc[63:0]
     - in
     - a skipped slot, answered with a SLOT record without users
   * - cfg_threshold[15:0], cfg_sidelobe_ratio[15:0]
     - in
     - THRESHOLD and SIDELOBE_RATIO
   * - rec_valid, rec_ready, rec_first, rec_word[31:0]
     - out, in, out, out
     - record words; a word is held while rec_ready is low
   * - user_count_inc, slot_count_inc
     - out
     - one pulse per USER or SLOT record, in the cycle after its W3 is accepted

Drain and IFFT feed
-------------------

bank_full and skip_valid enter one event queue in arrival order. When both
arrive in the same cycle the occasion is queued first. The drain sequencer takes
an occasion from the queue, assigns it the next profile bank (the banks
alternate per drained occasion, whatever the lane bank) and samples
cfg_threshold and cfg_sidelobe_ratio for it. It then requests beam 0 bins 0 to
255, beam 1 and so on, one slot per cycle, and raises drain_valid only for bins
below N. A skipped slot goes from the queue straight to the merge's job queue,
behind every occasion that was drained before it.

A free-running 8-bit counter spaces the work into 256-cycle frames, and an
occasion starts only when the counter wraps. The IFFT frame counter starts with
the first drain word after reset and then runs freely. Because L is fixed, every
later beam arrives exactly on an IFFT frame boundary, and you do not need to
tell the back end what L is. The feed puts zeros into the IFFT for bins at and
above N. An occasion does not start while its profile bank still holds an
occasion that the merge has not finished, and this is how a stalled record
output reaches the lanes.

Note that a single drain word outside its frame (for example a spurious
drain_out_valid after reset) misaligns every later frame. The simulation model
flags this with an error message.

IFFT
----

The IFFT is a single-path delay feedback pipeline. Every unit runs every cycle,
and each one knows the position of the sample at its input from the input
position and its fixed offset. A sample leaves the pipeline 276 cycles after it
enters, at the bit-reversed position (out_pos) of its cell.

.. list-table:: Pipeline units
   :header-rows: 1

   * - Stage
     - BF I delay
     - BF II delay
     - Twiddle
     - Storage of the delays
   * - 0
     - 128
     - 64
     - ROM lines 4\ :sup:`0` e
     - block RAM
   * - 1
     - 32
     - 16
     - ROM lines 4 e
     - block RAM (32), registers (16)
   * - 2
     - 8
     - 4
     - ROM lines 16 e
     - registers
   * - 3
     - 2
     - 1
     - none
     - registers

Each butterfly has one output register, so its latency is its delay plus one.
The block RAM delay lines read two addresses ahead and register the word, so
the butterfly loop starts at a flop and not at the block RAM output. Every
twiddle unit has its own lib_rom on rtl/gen/fft_twiddle.hex, addressed one
sample ahead so that its word can be registered before the multipliers, and a
latency of four cycles (operands, products, rounding, saturation). The tag of a frame (valid,
profile bank, beam) is kept for the last two input frames and handed to the
output frame, which needs the pipeline latency to lie between 258 and 513
cycles. An elaboration check stops the build otherwise.

Power, profile, floor and threshold
-----------------------------------

core_power squares both parts with two multipliers and clamps the sum, three
cycles after the IFFT output. core_profile writes P into the profile bank at
address {beam, cell}, with cell the bit reversal of out_pos, so a later reader
finds the beam in natural cell order. Each bank is one lib_ram_1clk of 8,192
words of 24 bits. The floor sum restarts at cell 0 (the first cell written) and
closes at cell 255 (the last). Four cycles after the last write of a beam,
floor_valid gives F and T, with THRESHOLD taken from the value sampled for the
occasion in that bank.

Peak search
-----------

core_peak follows the same write stream and keeps the largest P, taking a lower
cell on a tie, because the cells arrive in bit-reversed order. After the last
write of a beam it reads cells n-1 and n+1 of the bank and, when floor_valid
arrives, marks a candidate if P > T. The candidate goes into the merge's
candidate store (cell, P, F per beam and profile bank), and peak_done marks the
occasion complete after beam 31.

Beam merge
----------

The merge works one candidate pair per cycle, so no comparison spans more than
two beams in a cycle. It takes the next job once the job's profile bank is
complete.

1. Sidelobe rule. For each candidate c it reads every beam of the candidate
   store, keeps M, the largest P within one cell of c, and drops c when
   ``P_c R < M`` (R = 0 keeps every candidate).
2. Grouping. For each survivor it reads beams b-1, b and b+1 and drops c when a
   surviving neighbour within one cell is stronger, or equal and in beam b-1.
3. Interpolation. It reads the profile at beams b-1 and b+1 of cell n and at
   cells n-1 and n+1 of beam b, forms num and den for the angle and then for
   the delay, and divides with one lib_divider (32-bit dividend
   ``|num| 256``, 26-bit divisor ``den``). A flat or inverted parabola
   (den <= 0) and the angle of beams 0 and 31 take 0 without a division.
4. It sends the USER record and goes on with beam b+1.

Records and slot pairing
------------------------

USER records leave in ascending beam, occasion by occasion, in the order in
which the occasions were drained. After occasion 0 the merge holds its user and
candidate counts together with its slot number and ring index. After occasion 1
of the same slot and ring index it sends the SLOT record, taking the flags,
weight set, gap fields and bin count from occasion 1's descriptor. The held
occasion 0 is dropped without a record when another occasion 0 or a skipped
slot comes first, and occasion 1 without a matching occasion 0 sends its USER
records and no SLOT record. A skipped slot gets a SLOT record with its own
descriptor fields and zero users and candidates.

The event queue keeps two entries for skipped slots. A third skip that arrives
while two are still waiting loses its SLOT record, which can only happen while
the record output has been held for more than two occasions.

Cycle budget
------------

Times are in clk_core cycles from the cycle in which the sequencer starts an
occasion, with L the drain latency of the lanes.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - first drain request (beam 0, bin 0)
     - 1
   * - bank_free (beam 31, bin N-1 arrived)
     - 256 x 31 + N + L + 1 = 7,937 + N + L
   * - first profile write (1 + L + 276 IFFT + 3 power)
     - 280 + L
   * - last profile write
     - 8,471 + L
   * - peak_done of beam 31
     - 8,476 + L
   * - merge, worst case (32 candidates, 32 users, rec_ready high)
     - 1 + 32 x 38 + 32 x 91 + 6 = 4,135
   * - merge done, worst case
     - about 12,612 + L

A candidate costs the sidelobe scan 38 cycles. A reported user costs 91:
five to read the candidates, five to read the profile, two divisions of 38
cycles each (32 quotient bits plus set-up), one to build the record and four to
send it.

At N = 251 the lanes need 64 x 251 = 16,064 cycles for an occasion, so
occasions start at least 16,064 cycles apart (plus up to 255 cycles to reach
the frame grid). The back end finishes an occasion, merge included, within
12,612 + L cycles, so it is idle before the next drain starts and the two
profile banks never both wait for the merge. The drain itself is busy
8,192 of every 16,064 cycles (51 %).

At N = 16 the lanes fill a bank in 1,024 cycles, but the drain needs 8,192, so
the drain paces the core. bank_full of the next occasion arrives while the
current drain runs, and the sequencer starts it directly after the current
one's last request. A slot then takes 2 x 8,192 = 16,384 cycles (0.328 ms at
50 MHz). Occasion k+2 reuses the profile bank of occasion k and starts at cycle
16,384, so the merge of occasion k must be done by cycle 16,383. Its worst case
ends at 12,612 + L, which leaves 3,771 - L cycles. A lane bank is freed at
7,953 + L and filled again 1,024 cycles later, long before the drain can take
it.

Budget of the change
--------------------

The second candidate, the floor without the first candidate's main lobe, the
two-slot floor and the power shift were counted against the specification's
budget before their RTL was written. The profile store, noise floor and peak
search unit (u_profile) may grow by about 520 LUT4 equivalents, a tenth of its
5,200-LUT estimate. Release 1.0 uses 448 LUT4 equivalents, 530 flip-flops,
24 DP16KD and 2 MULT18X18D there (runs/utilisation-units.md). A 24-bit
comparison or addition is counted as 12 CCU2C (24 LUT4 equivalents), and a
2:1 multiplexer as one LUT4 per bit.

.. list-table:: Estimated growth of u_profile
   :header-rows: 1

   * - Item
     - LUT4 equivalents
   * - scan read counter, phases and control
     - 20
   * - neighbour comparison (24 bits) with its wrap operand
     - 50
   * - comparison with the best second candidate (24 bits) with the cell 0 operand
     - 50
   * - right neighbour for the capture, three sources
     - 40
   * - guard test (8-bit distance, two comparisons)
     - 30
   * - floor sum S (32-bit accumulator, gating and restart)
     - 90
   * - multiplier operands (S, P2 or Fu by R_C, SECOND_RATIO or THRESHOLD)
     - 80
   * - wider partial-product adder (32 x 16 instead of 24 x 16)
     - 15
   * - F rounding and saturation
     - 40
   * - two-slot mean and its select
     - 60
   * - T saturation, two threshold tests, ratio test
     - 90
   * - reciprocal table R_C over the guard (64 x 13 bits)
     - 70
   * - per-bank SECOND_RATIO, guard, averaging and occasion select
     - 25
   * - rank select of the candidate outputs (cell, pm, p0, pp)
     - 80
   * - end sequencer and reported floor clamp
     - 30
   * - removed: write-pass floor sum, neighbour read address, threshold product saturation, candidate test
     - -130
   * - net growth
     - 640

The floor store (2 x 32 words of 28 bits) takes one DP16KD instead of 64
distributed RAM words, so the unit uses 25 of its 33 block RAMs. No multiplier
is added: the scan's three products share the two MULT18X18D of release 1.0's
threshold product.

The count is about 120 LUT4 equivalents above the budget. The largest items
are the floor sum and the rank select, and 48 of the rank select's 80 feed
only the cand_pm and cand_pp probes, which synthesis of the flattened design
removes. The tags and the two-slot decision (about 60), the automatic W(N),
G(N) and s(N) (about 40), the per-bank setting registers and the power shift
of core_power (about 150, rounding and a 4-level shifter) land in the beam
IFFT and power row of the utilisation table, because flow/utilisation_units.py
gives core_back's own cells and u_power to that unit.

Probe points
------------

The core testbench reads these signals by hierarchical name, so they keep
their names.

.. list-table::
   :header-rows: 1

   * - Instance
     - Signals
   * - u_back
     - start_occasion, next_bank, event_desc (occasion that starts and its
       profile bank)
   * - u_back.u_ifft
     - out_valid, out_bank, out_beam, out_pos, out_re, out_im
   * - u_back.u_power
     - out_valid, out_bank, out_beam, out_cell, out_power
   * - u_back.u_profile
     - floor_valid, floor_bank, floor_beam, floor_value, floor_threshold;
       cand_valid, cand_bank, cand_beam, cand_cell, cand_pm, cand_p0, cand_pp,
       cand_floor; peak_done, peak_done_bank

Resources and timing
--------------------

Out of context on the LFE5U-85F-8 at 67 MHz (make coreback-ooc, seeds 1 and 2,
see runs/ooc-coreback.md for the attempts):

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Where
   * - TRELLIS_COMB
     - 7,251
     - LUT4 and carry cells
   * - TRELLIS_FF
     - 4,848
     - 1,116 in the register delay lines
   * - DP16KD
     - 32
     - 24 profile, 3 IFFT delay, 3 twiddle ROM, 2 candidate store
   * - MULT18X18D
     - 18
     - 12 twiddle, 2 power, 2 threshold, 2 sidelobe product
   * - Fmax
     - 98.4 and 104.3 MHz
     - seeds 1 and 2

Verification
------------

make coreback-lint runs Verilator -Wall (clean), Icarus and Yosys read_slang on
the unit. The official tests are the core testbench (make tb-core), which
compares the stage dumps and records with the model. Its five cases and the
full-size case at N = 251 (make tb-core-full) passed with this unit in place,
each without stalls, with stalls and with heavy stalls. During development the
unit was also run alone against the model's data path functions, with the
drain latency at 1, 3, 5, 12, 37 and 200 cycles, rec_ready high from 5 % to
100 % of the cycles, accumulation times from 100 cycles to 64 N, skipped slots,
slots whose occasion 1 or occasion 0 was missing, and N from 16 to 251. IFFT,
profile, floor, candidates, records and the count pulses matched on every run.
An Icarus run of the same bench saw no unknown value on a control output, or on
rec_word while rec_valid, after reset.

Decisions for the specification
-------------------------------

- Clock and reset ports are clk and rst_n. The IFFT, profile and merge
  instances sit under u_back in prach_core, not directly in it.
- Profile banks alternate per drained occasion. THRESHOLD and SIDELOBE_RATIO
  are sampled when the drain of the occasion starts.
- The drain latency L must be constant from reset and below 8,000 cycles.
- skip_valid must come after the bank_full of every occasion ahead of it in the
  replay stream. The unpacker meets this because it raises skip_valid after the
  skipped words.
- The SLOT record takes flags, weight set, gap fields and bin count from the
  descriptor of occasion 1. Occasion 1 without a held occasion 0 of the same
  slot and ring index sends its USER records and no SLOT record, and a skipped
  slot drops a held occasion 0 as a new occasion 0 does.
- user_count_inc and slot_count_inc pulse once the record's W3 is accepted.
- At most two skipped slots wait at a time. A further one loses its SLOT
  record.
