Speed bridge and SDRAM controller
=================================

The bridge writes the slots that arrive on the four lane FIFOs into the slot
ring in the SDRAM, and replays stored slots into the replay FIFO at the pace
the core takes them. It runs in clk_sdram. bridge_top holds the release
handshake, the registers and the SDRAM I/O cells, and bridge_ctrl holds the
slot writer, the ring, the replay sequencer and the command engine.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - clk_sdram, rst_n
     - in
     - clock and reset of the domain
   * - clk_sdram_rd
     - in
     - read capture phase of PLL A, clocks the dq input registers
   * - lane_valid[3:0], lane_ready[3:0], lane_data[135:0]
     - in, out, in
     - read side of the four lane FIFOs, lane L in bits 34L+33 to 34L
   * - lane_count[39:0]
     - in
     - lane L in bits 10L+9 to 10L: rd_marked of its FIFO in bit 10L+9, rd_count saturated at 511 below
   * - rp_valid, rp_ready, rp_data[32:0], rp_count[11:0]
     - out, in, out, in
     - write side of the replay FIFO and its wr_count
   * - core_in_reset
     - in
     - clk_core reset level, synchronized by the top level
   * - fh_clock_lost
     - in
     - radio clock lost or clk_fh in reset, registered by the top level a cycle after the receiver control
   * - rel_req, rel_index[8:0], rel_ack
     - in, in, out
     - four-phase release from the report link, rel_req raw from clk_rpt
   * - reg_req, reg_we, reg_addr[15:0], reg_wdata[31:0], reg_ack, reg_rdata[31:0]
     - in, out
     - local register port, 0x1000 to 0x103F, registered on arrival, ack two cycles after req
   * - sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm, sd_dq
     - out, inout
     - SDRAM pins. Command, address, dqm and cke leave from I/O cell registers, dq from fabric flops (see Read path)

lane_ready must stay one LUT from registers (act_pop, burst_lane and the
head's kind), because it enables the lane FIFO's output stage. The lane FIFOs
read through the DP16KD output register (lib_async_fifo OUTPUT_REG), so a word
becomes visible to the bridge one clk_sdram cycle later than without it. The
interface is otherwise unchanged, and a lane still delivers one word a cycle
through a write burst. ``make tb-bridge-full`` gives the same high-water
marks, stalls and SDRAM share with and without the register.

BRIDGE_CTRL resets to 0, so capture and replay are off until you enable them.

REFRESH_INTERVAL is kept as written, saturated to 2,047 when any bit above
bit 10 is set, and bridge_top registers the interval less one for the
engine's refresh timer. The timer compares with ``>=``, so a smaller interval
written while the timer is above it takes effect at once. With the 11-bit
compare of release 1.0 a planted interval of 2,400 wrapped to 352 and went
unseen, and the register now saturates instead.
BURST_LENGTH resets to 250. Slot counters wrap at 2^32. LANE_HIGH_WATER
saturates at 511, since a lane FIFO can hold 512 words. It takes the largest
of the four lane fills in two registered steps, so it follows a fill three
cycles later, and a write that clears it also empties those steps.

Slot writer
-----------

The writer looks at one lane head per cycle, in turn. The first SOF seen while
no slot is open opens one, and the settings of BRIDGE_CTRL at that moment
decide whether the slot is stored. Streaming mode stores even slot numbers.
Burst mode stores the slot that follows an arm and then BURST_LENGTH - 1 more,
whether they fit the ring or not (BURST_LENGTH 0 stores one slot). A slot that
should be stored while all 341 entries are in use is dropped and counted as
missed.

The other lanes join the slot with their own SOF until the first lane ends its
frame, or until a lane in its frame holds its end word (end_waiting, taken from
lane_end). A lane SOF whose slot number or bin count differs from the opening SOF
marks the slot damaged. Data words of a stored frame stay at the lane head
until the command engine writes them. An EOF with a bad CRC or length, an
abort, a word beyond 24 N, or a missing word marks the slot damaged. The slot
closes when every lane has ended its frame, when fh_clock_lost is seen, or when
a lane that is not in its frame presents an SOF after some lane has ended,
while no lane in its frame has a word waiting. The last rule closes a slot that
a lane never joined, as damaged. Its SOF is left at the lane head, so a lane
that missed one slot joins the next one with the same SOF.

The ring entry is written in bursts of up to 64 words at offsets that are
multiples of 64 inside the lane region, so no burst crosses a row end. The
region of (occasion o, lane L) in entry r starts at word 24,576 r + 3,072 (4o + L).
N is clamped to 16 to 251 for the region size, the same clamp the core applies,
so a bad bin count cannot write beyond its region.

A slot's gap fields collect the numbers missing between SOFs (the first SOF
after a reset has nothing to compare with) and the slots dropped on a full
ring. They go into the next stored slot and are cleared.

Frame end in the lane FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write burst needs lane_len words (64, or what is left of the region) in the
lane FIFO, and a frame can end with fewer: below 16 bins, after an abort, or
when a lane sends a short frame. The control path never looks past a data
word that waits for the engine, so the end word behind those words must start
the burst itself. The lane FIFOs are built with MARKS = 1, and prach_top marks
every word that is not data (SOF, EOF and abort). The FIFO's write side counts
the marked words pushed and sends the count in Gray code through u_to_rd, the
write pointer's synchronizer. The read side decodes it, subtracts the marked
words that have left the output stage into a register, and sets rd_marked
a cycle later while the difference is not zero. rd_marked reaches bridge_ctrl in bit 10L+9 of
lane_count.

A lane in its frame with a data word at the head gets a burst when rd_marked
is set, even with fewer than lane_len words. The burst writes the data words,
masks the rest and leaves the end word at the head, so the control path ends
the lane's frame and the slot closes at once (lanes_done, or the next SOF
once no lane in its frame holds a word). The masked words mark the slot
damaged, as the specification requires for a frame that ends before its
regions are full. A lane in its frame that holds data words without an end
word behind them has more words coming, so it keeps the close waiting only
while its frame arrives.

The flag must never show an end word before the data words in front of it
are in the FIFO, because the last burst of a whole frame has exactly lane_len
words in front of its EOF and would otherwise mask some of them. The order
holds for three reasons:

- Each word in front of the marked word was pushed at least one clk_fh cycle
  before it, and the count moves one clk_fh cycle after the marked word's
  push, so the count changes at least two clk_fh cycles (13.3 ns) after the
  pointer that includes those words.
- The count and the pointer cross in one lib_sync2, and the crossing check
  bounds the skew across its bits to less than one clk_fh period (6.67 ns).
  A clk_sdram edge that takes the new count therefore takes a pointer that
  includes every word in front of the mark.
- The read side decodes the count in one stage more than the pointer and
  registers it twice more, so rd_marked rises no earlier than three cycles
  after the FIFO's stored count holds those words, and the burst's first beat
  comes at least six cycles after the flag (lane_end, candidate, grant, job,
  ACTIVE, tRCD).

The fronthaul receiver writes at most one entry per block, at least eight
clk_fh cycles (53 ns) apart, which leaves a wider margin than the argument
needs. In the other direction the count must include a marked word before
the control path pops it. The word reaches the head at least three cycles
after the pointer shows it and is popped three cycles after its pick, while
the count trails the pointer by at most three cycles.

Two simulation checks cover the order. lib_async_fifo reports a marked word
that leaves before its count has crossed, and bridge_ctrl reports a data word
written after a masked beat of the same frame, which is what an end flag that
overtook its words would cause. Each check fired on a planted copy: a count
held at zero in the FIFO, and a bridge that takes every lane as ended.

The difference and rd_marked are registers of their own, so rd_marked may
still show a marked word in the two cycles after its pop. bridge_ctrl takes
rd_marked through one more register (lane_end) and holds lane_end and
lane_enough low from the cycle in which the control path pops a lane's word
to the second cycle after it. A frame that has just begun therefore never
gets a burst on the flag or the count of its own SOF.

Ring and replay
---------------

The ring keeps three 9-bit pointers (release, write and replay entry, each
wrapping from 340 to 0) and three 9-bit counts taken from the release pointer:
stored entries, replayed entries and the mark. An entry is free, writing,
stored or replayed by its position against these counts, so there is no state
array. The mark holds how many entries from the release pointer were sent to
the core before a rewind, and a slot replayed inside the mark carries the
replayed flag. Every count moves by one at a time (a close, a header, a release
step), and the flags that the scheduler and the writer read (ring full, replay
pending, above and below the mark) are compared one cycle after the counts
change.

The replay sequencer reads the entry's metadata, pushes H0 and H1, and then
reads the eight regions in bursts. A read burst is issued only when the replay
FIFO has room for 65 words beyond its count and the words already in flight,
so a pushed word is never refused. The one word beyond the burst covers the
word in the push register, which has left the in-flight count and is not yet
in the FIFO's count. The header waits until no read word is in flight, so the
words of one slot never follow the next slot's header. The start of a slot is
tested a cycle ahead, in an idle cycle, and needs room for three words.

A release is sampled when the synchronized rel_req is high, and rel_index is
taken then, since it is stable by that time. An index is in range when its
distance from the release pointer is below the larger of the replayed count
and the mark, that is, when the entry was sent to the core at least once. The
test takes three registered cycles (offset, wrap, compare). Any other index is
ignored and counted in RELEASE_ERRORS. An index in range is then released one
entry per cycle, from the release pointer up to the index, and each step adds
one to SLOTS_RELEASED. A step waits while a read sits between its activate and
its column command. No read starts, no header goes out and no rewind happens
while a release is in progress, and a close that meets a step leaves the stored
count as it is.

A step that leaves no replayed entry ahead of the release pointer stops the
replay at the next burst boundary, and the core aborts the cut slot at the next
header. The occupancy of the entry under replay is tested in three registered
stages from the replay entry, and a read whose entry is no longer stored at its
column command becomes a NOP.

On core_in_reset the replay stops at once and read words still in flight are
dropped. The rewind waits until core_in_reset has been low and the release
line quiet for 1,024 cycles (7.2 us) with no read in flight. It then sets the
mark to the larger of the mark and the replayed count, and the replay restarts
at the release pointer.

Read path and pin timing
------------------------

An ECP5 I/O cell takes a single clock, so the dq pins cannot hold an output
register on clk_sdram and an input register on clk_sdram_rd. The dq input
registers stay in the I/O cells on clk_sdram_rd, and the write data and its
enable leave from fabric flops on clk_sdram (lib_io_bidir_in_reg). These flops
must be placed next to their pins. The command, address, dqm and cke pins keep
their I/O cell registers on clk_sdram. Each captured word is registered once
more on clk_sdram, 2.63 ns after the capture edge, which is a plain
flop-to-flop path. ``make bridge-io-map`` checks that synthesis puts exactly
one flop per dq pin into the I/O cell, on clk_in, and two in the fabric, on clk
(``make bridge-io-map-plant`` shows the check failing on a fabric input flop).

PLL A puts the SDRAM clock at 23/32 of the period (5.03 ns after clk_sdram) and
the capture clock at 20/32 (4.38 ns). The figures below are the budget's
earlier assumed board values, not measurements; the specification's SDRAM
budget holds the routed figures and the margins at these phases.

.. list-table:: Pin timing at 7 ns
   :header-rows: 1

   * - Path
     - Window
     - Margin at the chosen phase
   * - command from I/O registers
     - SDRAM clock 2.0 to 5.7 ns after launch (tIS 1.5 and tIH 0.8, each plus 0.5 skew)
     - 0.67 ns hold
   * - write data from fabric flops, 0.5 to 2.5 ns more
     - SDRAM clock 4.5 to 6.2 ns after launch
     - 0.53 ns setup
   * - read data at the input register
     - 2.53 to 6.53 ns after a clk_sdram edge (5.03 + 4.0 output delay + 0.5 trace + tAC 5.5 + 0.5 trace + 1.0 input buffer, until tOH 2.5)
     - capture at 3.06 + 1.5 insertion = 4.56 ns, 2.0 ns each side before the register's setup and hold

READ_LATENCY counts the clk_sdram cycles from the cycle in which the engine
decides the column command (cycle c) to the cycle in which it takes the word
from the re-register. The READ enters the controller's command register at
edge c+1 and the pin register at edge c+2, called E. Its SDRAM clock edge
reaches the part at E + 9.53 ns, and with CAS latency 3 the first word is valid
at the input register from E + 30.53 to E + 34.53 ns. The capture edge at
E + 32.56 ns takes it, and the re-register holds it from edge c+7 (E + 35 ns).
The engine samples the re-register at edge c + READ_LATENCY + 1, so the word
held from edge c+7 gives READ_LATENCY = 7. The later words follow one per
cycle.

The testbenches fold the board into the SDRAM model's read timing and run the
RTL without delays, with the SDRAM clock and the capture clock at the phases
above. The relative shift of the read data against the capture
clock is 4.0 + 0.5 + 0.5 + 1.0 - 1.5 = 4.5 ns, so the model runs with
tAC = 10.0 ns and tOH = 7.0 ns. With the phases above the first word is then
valid from E + 29.03 to E + 33.03 ns and is captured at E + 31.06 ns, in the
same cycle as on the board.

Reset of a running part
~~~~~~~~~~~~~~~~~~~~~~~

A clk_sdram reset can hit a full-page burst, which would then run on and wrap
in its row with a bank open. A flag that only configuration clears records
that the part was initialised. While the domain is held in reset with the flag
set, the command pins present BURST TERMINATE with CKE high, so a burst ends at
the first edge. After the release the controller waits 10 cycles (tRFC and
tRAS of a command just before the reset), sends PRECHARGE ALL, and then runs
the initialisation from the 100 us wait. A part that was never initialised
sees CKE low and no command until the wait has passed, as at power-up.

The top-level test top_reset_sdram holds clk_sdram in reset in the middle of
the lane traffic. ``make bridge-reset-plant`` runs it on a copy without the
terminate during reset and without the early PRECHARGE ALL, and the SDRAM model
then reports a write burst wrapping from column 511 to 0 and a bank open for
100 us. With both in place the test passes with no SDRAM violation.

Scheduler and efficiency
------------------------

The command engine runs one job at a time: an overdue refresh, then a write
burst of the lanes in round-robin order, then a replay read. The job is chosen
two cycles ahead. The round robin grants a lane from the registered burst
candidates into a register, and the next job's address, length and precharge
cycle are selected from that grant a cycle later. A read is next only when no
write is. In an idle cycle the engine then issues from flops alone (idle flag,
next job, slot writable, refresh due and core_in_reset). Every burst opens its
row and closes it with PRECHARGE, so no bank is left open between jobs.

A burst can be issued two cycles after its lane's candidate flag is set, one
cycle later than with the pick and the fields in one step. A lane is not a
candidate during its own burst, so when it is the only lane ready it follows
its own burst after three idle cycles instead of two. With four lanes in turn
the other lanes fill those cycles, and ``make tb-bridge-full`` shows the same
share of data cycles with and without the grant register (69.1 % as built and
66.3 % throttled).

.. list-table:: Command timing at 7 ns (datasheet figures in brackets)
   :header-rows: 1

   * - Job
     - Sequence, cycles from ACTIVE
     - Cycles for n words
   * - write
     - WRITE at 3 (tRCD 20 ns), words 3 to n+2, BURST TERMINATE at n+3, PRECHARGE at n+4 (tWR 14 ns, tRAS 42 ns), next ACTIVE at n+7 (tRP 20 ns)
     - n + 7
   * - read
     - READ at 3, PRECHARGE at n+3 ends the burst after CL 3, next ACTIVE at n+6
     - n + 6, at least 9 (tRC 63 ns)
   * - refresh
     - AUTO REFRESH, next command 10 cycles later (tRFC 63 ns), every REFRESH_INTERVAL cycles (2,000 after reset, 14.0 us)
     - 10

A lane region of 251 bins holds 3,012 words, that is 47 full bursts and one of
4 words. Writing it takes 47 x 71 + 11 = 3,348 cycles (90.0 %), and reading it
47 x 70 + 10 = 3,300 cycles (91.3 %). Refresh takes 10 of every 2,000 cycles
(0.5 %). The controller therefore gives about 89.5 % of the raw 4.571 Gb/s for
writes and 90.8 % for reads, against the 70 % that the budget assumes.

During a frame (0.362 ms, 51,714 cycles) the lanes bring 2.133 Gb/s, 24,096
words per stored slot, which take 8 x 3,348 = 26,784 cycles (51.8 %). The core
takes 1.2 Gb/s, 13,575 words in the same time, which take 14,874 cycles
(28.8 %). With 260 refresh cycles (0.5 %) the engine is busy 81.1 % of the
frame, so every queue is served at its full rate.

FIFO depths
-----------

A lane's burst is ready once its FIFO holds the burst's words or the end of
the lane's frame (see Frame end in the lane FIFO). It then waits at
most for the job in progress (71 cycles), a refresh (10) and one burst of each
other lane (3 x 71), 294 cycles in all. A lane brings 16.67 Mwords/s, 0.117
words a cycle, so 35 words arrive meanwhile. The lane FIFO peaks at
64 + 35 = 99 words of its 512. With the SDRAM throttled to 70 % every job
lasts 1/0.7 as long, the wait grows to 418 cycles, and the peak to
64 + 49 = 113 words. Replay reads never delay a write by more than the job in
progress, because writes come first.

The replay FIFO is filled to between 1,983 and 2,047 words whenever reads get
engine time. At the controller's own efficiency the reads get 47.7 % of a
frame's cycles, 62 Mwords/s against the core's 37.5 Mwords/s, so the fill
stays near the top. A read waits at most for four write bursts, a refresh and
the job in progress (364 cycles), while the core takes 96 words, so the fill
never falls below about 1,800 words.

At 70 % the SDRAM gives 100 Mwords/s. The writes take 66.7 Mwords/s during a
frame, which leaves 33.3 Mwords/s of replay against 37.5 Mwords/s consumed.
Over 0.362 ms the replay FIFO falls by 4.17 Mwords/s x 0.362 ms = 1,508 words,
from at least 1,983 to about 475, so the core never starves. In the 0.138 ms
between frames the replay refills at up to 62.5 Mwords/s, 8,600 words, so each
frame starts with a full FIFO.

Protocol models
---------------

Two Murphi models were written before the RTL and checked with rumur, and
``make model-murphi`` runs them (``make model-murphi-plant`` runs the planted
faults). Each run must end with no error within 300 s on two threads. A
planted fault runs on one thread, because with two threads the pipeline
model's plant_header reported a replay FIFO overflow instead of the expected
order error in one run of four. Deadlock
is rumur's default check, a state from which no rule makes progress.
``make model-murphi-liveness`` also checks that the ring can always drain: from
every reachable state of the message model, a state with no stored entry must
be reachable. It runs the three configurations of the message model with that
property, and a copy whose release frees nothing must violate it.

slot_ring.m models the messages: two lanes with one data word per lane and
slot, a ring of 3 entries, slot numbers modulo 2, lane, replay and report
FIFOs of one entry, the bridge's writer, ring, replay and release, the core, the
report link with its four-phase release, the core reset with rewind, and the
host's mode changes. The writer follows the close rule of bridge_ctrl: a lane
joins with its SOF until the first lane has ended its frame or holds its end
word in its FIFO, and after that an
SOF on a lane outside its frame closes the slot as damaged once no lane in its
frame has a word waiting, and stays at the lane head. A clk_fh reset reaches
the writer as a clock loss, as fh_down does in prach_top.

The checks are ownership (writes only to the writing entry, replay only of
stored entries, release only of stored or replayed entries), data, order (a
slot finished by the core has every older entry finished, releases move in
order), no loss (every released entry was finished by the core), the replayed
flag against each entry's history, and the gap flag after a skipped number or
a full-ring drop. The core checks every replayed word against the slot number
of its header. In a damaged slot each word must be stale or come from the
frame with which its lane joined, never from another lane or another frame.
A slot may be damaged only when a fault hit the radio's slot in which the
writer opened it. To finish in time the model runs in three configurations,
each with a budget of environment events.

The model bounds the lane skew in two ways, because the idle blocks between
frames and the frame itself are far longer than the four bit times of skew
that the receiver allows. The radio starts a slot only once the writer has
taken every word of the one before, and it sends no EOF until every lane's SOF
has been taken (or that lane has skipped the slot). A slot whose lanes have
all ended closes whole, ahead of a clock loss or the next SOF, as the RTL
starts the close in the cycle after the last lane ends.

sdram_pipe.m models the controller cycle by cycle: the registered ring counters,
the scheduler, a command engine of three cycles, a read return pipeline of two
cycles, the replay FIFO reservation, the release walking one entry per cycle
from the cycle after it is sampled, the core reset hold and the write path. Its
only stalls are those of the RTL: the header waits for reads in flight and for
a pending release, no read starts during a release, a release step waits while
a read sits between activate and column command, and a read whose entry was
released becomes a NOP. The message model keeps the release of a whole range
as one step, because each step of the walk is itself a valid release. It checks write and read ownership,
that replayed words follow their header in order and come from the slot that
wrote them, and that the reservation counts exactly the reads in flight.

.. list-table:: Results (two threads, rumur v2025.02.02, on the commit that made the writer follow bridge_ctrl's close rule)
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Result
   * - ring_mode
     - 3 entries, one mode change
     - 2,147,855
     - no error, 25 s
   * - ring_radio
     - 2 entries, one radio or receiver fault
     - 2,998,127
     - no error, 29 s
   * - ring_resets
     - 3 entries, one clk_core or clk_rpt reset
     - 2,915,958
     - no error, 37 s
   * - pipe
     - 3 entries, 2 bursts per entry
     - 1,813,296
     - no error, 96 s
   * - live_mode, live_radio, live_resets
     - the three ring runs with the liveness property
     - as above
     - no error, 76 s, 82 s and 85 s
   * - plant_rewind
     - ring_resets with the rewind's quiet-line guard removed
     -
     - caught: release of a slot that the core never finished
   * - plant_header
     - pipe with the header's wait for reads in flight removed
     -
     - caught: replay words out of order
   * - plant_join
     - ring_radio with the earlier close rule, in which a lane that never joined takes its next SOF into the open slot
     -
     - caught: slot damaged without a fault in its radio slot
   * - plant_damaged_word
     - ring_radio with every word written into a damaged slot changed
     -
     - caught: word of a damaged slot from another frame
   * - plant_no_release
     - live_mode without a mode change, with a release that frees nothing
     -
     - caught: liveness property "the ring can drain" violated

The ring runs had 9.9 to 22.8 million states before the skew bounds, and took
99 to 257 s. A safety run at the ring_radio size without the bounds, in which
the writer already followed the current rule, found a slot closed as damaged
by the late SOF of its own number (the first case under Known limits) within
292 states. Liveness was first tried at 2 entries with no fault, mode change or
reset (85,139 states, 6 s on one thread), then at the ring_radio size on one
thread (2,998,127 states, 175 s), before the target was written.

The figures are those of the release walk. Two further faults were planted in
the pipeline model and were not caught: the step's wait for a read between
activate and column command removed, and that removed together with the hold
on read starts during a release. The model tests the occupancy of the read's
entry after the release of the same cycle, so these two guards only protect the
RTL's occupancy test, which is three cycles old, and the model does not show
them.

What the models found
~~~~~~~~~~~~~~~~~~~~~

Stale release after a core reset. The report link can hold the release of a
slot that the core finished just before its reset. The bridge rewound at once
and replayed that slot again, so the core reported it twice. The first release
freed the entry, the entry was reused, and the second release then freed the
new slot before the core had seen it. The rewind now waits for a quiet release
line (the model's counterexample needed only 3 entries).

Release range. A release of an entry that was rewound but not yet replayed
again is valid, and a release of an entry that was never sent is not. The range
is therefore the larger of the replayed count and the mark.

Replayed flag on a slot cut short. A slot whose header went out before the
reset is a rewound slot too, so the replayed count advances at the header,
not at the last word.

Release of the entry under replay. The replay stops at a burst boundary. It
never stops between H0 and H1, because the core takes two headers in a row as
a slot start.

Header after reads in flight (pipeline model). Without the wait, the last
words of one slot follow the next slot's header.

Read of a released entry (pipeline model). A release between scheduling and
the column command leaves the read on a free entry. The read then becomes a
NOP, and the registered occupancy test needs the release to wait during that
window.

Earlier close rule. A lane without lock in one slot sent its next SOF while the
slot was still open, and the writer took it into that slot. The slot it missed
was damaged, as it must be, and the next slot then lacked that lane's frame
and was damaged too, although no fault hit it. The writer now closes the slot
at that SOF and leaves the SOF for the next slot, as bridge_ctrl does.

Late SOF. The current rule closes the slot at an SOF on a lane that has not
joined once another lane has ended or holds its end word, whatever the SOF's
number. An SOF that
arrives after another lane's EOF of the same slot therefore closes its own
slot as damaged and opens a second slot with the same number. A skew of a
whole frame, or a slot that starts before the bridge has taken the one before,
produces it, so the model bounds both (see above) and the specification states
both requirements.

clk_fh reset. The first model let the host reset clk_fh without telling the
writer, and a lane that had not joined then carried its next frame into the
old slot. In prach_top the reset reaches the bridge as fh_down, which closes
the slot as a clock loss does, so the model now does the same.

Testbench cases
~~~~~~~~~~~~~~~

Each counterexample of the models became a testbench case. Eleven of them run
in the bridge testbench under ``make tb-bridge``, and the clk_rpt reset runs in
the whole-chip suite. The Run column gives what the case did in its last run
and its result.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
     - Run
   * - bridge_stale_release
     - hold the report link's release of slot k, reset clk_core, let slot k replay again, then deliver both releases
     - no slot lost, the second release counted in RELEASE_ERRORS, slot k reported twice with the replayed flag on the second
     - tb-bridge, 16 slots, k = 5, core held in reset for 2 us: RELEASE_ERRORS 1, slot 5 whole twice, flag only on the second, no slot lost; pass. The whole-chip top_reset_core resets the core as well
   * - bridge_release_under_replay
     - release an entry while its regions are being read
     - replay moves to the next entry, the core aborts the cut slot, no word of it follows the next header
     - tb-bridge, 20 slots at core pace, entries 4, 9 and 14 released through the clk_rpt handshake after 8 of their 24 read bursts: cut after 576, 512 and 512 words, next header names the next entry; pass
   * - bridge_reset_in_header
     - assert core_in_reset between H0 and H1
     - the slot is replayed again with the replayed flag
     - tb-bridge, 16 slots, core_in_reset raised in the cycle after H0 of entry 6 (H1 still leaves in that cycle): slot 6 whole again with the flag, as are the unreleased slots 4 and 5; pass
   * - bridge_release_before_column
     - release the entry of a read burst between ACTIVE and READ
     - the release steps wait for the READ, the burst's words are pushed, the replay stops at the burst boundary, and no read starts until the release is done
     - tb-bridge, 19 releases driven on clk_sdram, one cycle later each time around the next read burst, 4 of them sampled between ACTIVE and READ; pass
   * - bridge_release_range
     - release indices of a free entry, of a stored entry never replayed, and 341 to 511
     - each ignored and counted, ring unchanged
     - tb-bridge, eight slots: entry 2 stored with replay off, then with all eight replayed and unreleased the free entry 100 and indices 341, 400 and 511, five errors counted, none freed, all eight replayed whole; and entry 300 with the ring empty after the capture test; pass
   * - bridge_radio_loss_mid_slot
     - drop the radio clock half way through a stored frame
     - slot stored with the damaged flag, next slot flagged with a gap when numbers were skipped
     - tb-bridge, clk_fh stopped half way through slot 4, fh_clock_lost and the clk_fh reset held for 25 us, lanes back at slot 7: slot 4 damaged, slot 7 with gap from 5, count 2; pass. The whole-chip top_clock_loss runs the receiver's own relock
   * - bridge_lane_missing
     - one lane sends no frame for a slot
     - slot closes at that lane's next SOF, damaged
     - tb-bridge, lane 2 sends nothing in slot 603 of eight: H0 of slot 603 is pushed after lane 2's next SOF, damaged, and that SOF starts lane 2's frame of 604; slots 604 to 607 whole and undamaged, SLOTS_DAMAGED 1; pass
   * - bridge_stream_to_burst
     - arm burst mode in the middle of a streamed frame
     - the frame finishes in streaming mode, the burst starts at the next SOF
     - tb-bridge, burst of 4 armed after 185 words of the odd slot 5: slots 0, 2, 4, 6, 7, 8, 9 stored and nothing else; pass
   * - bridge_ring_full
     - stop releases until all 341 entries are in use, then send two more slots
     - both dropped and counted, the next stored slot has the gap flag, count 2
     - tb-bridge, 344 slots, a burst of 341 then one of 3: SLOTS_DROPPED 2 with 341 in use, slot 343 with gap from 341, count 2; pass (27 s)
   * - bridge_late_sof
     - lane 1 sends its frame of a slot only after the other lanes have sent their EOF (a skew of a whole frame)
     - the slot closes at lane 1's SOF as damaged without lane 1, a second damaged slot with the same number holds lane 1 and closes at the next slot's SOF, with a gap of 4,095 from the next number by the gap rule; the next slot is whole
     - tb-bridge, six 16-bin slots of 900 blocks, lane 1's frame of slot 102 450 blocks late: slot 102 closed 9 cycles after lane 1's SOF reached the bridge, the second slot 102 closed 7 cycles after lane 0's SOF of 103, both damaged, the second with gap from 103, count 4,095, lanes 0, 2 and 3 of the first and lane 1 of the second equal to what was sent, slots 103 to 105 whole, SLOTS_DAMAGED 2; pass
   * - bridge_fh_reset_unjoined
     - reset clk_fh while one lane has not yet sent the SOF of the open slot
     - the slot closes as damaged during the reset, and the lanes' next SOFs open the next slot, whole and without a gap
     - tb-bridge, clk_fh held in reset for 20 us after lane 0 had sent 13 entries of slot 303 and lane 1 none (lane 1's frame 30 blocks late): slot 303 closed while clk_fh was held, damaged, slot 304 to 306 whole and undamaged without a gap, SLOTS_DAMAGED 1; pass
   * - bridge_rpt_reset
     - reset clk_rpt with records queued
     - the next release frees every entry up to it, nothing else is lost
     - whole-chip suite, top_reset_rpt
   * - bridge_short_frame
     - four 22-bin slots in one burst, lane 1's last frame 30 data blocks short with its EOF, then idle blocks only
     - the last slot closes without a further SOF, stored damaged, its lane 1 words as sent, the other slots whole
     - tb-bridge: slot 43 counted in SLOTS_STORED 217 cycles after the last lane entry, H0 with the damaged flag, SLOTS_DAMAGED 1, every word sent equal; pass. Without the frame end flag the slot was still open 2,860 cycles later and never replayed

bridge_short_frame is not a model counterexample. It covers the burst on a
frame end (see Frame end in the lane FIFO), and the whole-chip suite covers
the other short frames.

The ring cases take their lane entries from tests/cases/bridge/, which
tb/bridge/synth_lanes.py turns into lane entries and the expected replay
stream. Every data word carries its slot number, lane and position, so a word
in the wrong slot or region is seen. The lanes enter the bench as in lock, so
a missing frame or a stopped clock is made in the lane feeders. The release
and reset cases drive the bridge's ports directly where the timing matters.
bridge_release_before_column drives rel_req on clk_sdram and times each step
from the SLOTS_RELEASED event of bridge_ctrl, and bridge_reset_in_header raises
core_in_reset at a chosen edge. bridge_release_before_column runs the core at
200 MHz and bridge_ring_full and bridge_lane_missing at 100 MHz, so that the
replay keeps up with the lanes. The bench carries a clk_fh reset to the
bridge's fh_clock_lost through a synchronizer and a register, as prach_top
does, so bridge_fh_reset_unjoined needs no forced level. The stimulus of
bridge_late_sof comes from a per-lane delay of one slot's frame in its case
file, and tb/bridge/synth_lanes.py expects two slots wherever a delayed SOF
falls after another lane's EOF. ``make tb-bridge-ring-plant`` builds 17 copies
of bridge_ctrl, each with one fault, and corrupts one expected word in seven
cases. It fails unless each planted fault makes the check it was aimed at
report FAIL.

The refresh register test (``+test=refresh_register`` on bridge_short_n16, in
``make tb-bridge``) writes REFRESH_INTERVAL and counts the clk_sdram cycles
between AUTO REFRESH commands at the pins with no traffic. It found 2,000
after reset, 100, 2,047 for each of 2,047, 2,500, 2,048 and 0xFFFFF000,
10 for 1 and for 0 (the refresh itself takes 10), and 2,000 again.
``make tb-bridge-refresh-plant`` runs it on three copies of bridge_top, each
with one fault, and each makes its check fail: a write that keeps the low 11
bits (2,500 reads 452 and refreshes every 452 cycles), a reset value of 1,999,
and 0 taken as 2,048.

Decisions
~~~~~~~~~

- A slot opens on the first lane SOF, which is lane 0 except within the lane
  skew, and BRIDGE_CTRL is sampled then.
- Once a lane has ended its frame, an SOF on any lane that is not in its frame
  belongs to the next slot. It closes the slot when no lane in its frame has a
  word waiting, and it is not taken, so a lane that sent no frame in one slot
  joins the next slot with its own SOF and that slot is not damaged. Before any
  lane has ended or holds its end word, an SOF with another number joins the
  slot and marks it damaged. A slot without such an SOF stays open, so the last slot before the
  radio stops closes at the next SOF or at a clock loss.
- The first SOF after a clk_sdram reset sets the reference for the gap count. A
  gap of a multiple of 4,096 slots is not seen.
- A slot dropped on a full ring still counts towards BURST_LENGTH.
- N is clamped to 16 to 251 on both write and replay, as in the core.
- A release is in range only for an entry sent to the core at least once.
- The rewind waits for 1,024 quiet cycles, which requires the report link to
  finish a record's release within 7 us of taking the record from its FIFO.
- After a clk_sdram reset of a part that was initialised, BURST TERMINATE is
  presented with CKE high while the domain is held, and PRECHARGE ALL comes 10
  cycles after the release, ahead of the 100 us wait.
- A release frees one entry per cycle after a three-cycle index test, so a
  release of k entries keeps rel_ack low for about k + 5 cycles, and
  SLOTS_RELEASED counts each entry as it is freed. No replay read starts while
  a release is in progress.
- The control path serves each lane every fourth cycle in four registered
  steps: it picks the lane's head bits and state, judges them against the
  slot, decides, and acts (pops the head and changes the slot) three cycles
  after the pick. The pick only selects, and the judge decodes the head. It
  acts only on a head that was valid at the pick, so a word that has just
  arrived is acted on three to six cycles later.
- A lane waits for its next turn when the state it was judged on may have
  changed since: after an open in the last four cycles, the end of a lane's
  frame in the last two, a close in the last three, a missing lane just found,
  or while the slot is closing or fh_clock_lost is seen. A lane with a data
  word for the engine, in a write burst or picked for one is not served.
- READ_LATENCY is 7 for the PLL A phases 23/32 and 20/32 and the budget's board
  figures, as it was at 14/32: both capture edges fall in the same data window. It is a parameter of bridge_ctrl.
- The engine keeps its idle state and whether a write or a read burst runs in
  flops beside eng_state, and a simulation check compares them every cycle.
- The replay start, the in-flight zero test used by the rewind and the quiet
  count, and the replay room are each one cycle older than the state they
  test. Each errs on the late side only: the start is tested in an idle cycle,
  in which no read can start or return a word, and a read job covers every
  cycle from its issue until its words are counted in flight.
- The replay state ends a cycle after the release step that frees its entry.
  No read starts during a release, so nothing is issued in between.
- Each lane and the replay keep the words left in the region beside the
  position, so a burst's length and the region end are bit tests of a
  register. The tests assume 64-word bursts.
- A write burst that finds no data word at the lane head masks that word and
  marks the slot damaged. A frame that ends short of a burst gets that burst
  once its end word is in the lane FIFO, so the slot closes without waiting
  for the next frame.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models have one word per lane and region, a ring of 2 or 3 entries, and at
most one mode change or one fault per run. They leave out the clk_sdram reset,
the SDRAM timing itself, refresh, lane FIFO overflow, the replay enable bit,
the capture enable bit and the gap counts (only the flag is checked). The
pipeline model leaves out the writer's lane handling and the header contents.
The message model leaves out lane skew beyond the bounds above, so it does not
check what the writer does when one lane's SOF arrives after another lane's EOF
(see Known limits).

Known limits
------------

- The fabric dq output and enable flops are one pair per pin, and the
  floorplan (flow/floorplan.py) places each pair within five tiles of its pin.
  In the routed design of runs/pnr-full.md they reach their pads in 1.11 to
  1.61 ns. The specification's write budget takes the whole routed path from
  PLL A through these flops to the pad.
- bridge_ctrl reaches 220.2, 224.8 and 224.0 MHz out of context on seeds 1
  to 3 (runs/repairs-8014a96.md), above the 190 MHz target on every seed.
  The metadata RAM leaves through the DP16KD output register
  (lib_ram_1clk OUTPUT_REG), and ``make bridge-ram-check`` shows the netlist
  and the model giving each word on the same edge. In the routed whole design
  of commit 1be0e17 the worst clk_sdram paths of the two seeds that miss
  clk_sdram are routing between distant tiles: the write data register's
  clock enable (seed 1) and lane FIFO 0's read-ahead address (seed 3).
- ``make tb-bridge`` (90 passed, 0 failed on commit 1be0e17) and
  ``make tb-bridge-full`` run with READ_LATENCY 7, the SDRAM clock at 23/32
  and the capture clock at 20/32. With READ_LATENCY 8 every replayed word is
  wrong.
- In bridge_lane_missing the four lanes are in step, and slot 603 is closed by
  the SOF of lane 0, whose turn comes first. bridge_late_sof closes a slot by
  the SOF of the lane that never joined it. Two lanes missing in one slot are
  not covered by a bench case.
- The message model's two counterexamples to the close rule, a late SOF and
  a clk_fh reset before a lane has joined, are the bench cases
  bridge_late_sof and bridge_fh_reset_unjoined, and the RTL gives what the
  specification states in both. The model bounds the skew, so it does not
  cover the late SOF itself.
- The release index test takes three cycles after the sample and reads are
  held from the sample on, so a step can never fall between a read's ACTIVE and
  READ. bridge_release_before_column therefore checks the release sampled in
  that window, and the step's wait for the column command is not exercised.
- bridge_release_range runs its indices above 340 with the release pointer at
  0, where the distance test alone rejects them, so the test of the index
  against 340 is not exercised.
