Random-access detector prototype: interface
============================================

This document describes what you see at the ports and registers of the design.
It is the reference for system-level tests. Each LVDS pair appears as its true
(p) port only. The complement pin is implied by the LVDS I/O standard, so a
testbench drives or reads the p port alone. Data formats inside the design, and
the rules that make the reports, are in the specification
(doc/specification.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - Function
   * - clk25
     - in
     - LVCMOS33
     - 25 MHz oscillator
   * - rst_n_pin
     - in
     - LVCMOS33
     - board reset, active low, resets every domain
   * - fh_clk_p
     - in
     - LVDS
     - fronthaul forwarded clock, 300 MHz
   * - fh_data_p[3:0]
     - in
     - LVDS
     - fronthaul lanes, 600 Mb/s DDR
   * - rpt_p[1:0]
     - out
     - LVDS
     - report lanes, 300 Mb/s 8b/10b
   * - sd_clk
     - out
     - LVCMOS33
     - SDRAM clock, 142.857 MHz
   * - sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n
     - out
     - LVCMOS33
     - SDRAM command
   * - sd_ba[1:0], sd_a[11:0]
     - out
     - LVCMOS33
     - SDRAM bank and address
   * - sd_dq[31:0]
     - inout
     - LVCMOS33
     - SDRAM data
   * - sd_dqm[3:0]
     - out
     - LVCMOS33
     - SDRAM byte masks
   * - usb_clk
     - in
     - LVCMOS33
     - USB FIFO bridge clock, 100 MHz
   * - usb_data[31:0], usb_be[3:0]
     - inout
     - LVCMOS33
     - USB FIFO data and byte enables
   * - usb_rxf_n, usb_txe_n
     - in
     - LVCMOS33
     - bridge has data for the FPGA / bridge can take data
   * - usb_rd_n, usb_wr_n, usb_oe_n
     - out
     - LVCMOS33
     - FPGA read, write, output enable of the bridge
   * - usb_siwu_n, usb_reset_n, usb_wakeup_n, usb_gpio[1:0]
     - out
     - LVCMOS33
     - held inactive (high); usb_reset_n follows the board reset
   * - led_n[3:0]
     - out
     - LVCMOS33
     - PLL A lock, PLL B lock, fronthaul locked, core running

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
from the first usb_clk edge of every later clk_host reset until it ends. While the host port is in reset
it takes no word, so a word that the chip offers then (usb_rxf_n low) stays in
the chip and is taken once the port is out of reset. The first word can
therefore be offered at the first usb_clk edge after configuration or after a
host reset, and it is taken exactly once.

A write that sets RESET_CTRL bit 8 stops the port from taking words when it
executes. Its status word is sent, and the clk_host reset starts a few cycles
after that word has left, with usb_rd_n and usb_oe_n high since before it, so
no word is on the bus when the reset starts. Words that the host sends behind
that write may already have been taken into the port before it executed, and
the reset drops them. The host must therefore wait for the status word before
it sends the next command, which is then taken after the reset.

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
     - byte address of the first register; the address advances by 4 per word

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
     - errors: bit 0 a timeout, bit 1 an unmapped address, bit 2 a target still busy from an earlier timeout, bit 3 an unknown opcode

A word of a read that fails returns 0xDEADDEAD. An unknown opcode is answered
with a status word alone and the word is dropped.

Register map
------------

Addresses are byte addresses. Every register is 32 bits, and bits not listed
read as 0 and ignore writes. The top four address bits select the target
domain: 0 clk_host, 1 clk_sdram, 2, 4, 5 and 8 to 15 clk_core, 3 clk_rpt. An
address in 0x6000 to 0x7FFF ends with error bit 1 (a read returns 0xDEADDEAD).
Unlisted addresses inside a domain read 0 and ignore writes. Every register
resets to 0 unless its table gives another reset value.

.. list-table:: Host registers (clk_host, 0x0000)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x50524143
   * - 0x0004
     - SCRATCH
     - RW
     - any value
   * - 0x0008
     - RESET_CTRL
     - RW
     - bit 0 hold clk_fh, bit 1 hold clk_sdram, bit 2 hold clk_core, bit 3 hold clk_rpt in reset; bit 8 pulse the clk_host reset (reads 0). The status word of that write is sent first, then clk_host is reset for 15 cycles, which also clears RESET_CTRL and so releases every hold
   * - 0x000C
     - RESET_STATUS
     - RO
     - bits 0 to 3 as RESET_CTRL, 1 while the domain is in reset, seen through lib_sync2; bit 4 PLL A lock, bit 5 PLL B lock
   * - 0x0010
     - BUS_STATUS
     - RO
     - 15:0 timeouts since reset (saturating; an access refused because its target is still busy is not counted), bit 17 clk_sdram, bit 18 clk_core, bit 19 clk_rpt target still busy after a timeout
   * - 0x0014
     - BUS_LAST_TIMEOUT
     - RO
     - 15:0 address of the last access that timed out

.. list-table:: Bridge and receiver registers (clk_sdram, 0x1000)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x1000
     - BRIDGE_CTRL
     - RW
     - bit 0 capture enable, bit 1 mode (0 streaming, 1 burst), bit 2 arm burst (reads 0), bit 3 replay enable
   * - 0x1004
     - BURST_LENGTH
     - RW
     - 8:0 slots in a burst, 1 to 341 (0 stores one slot); resets to 250
   * - 0x1008
     - BRIDGE_STATUS
     - RO
     - 8:0 ring entries in use, bit 16 burst running, bit 17 ring full, bit 18 SDRAM initialised
   * - 0x100C
     - SLOTS_STORED
     - RO
     - count since reset
   * - 0x1010
     - SLOTS_REPLAYED
     - RO
     - count since reset
   * - 0x1014
     - SLOTS_RELEASED
     - RO
     - count since reset
   * - 0x1018
     - SLOTS_DROPPED
     - RO
     - slots dropped because the ring was full
   * - 0x101C
     - SLOTS_DAMAGED
     - RO
     - slots stored with the damaged flag
   * - 0x1020
     - REPLAY_HIGH_WATER
     - RO
     - 11:0 largest replay FIFO fill seen; write clears
   * - 0x1024
     - LANE_HIGH_WATER
     - RO
     - 8:0 largest lane FIFO fill seen over the four lanes; write clears
   * - 0x1028
     - RELEASE_ERRORS
     - RO
     - releases with an index outside the occupied range
   * - 0x1040
     - RX_CTRL
     - RW
     - bit 0 receiver enable, bit 1 retrain (reads 0), bit 2 automatic relock enable; resets to 0x5
   * - 0x1044
     - RX_STATUS
     - RO
     - 3:0 block lock per lane, 7:4 eye trained per lane, bit 8 radio clock present, 11:9 relock state, bit 12 relock in progress
   * - 0x1048
     - RX_DELAY
     - RO
     - 6:0, 14:8, 22:16, 30:24 chosen DELAYF tap of lanes 0 to 3
   * - 0x1050 to 0x105C
     - RX_CRC_ERRORS0 to 3
     - RO
     - frames with a bad CRC, per lane
   * - 0x1060 to 0x106C
     - RX_HEADER_ERRORS0 to 3
     - RO
     - blocks with an invalid sync header while locked, per lane
   * - 0x1070
     - RX_RELOCKS
     - RO
     - relock sequences completed
   * - 0x1074
     - RX_CLOCK_LOSSES
     - RO
     - radio clock losses seen
   * - 0x1078
     - RX_RELOCK_TIME
     - RO
     - clk_sdram cycles / 1024 from clock return to block lock on every lane, last relock

.. list-table:: Core registers (clk_core, 0x2000)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x2000
     - CORE_CTRL
     - RW
     - bit 0 enable; when 0 the core drops the replay stream at slot boundaries
   * - 0x2004
     - ZC_OCC0
     - RW
     - 7:0 root u, 15:8 N_ZC of occasion 0
   * - 0x2008
     - ZC_OCC1
     - RW
     - as ZC_OCC0 for occasion 1
   * - 0x200C
     - THRESHOLD
     - RW
     - 15:0 threshold factor in 1/256
   * - 0x2010
     - SIDELOBE_RATIO
     - RW
     - 15:0 R, see the beam merge rule
   * - 0x2014
     - WEIGHT_CTRL
     - RW
     - bit 0 commit the shadow set (reads 1 until the switch), 11:8 index of the shadow set
   * - 0x2018
     - WEIGHT_STATUS
     - RO
     - 3:0 index of the active set
   * - 0x201C
     - SLOTS_PROCESSED
     - RO
     - SLOT records written since reset
   * - 0x2020
     - USERS_REPORTED
     - RO
     - USER records written since reset
   * - 0x2024
     - SLOTS_ABORTED
     - RO
     - slots aborted by a header in mid-slot
   * - 0x4000 to 0x5FFC
     - WEIGHTS
     - WO
     - shadow weight w[b,a] at 0x4000 + 4 (64 b + a): 15:0 wr, 31:16 wi

.. list-table:: Report link registers (clk_rpt, 0x3000)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x3000
     - RPT_CTRL
     - RW
     - bit 0 enable; resets to 1
   * - 0x3004
     - RECORDS_SENT
     - RO
     - count since reset
   * - 0x3008
     - RELEASES_SENT
     - RO
     - count since reset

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
TRACE_START. Events from clk_sdram and clk_rpt are sent at most once every 16
source cycles, so events close together there merge into one.

.. list-table:: Trace registers (clk_core, 0x8000)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x8000
     - TRACE_CTRL
     - RW
     - bit 0 arm (reads 1 while capture runs), bit 1 trigger now, bit 2 stop; bits 1 and 2 read 0
   * - 0x8004
     - TRACE_STATUS
     - RO
     - 12:0 next write index, bit 16 running, bit 17 triggered, bit 18 wrapped
   * - 0x8008
     - TRACE_RECORD
     - RW
     - 23:0 events that write an entry
   * - 0x800C
     - TRACE_TRIGGER
     - RW
     - 23:0 events that trigger
   * - 0x8010
     - TRACE_POST
     - RW
     - 12:0 entries written after the trigger entry
   * - 0x8014
     - TRACE_START
     - RO
     - 12:0 index of the oldest entry, 0 until the ring wraps
   * - 0x8018
     - TRACE_TRIGGER_INDEX
     - RO
     - 12:0 index of the trigger entry
   * - 0x801C
     - TRACE_PAGE
     - RW
     - bit 0 selects entries 0 to 4,095 or 4,096 to 8,191
   * - 0xC000 to 0xFFFC
     - TRACE_DATA
     - RO
     - entry 4,096 TRACE_PAGE + (address - 0xC000) / 4; 0xDEADDEAD while capture runs

.. list-table:: Trace events
   :header-rows: 1

   * - Bit
     - Event
   * - 0
     - replay header word taken by the core
   * - 1
     - USER record written
   * - 2
     - SLOT record written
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
     - USER record accepted by the report FIFO
   * - 11
     - SLOT record accepted by the report FIFO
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
     - slot header written into the replay FIFO (clk_sdram)
   * - 18
     - radio clock lost (clk_sdram)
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
progress (event 9), and event 13 fires again at that header pair. Words that
the core drops while CORE_CTRL bit 0 is clear also end the lock.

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
   * - weight commit and the preload of antenna 0 of occasion 0
     - the switch happens when the store starts that preload; a commit that arrives after it waits for the next slot; the reports give the set used
   * - weight writes while the commit is pending
     - written into the shadow set, which is still the shadow until the switch; avoid them, since the switch can then take a partly written set
   * - mode change and capture
     - BRIDGE_CTRL takes effect at the next SOF on lane 0; the slot in progress finishes in the old mode
   * - burst arm while a burst runs
     - ignored
   * - trace readout and capture
     - trace memory reads return 0xDEADDEAD while capture is running
   * - register access to a domain in reset
     - times out with an error; a write can take effect after the reset ends
   * - two host commands
     - answered in the order received
   * - clk_core reset and replay
     - the core registers reset to 0, including CORE_CTRL. To lose no slot, clear BRIDGE_CTRL bit 3 (replay), reset the core, write ZC_OCC0/1, THRESHOLD, SIDELOBE_RATIO and a full weight set with its commit, enable the core, then set bit 3 again. The bridge replays every unreleased slot with the replayed flag
   * - clk_host reset and commands
     - commands fetched before the reset are lost; send the next command after the reset ends. The write that pulses the reset gets its status word first
   * - access in the first cycle after a domain's reset ends
     - completes normally; a request raised while the target was in reset is taken once it leaves reset, unless the master has already timed it out, in which case it still completes but returns nothing to the host
