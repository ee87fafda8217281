Random-access detector prototype: interface
============================================

This document describes what you see at the ports and registers of the design.
It is the reference for system-level tests. Each LVDS pair appears as its true
(p) port only. The complement pin is implied by the LVDS I/O standard, so a
testbench drives or reads the p port alone, and doc/pins.rst gives the
complement pin of every pair for the board. Data formats inside the design, and
the rules that make the reports, are in the specification
(doc/specification.rst).

Ports
-----

The clock column names the clock that launches an output or captures an input.
The reset column gives the level that a port shows while the logic behind it is
in reset. Outputs launched from I/O-cell registers without a preset (the SDRAM
command, address and mask pins) are low from the end of configuration until the
first clk_sdram edge, which is harmless because sd_cke is low then.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - Clock
     - In reset
     - Function
   * - clk25
     - in
     - LVCMOS33
     - 
     - 
     - 25 MHz oscillator, reference of PLL A and PLL B
   * - rst_n_pin
     - in
     - LVCMOS33, pull-up
     - asynchronous
     - 
     - board reset, active low, resets every domain
   * - fh_clk_p
     - in
     - LVDS
     - 
     - 
     - fronthaul forwarded clock, 300 MHz (eclk_fh)
   * - fh_data_p[3:0]
     - in
     - LVDS
     - eclk_fh, both edges, after the lane's DELAYF
     - ignored
     - fronthaul lanes, 600 Mb/s DDR
   * - rpt_p[1:0]
     - out
     - LVDS
     - clk_rpt, both edges (ODDRX1F)
     - low
     - report lanes, 300 Mb/s 8b/10b
   * - sd_clk
     - out
     - LVCMOS33
     - PLL A CLKOS, 258.75 degrees after clk_sdram
     - runs
     - SDRAM clock, 142.857 MHz
   * - sd_cke
     - out
     - LVCMOS33
     - clk_sdram
     - low until the part is first initialised, high after
     - SDRAM clock enable
   * - sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n
     - out
     - LVCMOS33
     - clk_sdram
     - cs_n high until the part is first initialised, then BURST TERMINATE (cs_n low, ras_n and cas_n high, we_n low)
     - SDRAM command
   * - sd_ba[1:0], sd_a[11:0]
     - out
     - LVCMOS33
     - clk_sdram
     - 0
     - SDRAM bank and address
   * - sd_dq[31:0]
     - inout
     - LVCMOS33
     - launched on clk_sdram, captured on PLL A CLKOS2 (225 degrees after clk_sdram)
     - not driven
     - SDRAM data
   * - sd_dqm[3:0]
     - out
     - LVCMOS33
     - clk_sdram
     - high
     - SDRAM byte masks
   * - usb_clk
     - in
     - LVCMOS33
     - 
     - 
     - USB FIFO bridge clock, 100 MHz (clk_host)
   * - usb_data[31:0], usb_be[3:0]
     - inout
     - LVCMOS33
     - usb_clk
     - not driven
     - USB FIFO data and byte enables
   * - usb_rxf_n, usb_txe_n
     - in
     - LVCMOS33
     - usb_clk
     - ignored
     - the bridge has data for the FPGA, the bridge can take data
   * - usb_rd_n, usb_wr_n, usb_oe_n
     - out
     - LVCMOS33
     - usb_clk
     - high
     - FPGA read, write and output enable of the bridge
   * - usb_siwu_n, usb_wakeup_n, usb_gpio[1:0]
     - out
     - LVCMOS33
     - 
     - high
     - held inactive (high) at all times
   * - usb_reset_n
     - out
     - LVCMOS33
     - 
     - low while rst_n_pin is low
     - follows rst_n_pin without a register, so the bridge chip restarts with the board
   * - led_n[3:0]
     - out
     - LVCMOS33
     - 
     - 
     - active low, no register: bit 0 PLL A locked, bit 1 PLL B locked, bit 2 block lock on all four lanes, bit 3 core inside a slot

The SDRAM pins keep the part safe across a reset of clk_sdram. Once the part
has been initialised it may be in a full-page burst, so BURST TERMINATE is
driven for as long as the domain is held, and the controller closes every bank
after the release before it initialises the part again.

USB FIFO protocol
-----------------

The bridge chip drives usb_clk. A word moves from the chip to the FPGA at each
rising edge at which usb_oe_n, usb_rd_n and usb_rxf_n are all low. The FPGA
holds usb_oe_n low for at least one cycle before it drives usb_rd_n low, and
never drives usb_data while usb_oe_n is low. A word moves from the FPGA to the
chip at each rising edge at which usb_wr_n and usb_txe_n are both low. All four
byte enables are driven high on writes and ignored on reads.

usb_rd_n, usb_wr_n and usb_oe_n are high, and usb_data and usb_be are not
driven, from the end of configuration until the host port leaves reset, and
from the first usb_clk edge of every later clk_host reset until it ends. While
the host port is in reset it takes no word, so a word that the chip offers then (usb_rxf_n low) stays in
the chip and is taken once the port is out of reset. The first word can
therefore be offered at the first usb_clk edge after configuration or after a
host reset, and it is taken exactly once.

A write that sets RESET_CTRL bit 8 requests a clk_host reset. The rest of its
command is executed, and the port keeps taking words until it starts to send
that command's status word. Once the status word has left, with usb_rd_n and
usb_oe_n high since before it, the reset request is held for 15 usb_clk cycles
and the port leaves reset on the third usb_clk edge after the request ends. No
word is on the bus when the reset starts. Words that the host sent behind that
command and that the port took before the status word are dropped by the reset.
The host must therefore wait for the status word before it sends the next
command, which is then taken after the reset.

The host sends commands and the FPGA answers each one in order.

.. list-table:: Command word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode: 1 write, 2 read
   * - 27:24
     - tag, returned in the response
   * - 23:16
     - count minus one, 1 to 256 words
   * - 15:0
     - byte address of the first register; the address advances by 4 per word and wraps from 0xFFFC to 0x0000 with no error

A write command is followed by its data words. The FPGA answers a write with one
status word, and a read with a status word followed by count data words.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - opcode of the command
   * - 27:24
     - tag
   * - 23:16
     - count minus one
   * - 15:8
     - 0
   * - 7:0
     - errors: bit 0 a timeout, bit 1 an unmapped or unaligned address, bit 2 a target still busy from an earlier timeout, bit 3 an unknown opcode, bit 4 a trace memory read while capture runs

A word of a read that fails returns 0xDEADDEAD, and a word of a write that
fails is dropped. An unknown opcode is answered
with a status word alone and the word is dropped. A write command waits for all
of its data words, so a command that is short of data words stalls the port.

Register accesses
-----------------

The port runs the accesses of a command one after another, in address order,
and sends the status word when the last one has ended. The host registers are
answered in clk_host. Every other access crosses to its domain over a
four-phase request and acknowledge, and inside the domain the unit that owns the
address answers it after a fixed number of the domain's cycles.

.. list-table:: Access time in usb_clk cycles
   :header-rows: 1

   * - Addresses
     - Answer in the domain
     - Alone, derived
     - Alone, measured
     - Back to back, measured
   * - host registers
     -
     - 4
     - 4
     - 4
   * - 0x1000 to 0x103F (bridge)
     - 2 clk_sdram cycles
     - 11 to 13
     - 12
     - 12 to 13
   * - 0x1040 to 0x107F (receiver)
     - 4 clk_sdram cycles
     - 13 to 15
     - 13 to 14
     - 13
   * - other clk_sdram addresses
     - 1 clk_sdram cycle
     - 11 to 12
     - 11 to 12
     - 11 to 12
   * - clk_core registers and weights
     - 1 clk_core cycle
     - 17 to 20
     - 18 to 19
     - 21
   * - 0x8000 to 0xBFFF (trace control)
     - 1 clk_core cycle
     - 17 to 20
     - 18 to 19
     - 21
   * - 0xC000 to 0xFFFF (trace memory)
     - 2 clk_core cycles
     - 19 to 22 without the TRACE_CTRL read
     - 42 to 43 (first word)
     - 23
   * - clk_rpt addresses
     - 2 clk_rpt cycles
     - 11 to 13
     - 12
     - 12

An access is counted from the cycle in which the port starts it to the cycle in
which it ends. An access to another domain costs 4 usb_clk cycles of decode and
request, then 5 or 6 cycles of the domain besides its answer (synchronizer,
local request and acknowledge), then 3 or 4 usb_clk cycles to bring the
acknowledge back. The derived column holds for an access alone, at any phase of
the clocks. In a command of several words, each access after the first also
waits until its domain has dropped the acknowledge of the last one, so it takes
longer where the domain's clock is slow. The first trace memory word of a read
command is preceded by a read of TRACE_CTRL, so it costs a clk_core access and
a trace memory access back to back. The measured columns come from the
top_requests test of the whole-chip testbench at the nominal clocks, which
reads each window 8 times alone and once as a command of 16 words and fails
when a figure leaves the table.

An access that gets no acknowledge within 1,024 usb_clk cycles of its start ends
with error bit 0, and BUS_STATUS counts it. The port keeps that request raised
until the domain acknowledges it, so a late acknowledge always completes the
access it belongs to. Until then every new access to that domain ends at once
with error bit 2, and BUS_STATUS bits 17 to 19 show which domain is still busy.
A domain in reset does not sample the request and keeps its acknowledge low, so
an access to it times out. The request that is still raised is taken when the
domain leaves reset, so a write that timed out can still take effect then.

Addresses must be multiples of 4. The host port refuses an address that is not,
before it selects a domain, so no register and no domain sees the access. The
access ends at once with error bit 1, a read returns 0xDEADDEAD and a write is
dropped. This holds in every window, the host registers included. The address
of a command advances by 4, so every word of a command with an unaligned
address fails.

A read command that reaches the trace memory (0xC000 to 0xFFFF) first reads
TRACE_CTRL in the host port's own access, at the first word in that window.
If capture runs, every word of the command in the window ends at once with
error bit 4 and returns 0xDEADDEAD, and the trace memory is not read. Words of
the same command outside the window are read as usual. Only a host write can
start a capture, so the answer holds for the rest of the command. The check read
counts toward BUS_STATUS like any access, and a timeout of it is recorded with
the address of the trace word.

Register map
------------

Addresses are byte addresses. Every register is 32 bits, and bits not listed
read as 0 and ignore writes. The top four address bits select the target
domain: 0 clk_host, 1 clk_sdram, 2, 4, 5 and 8 to 15 clk_core, 3 clk_rpt. An
address in 0x6000 to 0x7FFF ends with error bit 1 (a read returns 0xDEADDEAD).
Unlisted addresses inside a domain read 0 and ignore writes. The reset column
gives the value after the reset of the register's own domain. A bit that is
written as 1 to start an action (a pulse bit) reads 0.

.. list-table:: Host registers (clk_host, 0x0000)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x50524143
     - 0x50524143
   * - 0x0004
     - SCRATCH
     - RW
     - 0
     - any value
   * - 0x0008
     - RESET_CTRL
     - RW
     - 0
     - bit 0 hold clk_fh, bit 1 hold clk_sdram, bit 2 hold clk_core, bit 3 hold clk_rpt in reset; bit 8 request a clk_host reset (pulse). The clk_host reset clears RESET_CTRL, which releases every hold
   * - 0x000C
     - RESET_STATUS
     - RO
     - 
     - bits 0 to 3 as RESET_CTRL, 1 while the domain is in reset; bit 4 PLL A locked, bit 5 PLL B locked. Each bit passes through lib_sync2, so it follows its source after two or three usb_clk edges
   * - 0x0010
     - BUS_STATUS
     - RO
     - 0
     - 15:0 timeouts since reset, saturating at 65,535 (an access refused with error bit 2 is not counted); bit 17 clk_sdram, bit 18 clk_core, bit 19 clk_rpt still busy after a timeout
   * - 0x0014
     - BUS_LAST_TIMEOUT
     - RO
     - 0
     - 15:0 address of the last access that timed out

Holding clk_sdram also holds clk_fh, because the relock sequencer that releases
the receiver is itself in clk_sdram. RESET_STATUS bit 0 is 1 for as long as the
radio clock is absent, since the clk_fh reset is released on clk_fh.

.. list-table:: Bridge and receiver registers (clk_sdram, 0x1000)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x1000
     - BRIDGE_CTRL
     - RW
     - 0
     - bit 0 capture enable, bit 1 mode (0 streaming, 1 burst), bit 2 arm a burst (pulse), bit 3 replay enable
   * - 0x1004
     - BURST_LENGTH
     - RW
     - 250
     - 8:0 slots stored by one burst, 0 to 511 (0 and 1 both store one slot)
   * - 0x1008
     - BRIDGE_STATUS
     - RO
     - 0
     - 8:0 ring entries in use, including the slot being written; bit 16 burst running (1 from the opening of a burst's first slot until its last slot opens, so it stays 0 for a length of 0 or 1); bit 17 ring full (341 entries stored); bit 18 SDRAM initialised
   * - 0x100C
     - SLOTS_STORED
     - RO
     - 0
     - slots closed into the ring since reset
   * - 0x1010
     - SLOTS_REPLAYED
     - RO
     - 0
     - slot headers sent to the core since reset, replays after a core reset included
   * - 0x1014
     - SLOTS_RELEASED
     - RO
     - 0
     - ring entries freed since reset
   * - 0x1018
     - SLOTS_DROPPED
     - RO
     - 0
     - slots that should have been stored while the ring was full
   * - 0x101C
     - SLOTS_DAMAGED
     - RO
     - 0
     - slots stored with the damaged flag
   * - 0x1020
     - REPLAY_HIGH_WATER
     - RO, a write clears
     - 0
     - 11:0 largest replay FIFO fill seen, up to 2,048
   * - 0x1024
     - LANE_HIGH_WATER
     - RO, a write clears
     - 0
     - 8:0 largest lane FIFO fill seen over the four lanes, saturating at 511; it follows a fill three cycles later
   * - 0x1028
     - RELEASE_ERRORS
     - RO
     - 0
     - releases whose ring index is not an entry already sent to the core; they free nothing
   * - 0x102C
     - REFRESH_INTERVAL
     - RW
     - 2000
     - 10:0 clk_sdram cycles from one AUTO REFRESH falling due to the next. A write above 2,047 sets 2,047, and 0 acts as 1
   * - 0x1040
     - RX_CTRL
     - RW
     - 0x5
     - bit 0 receiver enable (0 holds the receiver in state 7), bit 1 retrain (pulse, taken in states 0, 6 and 7 and only together with bit 0), bit 2 automatic relock after a clock loss (when 0 the receiver waits in state 7 for a retrain)
   * - 0x1044
     - RX_STATUS
     - RO
     - 0x200
     - 3:0 block lock per lane, 7:4 eye trained per lane, bit 8 radio clock present, 11:9 relock state (below), bit 12 relock in progress (states 2 to 6)
   * - 0x1048
     - RX_DELAY
     - RO
     - 0
     - 6:0, 14:8, 22:16, 30:24 chosen DELAYF tap of lanes 0 to 3, 0 for a lane whose eye is not trained
   * - 0x1050 to 0x105C
     - RX_CRC_ERRORS0 to 3
     - RO
     - 0
     - EOF blocks with a bad CRC, per lane
   * - 0x1060 to 0x106C
     - RX_HEADER_ERRORS0 to 3
     - RO
     - 0
     - blocks with an invalid sync header while trained and locked, per lane. Counting starts once the lane has shown 32 valid headers in a row after its eye was trained, so an invalid header within the first 32 blocks after training is not counted
   * - 0x1070
     - RX_RELOCKS
     - RO
     - 0
     - passes from state 6 to state 0, the first lock after reset included
   * - 0x1074
     - RX_CLOCK_LOSSES
     - RO
     - 0
     - radio clock losses seen in states 0, 6 and 7
   * - 0x1078
     - RX_RELOCK_TIME
     - RO
     - 0
     - clk_sdram cycles / 1,024 of the last relock, from the first radio clock edge seen in state 1 (or the retrain or restart write) to block lock on every lane

The receiver counters live in clk_sdram and accumulate the counts of the clk_fh
side, so they keep their values across a clk_fh reset. A clk_sdram reset clears
them.

A refresh that falls due is issued when the SDRAM job in progress ends, at most
71 cycles later, and the next one falls due REFRESH_INTERVAL cycles after the
first fell due, so the delays do not add up. At the largest setting, 2,047,
4,096 refreshes take 58.7 ms, inside the part's 64 ms. A larger written value
is saturated to 2,047 rather than wrapped into the 11-bit field, which would
refresh too seldom. A refresh
occupies the engine for 10 cycles, so an interval below 10 gives back-to-back
refreshes. The bridge's bandwidth figures in the specification assume 2,000,
and a smaller interval takes cycles from the lane writes and the replay.

.. list-table:: Relock states (RX_STATUS 11:9)
   :header-rows: 1

   * - State
     - Name
     - Receiver
   * - 0
     - run
     - every lane locked, frames pass to the bridge
   * - 1
     - lost
     - held in reset, waiting for a stable radio clock; the state after a clk_sdram reset
   * - 2
     - stop
     - ECLKSYNCB stopped
   * - 3
     - reset
     - ECLKSYNCB stopped, CLKDIVF in reset
   * - 4
     - release
     - ECLKSYNCB stopped, CLKDIVF running
   * - 5
     - start
     - waiting for clk_fh to toggle; back to state 1 if it does not
   * - 6
     - train
     - out of reset, training the eyes and finding block lock
   * - 7
     - hold
     - held in reset with the radio clock present, because RX_CTRL bit 0 is clear, or bit 2 is clear and no retrain has been written

In every state other than 0 and 6, and while RESET_CTRL holds clk_fh, the
bridge treats the radio as lost and closes a slot in progress as damaged.

.. list-table:: Core registers (clk_core, 0x2000)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x2000
     - CORE_CTRL
     - RW
     - 0
     - bit 0 enable; when 0 the core stops at the next slot boundary and leaves that slot's header in the replay FIFO. The bridge's replay then waits as behind a slow core, and the slots keep their ring entries until the core takes them after the bit is set. New slots are stored until the ring is full
   * - 0x2004
     - ZC_OCC0
     - RW
     - 0
     - 7:0 root u, 15:8 N_ZC of occasion 0
   * - 0x2008
     - ZC_OCC1
     - RW
     - 0
     - as ZC_OCC0 for occasion 1
   * - 0x200C
     - THRESHOLD
     - RW
     - 0
     - 15:0 threshold factor in 1/256
   * - 0x2010
     - SIDELOBE_RATIO
     - RW
     - 0
     - 15:0 R, see the beam merge rule
   * - 0x2014
     - WEIGHT_CTRL
     - RW
     - 0
     - bit 0 commit the shadow set (reads 1 until the switch; writing 0 does not withdraw a commit), 11:8 index of the shadow set
   * - 0x2018
     - WEIGHT_STATUS
     - RO
     - 0
     - 3:0 index of the active set
   * - 0x201C
     - SLOTS_PROCESSED
     - RO
     - 0
     - SLOT records taken whole by the report FIFO since reset
   * - 0x2020
     - USERS_REPORTED
     - RO
     - 0
     - USER records taken whole by the report FIFO since reset
   * - 0x2024
     - SLOTS_ABORTED
     - RO
     - 0
     - slots aborted by a header in mid-slot
   * - 0x2028
     - SECOND_RATIO
     - RW
     - 0
     - 15:0 power ratio of the second candidate; 0 turns the second candidate off
   * - 0x202C
     - DELAY_RULES
     - RW
     - 0x0000_0201
     - 3:0 delay window W, 13:8 second-candidate guard G, bit 16 manual (when 0, W and G follow N), bit 31 refused (RO)
   * - 0x2030
     - FLOOR_CTRL
     - RW
     - 0x0000_0801
     - bit 0 AVERAGE (floor over two slots), bit 4 manual power shift, 11:8 power shift s used when bit 4 is set
   * - 0x4000 to 0x5FFC
     - WEIGHTS
     - WO, reads 0
     - not reset
     - shadow weight w[b,a] at 0x4000 + 4 (64 b + a): 15:0 wr, 31:16 wi

THRESHOLD, SIDELOBE_RATIO and SECOND_RATIO reset to 0, which makes every beam
a candidate and turns off the second candidate and the sidelobe rule. Write
the values of model/calibration.json before you enable the core: the values
of your occasion length under "lengths", or the common values for any other
length (the table "Calibration" in doc/specification.rst lists them).

THRESHOLD, SIDELOBE_RATIO, SECOND_RATIO, DELAY_RULES and FLOOR_CTRL are sampled
when the drain of an occasion starts, and that occasion keeps the sampled
values to its last record, so a write in mid-occasion takes effect from the next
occasion whose drain starts after it.

DELAY_RULES refuses a write whose window is not 1 to 8 or whose guard is below
twice its window, whatever bit 16 says. A refused write changes no field and
sets bit 31. The next accepted write clears bit 31. The write ends with a
normal status word, so read DELAY_RULES back to see whether it was taken. With
bit 16 clear the core uses W(N) and G(N) of the specification for each
occasion, and the stored fields only wait for bit 16.

The weight memories are not reset. After a clk_core reset the active set is the
copy that was active first after configuration, with index 0, and its contents
are whatever was last written into it.

.. list-table:: Report link registers (clk_rpt, 0x3000)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x3000
     - RPT_CTRL
     - RW
     - 1
     - bit 0 enable; when 0 the frame in progress finishes, no new frame starts and records wait in the report FIFO
   * - 0x3004
     - RECORDS_SENT
     - RO
     - 0
     - frames sent since reset
   * - 0x3008
     - RELEASES_SENT
     - RO
     - 0
     - releases acknowledged by the bridge since reset; a release that is still waiting is replaced by a newer one, so this can be below the number of SLOT records sent

Trace
-----

The trace writes one 32-bit entry for every clk_core cycle in which an event
selected by TRACE_RECORD fires. Bits 23:0 of the entry hold the events of that
cycle masked with TRACE_RECORD. The first cycle in which an event selected by
TRACE_TRIGGER fires (or TRACE_CTRL bit 1 is written) writes the trigger entry,
whether or not its events are recorded. This entry holds the events of its
cycle that TRACE_RECORD or TRACE_TRIGGER selects, so it always shows what
triggered it. An entry written by TRACE_CTRL bit 1 alone holds no trigger
event.

Bits 31:24 hold the clk_core cycles from the cycle of the previous entry's
events to the cycle of this entry's events, saturating at 255. For the first
entry after arming they count from the cycle of the TRACE_CTRL write that armed
the capture. Events in that cycle, and in the cycle of a stop, are not
recorded.

The memory holds 8,192 entries. Once armed it fills as a ring. Capture stops
TRACE_POST entries after the trigger entry, and the oldest entry is then at
TRACE_START. An event from clk_sdram or clk_rpt is sent at once unless one was
sent in the last 16 cycles of its domain. Otherwise it is sent when those 16
cycles have passed, together with every event that came in the meantime. The
first event therefore goes alone, so an EOF one block after its SOF gets an
entry of its own.

.. list-table:: Trace registers (clk_core, 0x8000)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x8000
     - TRACE_CTRL
     - RW
     - 0
     - bit 0 arm (reads 1 while capture runs), bit 1 trigger now (pulse), bit 2 stop (pulse); in a write that sets bit 0, bits 1 and 2 are ignored
   * - 0x8004
     - TRACE_STATUS
     - RO
     - 0
     - 12:0 next write index, bit 16 running, bit 17 triggered, bit 18 wrapped
   * - 0x8008
     - TRACE_RECORD
     - RW
     - 0
     - 23:0 events that write an entry
   * - 0x800C
     - TRACE_TRIGGER
     - RW
     - 0
     - 23:0 events that trigger
   * - 0x8010
     - TRACE_POST
     - RW
     - 0
     - 12:0 entries written after the trigger entry
   * - 0x8014
     - TRACE_START
     - RO
     - 0
     - 12:0 index of the oldest entry, 0 until the ring wraps
   * - 0x8018
     - TRACE_TRIGGER_INDEX
     - RO
     - 0
     - 12:0 index of the trigger entry
   * - 0x801C
     - TRACE_PAGE
     - RW
     - 0
     - bit 0 selects entries 0 to 4,095 or 4,096 to 8,191
   * - 0xC000 to 0xFFFC
     - TRACE_DATA
     - RO
     - not reset
     - entry 4,096 TRACE_PAGE + (address - 0xC000) / 4; 0xDEADDEAD with error bit 4 while capture runs

A trigger now (bit 1) is ignored while capture is stopped and after the
trigger. The trace memory is not cleared by an arm or a reset, so entries that
the new capture has not yet written keep older contents.

.. list-table:: Trace events
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - replay header word taken by the core (each of the two)
   * - 1
     - first word of a USER record taken by the report FIFO
   * - 2
     - first word of a SLOT record taken by the report FIFO
   * - 3
     - replay stream starved while a slot is in progress (first cycle)
   * - 4
     - report FIFO full (first cycle)
   * - 5
     - occasion start
   * - 6
     - accumulator bank full
   * - 7
     - accumulator bank free
   * - 8
     - slot skipped for its bin count
   * - 9
     - slot aborted by a header
   * - 10
     - USER record taken whole by the report FIFO (the cycle after its last word)
   * - 11
     - SLOT record taken whole by the report FIFO (the cycle after its last word)
   * - 12
     - weight commit took effect: the store switched copies for the preload of antenna 0 of occasion 0, whether or not the set index changed
   * - 13
     - core locked onto the replay stream: the first header pair taken after a clk_core reset, an abort, or replay words dropped while the core looked for a header
   * - 14
     - occasion 1 start
   * - 15
     - replayed occasion start
   * - 16
     - release acknowledged by the bridge (clk_sdram)
   * - 17
     - slot header written into the replay FIFO (each of the two words, clk_sdram)
   * - 18
     - receiver left states 0 and 6: radio clock lost, receiver disabled, or the end of a clk_sdram reset (clk_sdram)
   * - 19
     - clk_core reset seen by the bridge (clk_sdram)
   * - 20
     - SOF taken from lane 0's FIFO (clk_sdram)
   * - 21
     - EOF taken from lane 0's FIFO (clk_sdram)
   * - 22
     - record taken by the report link (clk_rpt)
   * - 23
     - release request raised (clk_rpt)

Event 13 fires once per acquisition, not once per slot (event 0 marks every
header word). The core stays locked while it takes slot after slot, and a
stall of the replay stream inside a slot does not end the lock. When the bridge
restarts the replay after the stream starved, the new header aborts the slot in
progress (event 9), and event 13 fires again at that header pair.

A starvation between slots does not end the lock, and neither does a pause
with CORE_CTRL bit 0 clear. The core waits for the next header pair with
nothing to drop, so the first header pair after the stream resumes (after
BRIDGE_CTRL bit 3 was cleared between slots, or CORE_CTRL bit 0 set again, for
example) starts its slot without event 9 and without event 13.

Event 19 cannot be recorded. It fires when the bridge sees clk_core enter reset,
and the trace is in that reset, so it is not armed when the event arrives and
the clk_core reset clears TRACE_CTRL. After the reset the event may reach the
trace as one spurious event before the host can arm a capture. To trace what
follows a clk_core reset, arm the capture after the reset and before you set
CORE_CTRL bit 0, and trigger on event 13 or event 15.

The clk_sdram and clk_rpt events cross through toggle synchronizers. A reset of
clk_sdram or clk_rpt alone can show as one spurious entry of each event of that
domain that had fired an odd number of times. A clk_sdram reset also ends with
event 18, because the relock sequencer restarts in state 1.

Report link
-----------

Each report lane sends 8b/10b symbols at 300 Mb/s, bit a of the symbol first.
Between frames both lanes send K28.5. One record makes one frame on each lane,
started on the same symbol on both: K27.7, eight data bytes, a CRC-16, K29.7.
Lane 0 carries W0 and W1, lane 1 carries W2 and W3, each word most significant
byte first. The CRC-16 uses polynomial 0x1021 with initial value 0xFFFF, no
reflection and no final XOR, over the eight data bytes, and is sent high byte
first. Running disparity starts negative after reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two host commands
     - answered in the order received
   * - a read of a counter or status register in the cycle in which the hardware changes it
     - order free: the read returns the value before or after the change
   * - a write that clears REPLAY_HIGH_WATER or LANE_HIGH_WATER and a new fill in the same cycle
     - the clear wins, and fills are recorded again from the next cycle
   * - a WEIGHT_CTRL write in the cycle of the switch
     - taken into that switch: WEIGHT_STATUS takes the index just written, whether or not bit 0 of that write is set, as long as a commit was pending or bit 0 is set
   * - weight commit and an occasion in progress
     - the copies switch when the loader starts the preload of antenna 0 of occasion 0, which happens during antenna 63 of occasion 1, or at once when the loader holds that preload for an occasion 0 that has not started. A commit therefore applies to the first slot whose occasion 0 starts after it, and the core does not start an occasion 0 while a commit is pending. The reports give the set used
   * - weight writes while a commit is pending
     - written into the shadow set, which is still the shadow until the switch; avoid them, since the switch can then take a partly written set. After the switch the shadow holds the set that was active before, so you must write the next set in full
   * - ZC_OCC0 or ZC_OCC1 written while traffic runs
     - the root generator derives its constants again, no occasion starts meanwhile, and the new value applies from the next start of that occasion
   * - THRESHOLD, SIDELOBE_RATIO, SECOND_RATIO, DELAY_RULES or FLOOR_CTRL written while traffic runs
     - each is taken when the back end starts to drain an occasion, so one occasion uses one value throughout
   * - mode change and capture
     - BRIDGE_CTRL is sampled when a slot opens, at the first SOF of a slot on any lane (normally lane 0); the slot in progress finishes in the old mode
   * - two burst arms
     - an arm is kept until a slot opens with capture enabled in burst mode, and a second arm before then has no further effect. An arm while BRIDGE_STATUS bit 16 is 1 is ignored. An arm that arrives as a slot opens starts the burst with that slot or the next one, depending on the cycle (the store decision is made one clk_sdram cycle after the slot opens). A pending arm is not visible in any register
   * - replay enable cleared while a slot is replayed
     - the slot in progress is replayed to its end and no new slot starts
   * - a release while the ring is full
     - the release frees one entry per clk_sdram cycle. A slot that opened while the ring was full is dropped and counted in SLOTS_DROPPED even if an entry frees before it ends, and the next slot can be stored. A release step and a slot close in the same cycle are both counted
   * - a release that reaches the bridge after a clk_sdram reset
     - before any new slot has been sent to the core, its entry counts as not sent, so it frees nothing and is counted in RELEASE_ERRORS
   * - two trace arms, or an arm while capture runs
     - each arm restarts the capture at index 0 with the trigger cleared; arm wins over a stop or a trigger in the same write and over the end of capture in the same cycle
   * - trace memory read while capture runs
     - the host port reads TRACE_CTRL before the first trace word of the command. While capture runs, each word in 0xC000 to 0xFFFF returns 0xDEADDEAD with error bit 4 and the memory is not read
   * - an address that is not a multiple of 4, in any window
     - refused by the host port before dispatch with error bit 1, a read returns 0xDEADDEAD, a write is dropped, and no domain sees a request
   * - register access to a domain in reset
     - times out with error bit 0, and later accesses to that domain end with error bit 2 until the domain leaves reset and takes the held request. A held write then takes effect, and a held read is executed and its data discarded
   * - an access whose domain enters reset before it acknowledges
     - the domain forgets the access, and takes the request again when it leaves reset if the port still holds it, so a write can be executed twice, once before and once after the reset. The reset clears what the first execution did, so the state is that of one execution after the reset (see the table below). The status word has no error when the domain acknowledges within 1,024 usb_clk cycles of the start of the access
   * - a RESET_CTRL hold and an access to that domain
     - order free between commands: the hold write completes first, since commands run one after another. A held (timed out) access to the domain is taken once the hold is released
   * - clk_host reset and commands
     - commands taken before the reset are lost; send the next command after the reset ends. The write that requests the reset gets its status word first. A held access is abandoned by the port, and a write it carried may or may not take effect
   * - clk_core reset and replay
     - the core registers take the reset values of the register map, so CORE_CTRL is 0, and the weight memories keep their contents. Once the release line has been quiet for 1,024 clk_sdram cycles the bridge replays every unreleased slot from the oldest, and the slots whose header had gone out before the reset carry the replayed flag. The disabled core holds them in the replay FIFO, so no slot is lost. Write ZC_OCC0/1, THRESHOLD, SIDELOBE_RATIO, SECOND_RATIO, DELAY_RULES, FLOOR_CTRL and a full weight set with its commit before you set CORE_CTRL bit 0
   * - clk_rpt reset and records
     - the records in the report FIFO are lost and the core holds its record output until the FIFO leaves reset; the next SLOT record sent releases every slot up to it. A release raised just before the reset is either lost or taken with its own ring index
   * - access in the first cycle after a domain's reset ends
     - completes normally; a request raised while the target was in reset is taken once it leaves reset, unless the port has already given it up by a clk_host reset

A write taken again after its domain's reset repeats a plain store, which
leaves the value written. The registers below do more than store a value. For
each, the reset of its own domain between the two executions undoes the
first, so the repeat is harmless.

.. list-table:: Writes repeated across a reset of their domain
   :header-rows: 1

   * - Register
     - What the first execution did
     - Outcome of the repeat after the reset
   * - BRIDGE_CTRL bit 2 (arm)
     - armed or started a burst
     - the clk_sdram reset cleared the ring and the arm, and the repeat arms one burst
   * - RX_CTRL bit 1 (retrain)
     - started a retrain
     - the clk_sdram reset restarted the relock sequencer in state 1, which trains the receiver again anyway. The repeat is taken only in states 0, 6 and 7, like any retrain
   * - REPLAY_HIGH_WATER, LANE_HIGH_WATER (a write clears)
     - cleared the high water
     - the reset cleared it as well, and the repeat clears it again
   * - WEIGHT_CTRL bit 0 (commit)
     - switched the weight copies, at once or at the next preload
     - the clk_core reset made the first copy active with index 0, and the repeat commits once more. The copies then hold what was written before the reset, so write a full set and commit it after a clk_core reset, as for any clk_core reset
   * - WEIGHTS
     - wrote a shadow weight (the weight memories are not reset)
     - writes the same word into the shadow copy, which after the clk_core reset can be the other copy. Write a full set after a clk_core reset
   * - DELAY_RULES
     - took or refused the setting
     - the repeat gives the same decision
   * - TRACE_CTRL bits 0 to 2 (arm, trigger now, stop)
     - started, triggered or stopped a capture, and may have written entries
     - the clk_core reset stopped the capture. A repeated arm starts one capture at index 0, a repeated trigger now or stop finds the capture stopped and does nothing. Entries written before the reset stay in the memory like any older entries
