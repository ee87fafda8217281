Core back end
=============

``core_back`` takes each completed lane bank, drains its 32 beams through one
256-point IFFT, writes the squared magnitudes into a profile bank, scans every
finished beam for its two candidates and its floor, and then merges the beam
candidates of the occasion into USER records. It closes every slot with
a SLOT record. Everything runs on clk_core, one point per cycle.

.. list-table:: Instances
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - (top)
     - core_back
     - event queue, drain sequencer, IFFT feed, merge job queue, per-bank
       settings, two-slot floor tags, automatic W(N), G(N) and s(N)
   * - u_ifft
     - core_ifft
     - four radix-2\ :sup:`2` stages of core_back_bf and core_back_twiddle
   * - u_power
     - core_power
     - squared magnitude with the power shift, bit-reversed position to cell
   * - u_profile
     - core_profile
     - two profile banks and their read ports; contains u_peak (core_peak)
       with the scan, the floor store and the shared multiplier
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
   * - skip_ready
     - out
     - fewer than two skipped slots wait, counting a skip_valid of this cycle
   * - cfg_threshold[15:0], cfg_sidelobe_ratio[15:0], cfg_second_ratio[15:0]
     - in
     - THRESHOLD, SIDELOBE_RATIO and SECOND_RATIO
   * - cfg_delay_window[3:0], cfg_second_guard[5:0], cfg_delay_manual
     - in
     - DELAY_RULES fields W, G and the manual bit
   * - cfg_floor_average, cfg_shift_manual, cfg_power_shift[3:0]
     - in
     - FLOOR_CTRL fields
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
alternate per drained occasion, whatever the lane bank) and samples the
settings for it (see "Settings per occasion"). It then requests beam 0 bins 0 to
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

Settings per occasion
---------------------

When the sequencer starts an occasion it keeps, for the profile bank that the
occasion takes, THRESHOLD, SIDELOBE_RATIO, SECOND_RATIO, the window W, the
guard G, the power shift s, the occasion number and the two-slot decision. W, G
and s are the DELAY_RULES and FLOOR_CTRL fields when their manual bits are set,
and otherwise come from comparator chains on the descriptor's bin count N.

.. list-table:: Automatic settings
   :header-rows: 1

   * - N
     - W
     - G
     - s
   * - 16, 17
     - 8
     - 16
     - 4
   * - 18, 19
     - 7
     - 14
     - 4
   * - 20 to 22
     - 6
     - 13 at 20, then 12
     - 4
   * - 23
     - 6
     - 12
     - 5
   * - 24 to 28
     - 5
     - 11 at 24, then 10
     - 5
   * - 29 to 36
     - 4
     - 9 up to 30, then 8
     - 5
   * - 37 to 45
     - 3
     - 7 up to 39, then 6
     - 5
   * - 46 to 51
     - 3
     - 6
     - 6
   * - 52 to 85
     - 2
     - 5 up to 56, then 4
     - 6
   * - 86 to 90
     - 1
     - 3
     - 6
   * - 91 to 181
     - 1
     - 3 up to 102, then 2
     - 7
   * - 182 to 251
     - 1
     - 2
     - 8

The two-slot decision compares the descriptor with the tag of its occasion
(valid, ring index, slot number, bin count, weight set) as the specification's
"Two-slot floor" states, and the tag then takes the descriptor's fields. The
clk_core reset clears both tags. The merge gets SIDELOBE_RATIO and W of each
bank, the peak search the rest, and core_power the shift.

Power and profile
-----------------

core_power squares both parts with two multipliers, adds them and shifts the
doubled sum right by s. It then adds one (for s of 1 or more) and drops one
more bit, which is the specification's rounding half up, and clamps P to
24 bits four cycles after the IFFT output. The shift is taken from the bank in
the frame's tag, so an occasion that starts in the other bank never changes
the shift of data in flight. core_profile writes P into the profile bank at
address {beam, cell}, with cell the bit reversal of out_pos, so the scan finds
the beam in natural cell order. Each bank is one lib_ram_1clk of 8,192 words
of 24 bits.

Peak search and floor
---------------------

core_peak follows the write stream and keeps the largest P and its cell n1,
taking a lower cell on a tie, because the cells arrive in bit-reversed order.
After the beam's last write it reads cells 0 to 255 of the beam from the bank,
one a cycle, while the next beam is written. The bank's read port then carries
exactly 256 reads in every 256-cycle beam, and the merge only ever reads the
other bank. Each word is registered once more before the scan uses it.

The scan keeps a window of three cells and compares each arriving cell with
the one before it, so one 24-bit comparator gives both halves of the
local-maximum test. Cell n is tested when cell n+1 arrives. A cell whose
circular distance from n1 is more than G is added to the floor sum S, and a
local maximum outside the guard replaces the second candidate when it is
stronger. The powers at n-1 and n+1 are taken for n1 and for the second
candidate as the window passes them.

Cells 255 and 0 need cells 0 and 1, so the scan keeps those and tests cell 255
and then cell 0 in the two cycles after cell 255 has arrived. In these cycles
the next beam's cells 0 and 1 arrive, which test nothing, so the window and
its comparator are free. Cell 0 is tested last and takes the second candidate
on equal power, which keeps the lowest cell on a tie.

The results then move into the end stage, which works while the next beam is
scanned. One multiplier (32 x 16 bits, the two MULT18X18D of release 1.0's
threshold product) serves all three products:

.. list-table:: End stage
   :header-rows: 1

   * - Step
     - Work
   * - 0
     - S and R_C (a 64-entry table over G) into the multiplier, read of the
       beam's stored floor
   * - 1
     - P2 and SECOND_RATIO into the multiplier
   * - 2
     - ``F = usat((S R_C + 2**15) >> 16, 28)``
   * - 3
     - Fu, the ratio test ``P2 SECOND_RATIO >= P1``, F written into the
       floor store
   * - 4
     - Fu and THRESHOLD into the multiplier
   * - 6
     - ``T = usat((Fu THRESHOLD) >> 8, 28)``
   * - 7
     - both threshold tests, floor_valid, the first candidate
   * - 8
     - the second candidate or the suppressor
   * - 9
     - peak_done after beam 31

``16 P > T`` is tested as P against T >> 4, which gives the same result
because 16 P is a multiple of 16. Fu is ``(F + F_prev + 1) >> 1`` with
averaging and ``(2 F + 1) >> 1 = F`` without it, so one adder serves both. F,
T and the reported floor have no reset, so that their saturation maps onto the
flip-flops' synchronous set. The floor store is one lib_ram_1clk of 64 words
of 28 bits at address {occasion, beam}. It is read in step 0 and written in
step 3 of the same beam, and that word is next accessed by the next occasion
with the same number, so the store runs without the read-during-write bypass.

The second local maximum outside the guard goes out in step 8 whenever
SECOND_RATIO is not 0, the first candidate passes and ``16 P2 > T``. The ratio
test of step 3 then only sets cand_report, so a maximum that fails it leaves as
a suppressor with cand_report low. The first candidate always has cand_report
high.

The candidates leave on cand_valid with cand_bank, cand_beam, cand_rank,
cand_report, cand_cell, cand_p0 and cand_floor (``min(Fu, 2**24 - 1)``), the
first before the second of the same beam, at most one a cycle. peak_done and
peak_done_bank follow the last beam's candidates by one cycle. The merge also
gets ratio_bank0 and ratio_bank1 (SIDELOBE_RATIO) and window_bank0 and
window_bank1 (the W actually used) of each profile bank.

Beam merge
----------

The merge takes the next job once the job's profile bank is complete and then
works on one candidate at a time. Its candidate store is one lib_ram_1clk of
512 words of 57 bits (two DP16KD). Words 0 to 127 hold the candidates and
suppressors at address {bank, beam, rank} as report bit, cell, P and reported
floor, and a 64-bit mask per bank marks the entries written. In the table, the
sidelobe rule and grouping a suppressor is an entry like any other. Words 256
to 511 hold the cell table of the merge in work: per cell a valid bit and the
6-bit index {beam, rank} of the strongest candidate at that cell.

The peak search writes only the bank that is not being merged, and the merge
reads only its own bank and the table, so a read never meets a write of its
address and the store runs without READ_OLD. A candidate write always takes the
write port. A table write waits for the next cycle without one, which delays
the merge by at most one cycle per candidate of the next occasion.

1. Table. The merge clears the 256 table words. It then enters each candidate
   in turn: it reads the candidate, the table word at its cell and the
   candidate that this word names, and writes its own index when the word is
   invalid or its P is larger. Equal powers keep the earlier entry, which gives
   the same M.
2. Sidelobe rule. For each candidate c it reads the table at the 2W + 1 cells
   from n - W to n + W (modulo 256) and, for every valid word, the candidate
   that the word names. M is the largest P read, and c survives when
   ``P_c R >= M``. The product uses the two MULT18X18D of release 1.0. With
   R = 0 the merge skips the table and the rule and keeps every candidate.
3. Grouping. For each entry it reads its own word, where it counts the entry
   for the SLOT record when its report bit is set. A dropped entry or a
   suppressor goes no further, because it is never reported. For a surviving
   candidate the merge then reads beam b-1 ranks 0 and 1 and beam b+1 ranks 0
   and 1 on consecutive cycles. As each word arrives it drops c when that
   neighbour survived, lies within the window and has ``P_d >= P_c`` (beam b-1)
   or ``P_d > P_c`` (beam b+1). A surviving suppressor of a neighbour beam
   drops c in the same way. Beam 0 has no b-1 and beam 31 no b+1.
4. Interpolation. It reads the profile at beams b-1 and b+1 of cell n and at
   cells n-1 and n+1 of beam b, and core_merge_frac forms the angle offset and
   then the delay offset.
5. It sends the USER record and goes on with the next entry.

core_merge_frac forms num and den from Pm, P0 and Pp, then runs a restoring
division of ``|num| 256`` by den from the remainder ``|num|``, one quotient bit
a cycle. Because ``(|num| 256) // den >= 128`` exactly when ``2 |num| >= den``,
the first quotient bit decides saturation, and eight steps give
``min(128, (|num| 256) // den)`` for every input. A flat or inverted parabola
(den <= 0) and the angle of beams 0 and 31 give 0. The division is not a
lib_divider, because that wrapper always runs the full width of its dividend.
Every division takes 11 cycles whether or not its result is used, so the time
per user does not depend on the data.

Utilisation
~~~~~~~~~~~

The merge may grow by about 460 LUT4 equivalents, a tenth of its 4,600-LUT
estimate. The growth was estimated before the RTL was written, with a 2:1
multiplexer as one LUT4 per bit and a 24-bit comparison as 24 LUT4
equivalents:

.. list-table:: Estimated growth of u_merge
   :header-rows: 1

   * - Item
     - LUT4 equivalents
   * - table in the store's free words (write address and data select)
     - 20
   * - masks and survivors for 64 entries instead of 32
     - 100
   * - store addressing (entry walk, table cell, neighbours)
     - 40
   * - circular distance against W
     - 30
   * - grouping with both ranks and the beam b-1 rule
     - 15
   * - sequencer states and step counter
     - 30
   * - eight-step division instead of lib_divider (32-bit dividend, 26-bit divisor)
     - -70
   * - store without the READ_OLD bypass
     - -60
   * - net growth
     - 105

Measured out of context with the hierarchy kept (``make merge-units``, the
method of flow/synth_units.tcl with core_merge as the top), before on the
core_merge.sv of commit 95ff4f7 with its lib_divider:

.. list-table:: Utilisation of core_merge
   :header-rows: 1

   * - Build
     - LUT4
     - CCU2C
     - LUT4 equivalents
     - Flip-flops
     - DP16KD
     - MULT18X18D
   * - release 1.0 merge
     - 1,087
     - 198
     - 1,483
     - 1,154
     - 2
     - 2
   * - two candidates per beam
     - 1,400
     - 166
     - 1,732
     - 929
     - 2
     - 2
   * - suppressor entry
     - 1,399
     - 166
     - 1,731
     - 929
     - 2
     - 2

Synthesized inside the whole design, release 1.0's merge counts 1,488
(runs/utilisation-units.md), five more than alone. The merge grew by 249 LUT4
equivalents, inside the 460 of the budget but more than twice the estimate. The division saved nothing: core_merge_frac takes 303
LUT4 equivalents, because it holds the num and den arithmetic that release
1.0 kept in core_merge as well as its own 26-bit remainder and divisor, so only
the step count fell. The rest of core_merge grew by about 260 against the 235
counted. Keeping the mask of the bank in work in place of its 64-bit copy was
tried and gave 1,774, because the copy is cheaper than a second level of the
select, so the copy stays.

The suppressor entry adds the report bit to the store word, which still fits
the two DP16KD, and moves the SLOT count into the grouping walk. Alone the unit
measures one LUT4 fewer than before. The whole design through ``make synth``
went from 32,862 to 32,895 LUT4 equivalents and from 31,789 to 31,790 flip-
flops, with 135 DP16KD and 118 MULT18X18D before and after.

Timing
~~~~~~

``make merge-ooc`` places and routes core_merge alone at 67 MHz:

.. list-table:: core_merge out of context at 67 MHz
   :header-rows: 1

   * - Seed
     - Fmax
     - Worst path
   * - 1
     - 97.45 MHz
     - store read data (rd_cell) through the circular distance and the window
       comparison into the clock enable of beaten, 10.26 ns
   * - 2
     - 95.57 MHz
     - store read data (rd_power) through the 24-bit comparison of grouping
       into the clock enable of beaten, 10.46 ns

Placed alone the unit uses 1,826 TRELLIS_COMB, 929 TRELLIS_FF, 2 DP16KD and
2 MULT18X18D.

Development bench
~~~~~~~~~~~~~~~~~

tb/merge is the unit's own development bench. The official tests of the merge
are those of the core testbench. ``make tb-merge`` drives core_merge alone with
candidate sets from tb/merge/merge_cases.py and a model of the two profile
banks, and compares every record word with the model's beam_merge, user_record
and slot_record and with the pairing rule below. Occasions follow the core's
timing: the candidates of beam b arrive 805 + L + 256 b cycles after the
occasion starts (rank 1 a cycle later), peak_done at 8,743 + L with L = 8,
occasions start at least 8,192 cycles apart, and a profile bank is filled again
only after its bank_done. With jitter on, each candidate arrives up to 198
cycles earlier. rec_ready is high for the given share of the cycles.

.. list-table:: Bench cases
   :header-rows: 1

   * - Case
     - Content
   * - random
     - users over neighbouring beams at nearby cells, weak sidelobe candidates,
       both ranks, every W, R from 0 to 65,535, parabolas that divide,
       saturate or are inverted
   * - ties
     - equal P in neighbour beams, equal P at one cell, ``P_c R`` equal to M and
       one below it, a rank 1 neighbour on a tie, a weak candidate that enters
       a cell before a stronger one
   * - wrap
     - neighbours W cells apart across cell 0, beams 0 and 31 at cells 255 and 0
   * - window_edge
     - a stronger neighbour at exactly W and one at W + 1, a sidelobe source at
       exactly W and one at W + 1
   * - worst
     - 64 candidates and 64 users per occasion at W = 8, occasions 8,192 cycles
       apart
   * - pairing
     - skipped slots, an occasion 0 without its occasion 1 and the reverse
   * - table_clear
     - the next occasion's candidates arrive while the table is cleared, and a
       stale word would drop a weak candidate
   * - suppress
     - a suppressor that drops a far beam's weak entry at its cell, one that
       groups away a neighbour beam's candidate (on a tie in every second
       occasion), and one that survives and groups nothing
   * - parabola
     - nine reported candidates per occasion whose neighbours give den = 0
       with num = 0 (a plateau) and with num not 0 (a slope), den below 0,
       den = 2 and ``2 |num| = den``, in the angle and in the delay, with P0
       at full scale in every second occasion

The random and pairing cases also turn about 40 % of their rank 1 entries into
suppressors. The expected SLOT records count only the entries whose report bit
is set. The generator checks that each crafted occasion is decided by the rule
that it was built for. In every suppress occasion the model reports two more
users when the suppressors are removed and three more when they are reported
like candidates. Every parabola occasion must report all its candidates and
hold every edge of the fraction rule in both directions. A slope puts one
neighbour above P0, which the peak search would not give in the delay, but the
merge applies the rule to whatever the profile holds, and with both neighbours
at or below P0 only a plateau makes den exactly 0. Every run with rec_ready always high also checks
that each merge ends by cycle 16,383 after its occasion's start. On the
committed RTL all 18 runs pass.

``make tb-merge-plant`` copies the unit, plants one fault at a time and runs the
whole bench on the copy, and tb-merge-frac as well for a fault in
core_merge_frac. A fault is caught only when at least one run fails, and for
core_merge_frac when tb-merge-frac fails too. A fault whose sed expression
changes nothing, or that stops the bench or tb-merge-frac before a result,
counts as missed. On commit 450e2ea the target reports ``tb-merge-plant: 10
caught, 0 missed``:

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - tb-merge runs failed
   * - beam b-1 beats c only when stronger (``>`` instead of ``>=``)
     - 9 of 18
   * - window comparison ``<`` instead of ``<=``
     - 12 of 18
   * - sidelobe maximum taken without the pending flag
     - 9 of 18
   * - table entry kept when a stronger candidate enters its cell
     - 8 of 18
   * - saturation only when quotient bits 7 and 6 are set
     - 7 of 18, and tb-merge-frac
   * - den = 0 divided instead of taken as flat
     - 2 of 18 (parabola), and tb-merge-frac
   * - table clear advances during a candidate write
     - 2 of 18 (table_clear)
   * - the table build reads the word that it writes
     - 18 of 18 (the simulation check of the store)
   * - a surviving suppressor goes on to grouping and is reported
     - 7 of 18 (suppress, random, pairing)
   * - the SLOT record counts suppressors
     - 7 of 18 (suppress, random, pairing)

The random and pairing sets of the committed seeds make den exactly 0 for no
reported user, so every tb-merge run missed the den = 0 fault until the
parabola case was added.

``make tb-merge-frac`` drives core_merge_frac alone with 200,000 operand sets
(full range, near full scale, small, and Pm and Pp within 4 of P0, with the
angle of an edge beam forced to 0 in one of 16) and compares every fraction
with the specification's formula in 64-bit integers, and its latency with 10
cycles. 25,352 of the results saturate and 134,990 are 0. All match.

The store has a simulation check that stops the run when an address is read and
written in the same cycle, because the RAM without READ_OLD leaves that read
undefined and Verilator would not show it. ``make tb-merge-icarus`` runs five
of the cases (random, worst, table_clear, pairing, suppress) in Icarus, where
an unknown record word would differ from the model's. All five pass.

Records and slot pairing
------------------------

USER records leave in candidate order (ascending beam, and within a beam the
first candidate before the second), occasion by occasion, in the order in which
the occasions were drained. A suppressor gets no USER record. The rank goes
into bit 18 of W0, and the user and candidate counts of the SLOT record reach
64 per occasion. The candidate count leaves out suppressors. After occasion 0
the merge holds its user and candidate counts together with its slot number and
ring index. After occasion 1 of the same slot and ring index it sends the SLOT
record, taking the flags, weight set, gap fields and bin count from occasion
1's descriptor. The held occasion 0 is dropped without a record when another
occasion 0 or a skipped slot comes first, and occasion 1 without a matching
occasion 0 sends its USER records and no SLOT record. A skipped slot gets a
SLOT record with its own descriptor fields and zero users and candidates.

The event queue keeps two entries for skipped slots. A skipped slot waits in
the unpacker while two skips wait in the event queue, which holds the replay
stream, so every skipped slot gets its SLOT record however long the record
output is held.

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
   * - first profile write (1 + L + 276 IFFT + 4 power)
     - 281 + L
   * - last profile write
     - 8,472 + L
   * - candidates of beam 31 (scan 258, wrap 2, end stage 9)
     - 8,741 + L and 8,742 + L
   * - peak_done of beam 31
     - 8,743 + L
   * - merge, worst case (64 candidates, 64 users, W = 8, rec_ready high)
     - 1 + 256 + 257 + 2,433 + 2,497 + 6 = 5,450
   * - merge done, worst case, from peak_done at 8,743 + L
     - at most 8,744 + L + 5,450 + 64 = 14,258 + L

The merge takes its job one cycle after peak_done. The clear takes 256 cycles,
and the table build four per candidate. In the sidelobe rule each of the
2W + 1 cells takes a table read and a candidate read, so a candidate costs
4W + 6 cycles (38 at W = 8, the widest window). A reported user costs 39: seven for its own read
and the reads of its four neighbours, five to read the profile, two divisions
of 11 cycles, one to build the record and four to send it. A dropped entry or
a suppressor costs two cycles in grouping, so with suppressors an occasion of
64 entries ends earlier than with 64 users. Each walk over the
64 entries ends with one more cycle, and the end of the occasion with its SLOT
record takes six. A table write waits one cycle for each candidate of the next
occasion that arrives meanwhile, at most 64.

At N = 251 the lanes need 64 x 251 = 16,064 cycles for an occasion, so
occasions start at least 16,064 cycles apart (plus up to 255 cycles to reach
the frame grid). The back end finishes an occasion, merge included, within
14,258 + L cycles, so it is idle before the next drain starts and the two
profile banks never both wait for the merge. The drain itself is busy
8,192 of every 16,064 cycles (51 %).

At N = 16 the lanes fill a bank in 1,024 cycles, but the drain needs 8,192, so
the drain paces the core. bank_full of the next occasion arrives while the
current drain runs, and the sequencer starts it directly after the current
one's last request. A slot then takes 2 x 8,192 = 16,384 cycles (0.328 ms at
50 MHz). Occasion k+2 reuses the profile bank of occasion k and starts at cycle
16,384, so the merge of occasion k must be done by cycle 16,383. Its worst case
ends at 14,258 + L, which leaves 2,125 - L cycles. The development bench
measured the end at cycle 14,206 with L = 8 (make tb-merge, case worst at
W = 8, a merge of 5,452 cycles). A lane bank is freed at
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

The unit was then measured with the hierarchy kept: core_back alone through
``read_slang --keep-hierarchy`` and ``synth_ecp5 -nowidelut -noflatten``, as
flow/synth_units.tcl does for the whole design, with the cells of every
instance under u_back.u_profile added up. The release 1.0 row is the RTL of
commit da0b196, which commit 95ff4f7 left unchanged. Synthesized alone, its
profile unit comes to 455 LUT4 equivalents, against 448 in the whole design
(runs/utilisation-units.md), because the whole design goes through one
mapping.

.. list-table:: Measured utilisation of u_profile
   :header-rows: 1

   * - RTL
     - LUT4
     - CCU2C
     - LUT4 equivalents
     - Flip-flops
     - DP16KD
     - MULT18X18D
   * - release 1.0
     - 329
     - 63
     - 455
     - 530
     - 24
     - 2
   * - first RTL of the change
     - 931
     - 171
     - 1,273
     - 1,177
     - 25
     - 2
   * - saturation on the flip-flop set, 24-bit ratio test, store without bypass
     - 823
     - 163
     - 1,149
     - 1,113
     - 25
     - 2
   * - suppressor entry with cand_report
     - 820
     - 163
     - 1,146
     - 1,114
     - 25
     - 2

The unit grew by 694 LUT4 equivalents, above the estimate of 640 and about
170 above the budget of 520. The budget is not met. The suppressor entry
(one more flip-flop for cand_report, and the ratio test moved from the
candidate test to the report bit) left it at 691. core_peak alone takes
992 of them. Synthesized alone, the reciprocal table takes 102 LUT4 against
the 70 counted, and the scan and end stage hold the rest as counted. A
lib_divider that forms R_C once per beam instead of the table was measured
alone at 63 LUT4 equivalents, which saves about 40 but delays every beam's
end by the 21 division steps, so it was not taken.

The rest of the change lands in the beam IFFT and power row, which grew from
5,483 to 5,900 LUT4 equivalents with the hierarchy kept. core_back's own cells
went from 1,076 to 1,323 (per-bank settings, tags and two-slot decision,
automatic W, G and s), and core_power from 65 to 235 (the shifter and the
rounding). The flattened design of ``make synth`` uses 32,626 LUT4
equivalents, 31,980 flip-flops, 135 DP16KD and 118 MULT18X18D.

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
     - floor_valid, floor_bank, floor_beam, floor_own, floor_used,
       floor_threshold (all three in 1/16 LSB); cand_valid, cand_bank,
       cand_beam, cand_rank, cand_report, cand_cell, cand_pm, cand_p0,
       cand_pp, cand_floor;
       peak_done, peak_done_bank

Resources and timing
--------------------

Out of context on the LFE5U-85F-8 at 67 MHz (make coreback-ooc, seeds 1 and 2),
with the changed peak search, floor and power shift and the release 1.0 merge
(runs/ooc-coreback.md has release 1.0's attempts):

.. list-table::
   :header-rows: 1

   * - Resource
     - Release 1.0
     - Changed
     - Where
   * - TRELLIS_COMB
     - 7,251
     - 8,140
     - LUT4 and carry cells
   * - TRELLIS_FF
     - 4,848
     - 5,352
     - 1,116 in the register delay lines
   * - DP16KD
     - 32
     - 33
     - 24 profile, 1 floor store, 3 IFFT delay, 3 twiddle ROM, 2 candidate store
   * - MULT18X18D
     - 18
     - 18
     - 12 twiddle, 2 power, 2 floor and threshold products, 2 sidelobe product
   * - Fmax, seed 1
     - 98.4 MHz
     - 96.36 MHz
     -
   * - Fmax, seed 2
     - 104.3 MHz
     - 99.30 MHz
     -

On both seeds the worst path is still the stage 0 BF II loop of the IFFT, from
the feedback flop to the block RAM's data input (10.38 and 10.07 ns, 3.7 ns of
logic). The first RTL of the change gave 96.70 and 96.85 MHz with the same
worst path. Placed alone at 67 MHz on seed 1, u_profile reaches 115.74 MHz.
Its worst path runs from the scan's cell register through the guard distance
and the carry chain of the second-candidate comparison into have2 (8.64 ns,
3.90 ns of logic, 4.74 ns of routing). Hold was not checked, as nextpnr-ecp5
reports setup only.

Verification
------------

make coreback-lint runs Verilator -Wall (clean), Icarus and Yosys read_slang on
the unit. The official tests are the core testbench (make tb-core), which
compares the stage dumps and records with the model. In release 1.0 its five
cases and the full-size case at N = 251 (make tb-core-full) passed,
each without stalls, with stalls and with heavy stalls. During development the
unit was also run alone against the model's data path functions, with the
drain latency at 1, 3, 5, 12, 37 and 200 cycles, rec_ready high from 5 % to
100 % of the cycles, accumulation times from 100 cycles to 64 N, skipped slots,
slots whose occasion 1 or occasion 0 was missing, and N from 16 to 251. IFFT,
profile, floor, candidates, records and the count pulses matched on every run.
An Icarus run of the same bench saw no unknown value on a control output, or on
rec_word while rec_valid, after reset.

The peak search, floor, two-slot floor and power shift were checked on the
core testbench (make tb-core, Verilator) against the model of the changed
rules. Until the merge with two candidates per beam is in place, reports.hex
is not expected to match, because the release 1.0 merge keeps one candidate
per beam and compares within one cell. Every other stage file must match.

.. list-table:: Core testbench runs of the changed units
   :header-rows: 1

   * - Cases
     - Runs
     - Result
   * - short_n16, weight_swap, short_n32_two_users, strong_between_beams,
       noise_only_n16
     - without stalls, with stalls, with heavy stalls
     - corr, lanes, ifft, profile, floor and cand match in every run; reports
       match in 3 cases and differ in short_n16 and short_n32_two_users
   * - short_n16 in Icarus
     - 20 % bubbles and stalls
     - the six stage files match, reports differ as in Verilator
   * - core2_adjacent_second_n32, core2_guard_edge_n251,
       core2_sidelobe_ratio_n139, core2_strong_then_weak_n16,
       core2_two_users_n16, core2_wrap_n64
     - without stalls and with stalls
     - the six stage files match in every run (26 second candidates, 10
       candidates at cell 0 or 255, 184 averaged floors); reports differ

The core2 cases were run from the core testbench's own branch, before they
were part of this one. A copy of that branch, which already holds the merge
with two candidates per beam, was also run with this RTL of the peak search,
floor and power shift in place. There all 17 cases (the five above and twelve
core2 cases, among them skipped, damaged and missed slots, clk_core resets
between slots, a weight-set change and averaging off) passed without stalls,
with stalls and with heavy stalls, reports included, and the 64-candidate
merge ended at cycle 13,178 of 16,383. Two further scenarios written only for
that run, with manual W 2, G 6, s 3 and averaging off, and with manual W 1,
G 40 and s 0, matched on every file too. Faults planted one at a time in a copy of the RTL were
caught by the stage files:

.. list-table:: Planted faults
   :header-rows: 1

   * - Fault
     - Case
     - Caught by
   * - guard test ``>=`` instead of ``>``
     - short_n16
     - floor.hex (189 of 192), cand.hex
   * - cell 255 compared with the next beam's cell 0
     - core2_wrap_n64
     - cand.hex (5 of 13)
   * - cell 0 never tested
     - core2_wrap_n64
     - floor.hex (22 of 64), cand.hex
   * - ring index of the previous slot taken as two back
     - short_n16
     - floor.hex (128 of 192), cand.hex
   * - power shift without its rounding
     - short_n16
     - profile.hex, floor.hex, cand.hex

Two planted faults were not caught, and both stay open: cell 0 taking the
second candidate only when strictly stronger (no case has an exact tie with
cell 0), and cell 0's right-hand test against the wrong neighbour
(core2_wrap_n64 has no cell 0 whose result it changes).

The registers were checked with a throwaway Icarus bench of core_regs alone
(reset values, a DELAY_RULES write taken, three refused, the next accepted
write clearing bit 31, FLOOR_CTRL and SECOND_RATIO fields), which failed when
the guard test was planted out of the refusal rule. That bench is not part of
the repository. No case in the repository runs the manual delay rules or a manual power
shift through the core testbench yet.

The suppressor entry was checked on the core testbench with the five cases
above and core2_suppressor_n64 (``make tb-core TBTOP_CORE_CASES="short_n16
weight_swap short_n32_two_users strong_between_beams noise_only_n16
core2_suppressor_n64"``), without stalls, with stalls and with heavy stalls.
All 24 tests passed. None of the five older cases sets SECOND_RATIO, so only
core2_suppressor_n64 carries suppressors: 13 of its 144 cand.hex lines have the
report bit clear. In the model three far-beam second candidates of that case
(beam 2 at cell 140, beam 12 and beam 11 at cell 100) are dropped by the
suppressor of the weaker user in beam 10 or 20. Faults planted one at a time in
a copy of the RTL were caught by that case in all three runs:

.. list-table:: Planted faults of the suppressor
   :header-rows: 1

   * - Fault
     - Caught by
   * - every second maximum sent with cand_report set
     - cand.hex (13 of 144 lines), reports.hex (10 records against 6)
   * - the ratio test keeps the suppressor out of the merge (the RTL before the
       change)
     - cand.hex (131 lines against 144), reports.hex (11 records against 6)

The thirteen other core2 cases were run with this RTL and the changed model in
a copy of the core testbench's own branch, together with the cases above. All
stage files and records matched in every run (94 of 95 tests passed), with
suppressors in core2_floor_burst_n16 (2), core2_manual_rules_n64 (3),
core2_sidelobe_ratio_n139 (6) and core2_wrap_n64 (7), and the longest merge
took 13,181 cycles of 16,383 (core2_merge_load_n16). The one failure is the
claims check of core2_sidelobe_ratio_n139. Its two ratio_rejects claims take
the suppressor's line in cand.hex for a second candidate, because that check
does not read the report column yet.

Decisions for the specification
-------------------------------

- Clock and reset ports are clk and rst_n. The IFFT, profile and merge
  instances sit under u_back in prach_core, not directly in it.
- Profile banks alternate per drained occasion. THRESHOLD, SIDELOBE_RATIO,
  SECOND_RATIO, DELAY_RULES and FLOOR_CTRL are sampled when the drain of the
  occasion starts, and the two-slot decision is taken in the same cycle.
- The scan reads the beam in natural cell order from cell 0 and tests cells
  255 and 0 after cell 255, which gives the same candidates as a test in cell
  order because cell 0 takes a tie.
- core_power takes four cycles instead of three, and the candidates of the
  last beam arrive 267 cycles later than in release 1.0.
- The drain latency L must be constant from reset and below 8,000 cycles.
- skip_valid must come after the bank_full of every occasion ahead of it in the
  replay stream. The unpacker meets this because it raises skip_valid after the
  skipped words.
- The SLOT record takes flags, weight set, gap fields and bin count from the
  descriptor of occasion 1. Occasion 1 without a held occasion 0 of the same
  slot and ring index sends its USER records and no SLOT record, and a skipped
  slot drops a held occasion 0 as a new occasion 0 does.
- user_count_inc and slot_count_inc pulse once the record's W3 is accepted.
- At most two skipped slots wait in the event queue. A further one waits in the
  unpacker until skip_ready, and the replay stream waits behind it.
