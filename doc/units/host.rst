Host port, register bus, report link and trace
===============================================

The host reaches every register through ``host_top`` in clk_host. It takes
commands from the USB FIFO bridge, runs each register access on the register
bus of the addressed domain and answers with a status word and the read data.
Each target domain turns the bus into its local register port with one
``rb_target``. Reports leave through ``report_link`` in clk_rpt, and
``core_trace`` in clk_core records core events for the host to read.

.. list-table:: Files
   :header-rows: 1

   * - File
     - Module
     - Clock
   * - rtl/host/host_top.sv
     - host_top
     - clk_host
   * - rtl/host/rb_target.sv
     - rb_target
     - the target domain's clock
   * - rtl/host/report_link.sv
     - report_link
     - clk_rpt
   * - rtl/core/core_trace.sv
     - core_trace
     - clk_core
   * - rtl/host/trace_event_sender.sv
     - trace_event_sender
     - source domain to clk_core
   * - rtl/host/ooc/
     - I/O cell stand-ins and clocks for the out-of-context runs only
     -

Host port
---------

Every USB pin passes through an I/O cell register (lib_io_bidir_reg,
lib_io_out_reg, lib_io_in_reg). The logic keeps a copy of each output register
and of its value one edge later, so it knows exactly which edges moved a word
although usb_rxf_n and usb_txe_n arrive one cycle late. The registers of the
three strobes and of the data output enable are preset registers, set by the
global set/reset at configuration, and the copies reset to the same inactive
values. In reset every next value is inactive, so the pins stay inactive from
configuration until the port leaves reset.

Reading from the bridge, usb_oe_n goes low first and usb_rd_n follows one cycle
later at the earliest. Up to three words can still arrive after the logic
decides to stop, so usb_rd_n is low only while the 8-word receive FIFO holds at
most four words. The oldest word waits in a register in front of the FIFO, from
which the command parser decodes it. No read starts while a clk_host reset is
pending, so that the reset never cuts a word off the bus. Writing to the bridge,
each word is presented with a one-cycle usb_wr_n pulse and is repeated when
usb_txe_n was high at that edge. This gives one word every three cycles, far
above the rate at which register accesses produce data. One idle cycle separates
usb_oe_n going high from the FPGA driving usb_data, and the FPGA releasing
usb_data from usb_oe_n going low.

Commands are taken one at a time. A write command executes each data word as it
arrives and then sends its status word. A read command runs all its accesses
into a 256-word block RAM first, because the status word that leads the
response carries the errors of every word. A command is always answered in
full, and its data words are always consumed, whatever the errors.

.. list-table:: host_top ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - clk_host, rst_n
     - in
     - clock and reset of the domain
   * - por_rst_n
     - in
     - board reset alone, synchronized to clk_host; clears only the reset pulse counter
   * - usb_data[31:0], usb_be[3:0]
     - inout
     - USB FIFO data and byte enables
   * - usb_rxf_n, usb_txe_n
     - in
     - USB FIFO flags
   * - usb_rd_n, usb_wr_n, usb_oe_n
     - out
     - USB FIFO strobes
   * - rb_<t>_req, rb_<t>_we, rb_<t>_addr[15:0], rb_<t>_wdata[31:0]
     - out
     - register bus to target t (sdram, core, rpt)
   * - rb_<t>_ack, rb_<t>_rdata[31:0]
     - in
     - register bus answer, raw from the target domain
   * - hold_fh, hold_sdram, hold_core, hold_rpt
     - out
     - RESET_CTRL bits 0 to 3, to be ORed into each domain's reset
   * - host_rst_req
     - out
     - clk_host reset request, high for 15 cycles
   * - in_reset_fh, in_reset_sdram, in_reset_core, in_reset_rpt
     - in
     - raw in-reset levels of the other domains
   * - pll_a_lock, pll_b_lock
     - in
     - raw PLL lock levels

The clk_host reset request is meant to drive the asynchronous input of the
clk_host lib_reset_sync together with the board reset (``rst_n_pin`` and not
``host_rst_req``). The counter that times it runs on por_rst_n, because the
reset it requests clears everything else in host_top. The write that sets
RESET_CTRL bit 8 still gets its status word, since the pulse starts only after
that word has left. A clk_host reset clears RESET_CTRL, which releases every
hold.

The usb_siwu_n, usb_wakeup_n, usb_gpio and usb_reset_n pins are driven at the
top level. usb_reset_n must follow rst_n_pin without a synchronizer, because
usb_clk comes from the bridge chip and stops while that chip is in reset.

Register bus master
~~~~~~~~~~~~~~~~~~~

Address bits 15:12 select the target. The address of an access is decoded into
the target select and the host register select in the two cycles after the
parser starts it, and the access engine starts in the third. An address whose
two low bits are not 0 decodes as unmapped in every window, so it fails in the
engine's first cycle and no target sees it. Host registers
answer one cycle after that, from a registered copy of the selected register.
Every other access raises req on the target's port and waits for the
synchronized ack, which the engine sees one cycle later through a register of
the selected target's ack. The 1,024-cycle timeout counts from the start of the
access. It includes any wait for the ack of the previous access to that target
to fall, because a new request is never raised while it is high.

.. list-table:: Outcome of one register access
   :header-rows: 1

   * - Case
     - Data returned
     - Error bit
   * - ack within 1,024 cycles
     - rdata (0 for a write)
     - none
   * - no ack within 1,024 cycles
     - 0xDEADDEAD
     - 0; req, we, addr and wdata stay as they are and the target is marked busy
   * - target still busy from an earlier timeout
     - 0xDEADDEAD, at once
     - 2
   * - previous ack still high after 1,024 cycles
     - 0xDEADDEAD
     - 0; no request was raised, so the target is not marked busy
   * - address 0x6000 to 0x7FFF, or not a multiple of 4
     - 0xDEADDEAD, at once
     - 1
   * - trace memory read (0xC000 to 0xFFFF) while capture runs
     - 0xDEADDEAD, at once after the check read
     - 4

The first trace memory read of a command is preceded by a check read of
TRACE_CTRL. The engine raises the clk_core request with address 0x8000 and we
low (``acc_check``), keeps bit 0 of the answer in ``trace_running`` and then
starts the access again from its first state (``acc_again``). While
``trace_running`` is set, every trace memory read of the command ends at once
with error bit 4 and the memory is not read. The flag holds for the command,
because only a host write arms the capture and commands run one at a time. It is
cleared when the parser waits for the next command. A check read that times out
ends the trace access with error bit 0 and leaves the flag unset, so the next
word of the command checks again and meets the busy target. The check and the
access each have their own 1,024-cycle timeout.

A busy target is released when its late ack arrives. The master then drops
req, and the next access to that target waits for ack to fall as usual. The
timed-out access is counted in BUS_STATUS and its address is kept in
BUS_LAST_TIMEOUT. Unlisted addresses inside a domain's range read 0 and ignore
writes without an error, in clk_host as in every target domain.

.. list-table:: Host register fields that the register map leaves open
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - BUS_STATUS
     - 15:0
     - timeouts since reset, saturating at 0xFFFF
   * - BUS_STATUS
     - 19:16
     - busy targets in RESET_CTRL order: 16 always 0 (clk_fh has no target), 17 clk_sdram, 18 clk_core, 19 clk_rpt
   * - RESET_CTRL
     - 8
     - reads 0; the pulse starts after the write's status word has been sent

Register bus target
-------------------

``rb_target`` synchronizes req with lib_sync2 and samples we, addr and wdata
once the synchronized req is high, which is safe because the master holds them.
It gives a one-cycle reg_req and waits for reg_ack, which may come in the same
cycle. It registers reg_rdata (0 for a write) one cycle before raising ack, and
lowers ack once the synchronized req has fallen. In reset, ack is low and req is
not sampled. A request still held by the master when the target leaves reset is
then served, so a write that timed out takes effect after the reset.

.. list-table:: rb_target ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - clk, rst_n
     - in
     - target domain clock and reset
   * - req, we, addr[15:0], wdata[31:0]
     - in
     - raw from clk_host
   * - ack, rdata[31:0]
     - out
     - to clk_host, rdata stable while ack is high
   * - reg_req, reg_we, reg_addr[15:0], reg_wdata[31:0]
     - out
     - local register port
   * - reg_ack, reg_rdata[31:0]
     - in
     - local answer

Report link
-----------

``report_link`` reads whole records from the report FIFO into a 4-word buffer
and starts a frame only when all four words are there, so a reset of the FIFO
can never cut a frame short. fifo_ready is a flip-flop that is high in at most
every second cycle, and a word taken passes through a one-word register before
it is stored, so neither the FIFO's read logic nor the buffer depends on the
other's decision in the same cycle. A record of four words takes at least eight
cycles, against the 65 cycles of a frame and the K28.5 after it. A word that
arrives without a W0 before it is dropped, and a W0 always starts a new record.
The finished record is copied into the frame shifters, so the next record can be
collected while one is sent.

A symbol takes five clk_rpt cycles, counted by a one-hot phase register. The
step of the sequencer (load a frame, send a byte, send a CRC byte, end the
frame or send an idle) is decided into one flag per step in phase 0 and acts in
phase 1, and each lane picks its next data byte in phase 0 as well. In phase 1
the lane looks both sub-blocks up at negative disparity, together with their
disparity flags. The running disparity is applied to the 6b sub-block (or a
control symbol is chosen) in phase 2 and to the 4b sub-block in phase 3, and the
10-bit code is loaded into the lane shifter in phase 4. Every decision is taken
from flip-flops a cycle ahead, which keeps every clk_rpt cone at a few LUT
levels. The shifter gives bits a and b of the
code to d0 and d1 of lib_oddr_x1, so bit a leaves first. Both lanes share the
sequencer, so their frames start on the same symbol. At least one K28.5 is sent
between two frames. The first symbol after reset is K28.5 with negative running
disparity.

After the K29.7 of a SLOT record has left the serializer (two symbols after it
was chosen), the link releases the slot with rel_req and rel_index, which is
W1 bits 24:16. Releases are cumulative, so a release that is still waiting
behind a handshake in progress is replaced by a newer one. rel_ack is
synchronized with lib_sync2.

rel_index comes from a flop without reset, loaded as rel_req rises. A clk_rpt
reset drops rel_req while the bridge's synchronizer may already carry it, and
the bridge reads rel_index two to three clk_sdram cycles later, so the index
must keep the value of that request. The flop starts at 0 from its initial
value in simulation and from configuration on the device.

When RPT_CTRL bit 0 is 0, the link finishes the frame in progress, then sends
K28.5 only and stops reading the FIFO. RECORDS_SENT counts frames when their
K29.7 is chosen. RELEASES_SENT counts handshakes acknowledged by the bridge.
The link is the only unit in clk_rpt, so it answers every address of the
domain. Addresses other than its three registers read 0.

.. list-table:: report_link ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - clk_rpt, rst_n
     - in
     - clock and reset
   * - fifo_valid, fifo_data[32:0]
     - in
     - report FIFO read side, bit 32 marks W0
   * - fifo_ready
     - out
     - report FIFO read
   * - rpt_p[1:0], rpt_n[1:0]
     - out
     - LVDS lanes through lib_oddr_x1 and lib_lvds_out
   * - rel_req, rel_index[8:0]
     - out
     - slot release, index stable while rel_req is high
   * - rel_ack
     - in
     - raw from clk_sdram
   * - reg_req, reg_we, reg_addr[15:0], reg_wdata[31:0]
     - in
     - local register port
   * - reg_ack, reg_rdata[31:0]
     - out
     - local answer, two cycles after reg_req

Trace
-----

``core_trace`` keeps the entries that the Trace section of doc/interface.rst
defines: the events of a cycle masked with TRACE_RECORD, the trigger events
added in the trigger entry, and an 8-bit cycle count. The memory holds 8,192
entries in 16 block RAMs. It is read through the clk_core register port, so the
readout needs no clock crossing of its own and the memory is a lib_ram_1clk.

The events are masked with TRACE_RECORD and TRACE_TRIGGER and registered
(record_hits, trigger_hits, with force_hit for TRACE_CTRL bit 1) before any
decision is taken. The write enable, the write index and the trigger logic
therefore start from flops, and every entry is written one clk_core cycle after
its events. Because the delay is the same for every entry, the cycle count
between entries is exact. The count restarts at 0 on the arming write, so the
first entry counts from that write. The arming write clears the stage, which
drops the events of its own cycle, and a write in the cycle of a stop still
counts, because its events came before the stop.

After TRACE_CTRL bit 0 is written, the memory fills as a ring and keeps the
newest entries. Capture stops after TRACE_POST more entries past the trigger
entry, or on TRACE_CTRL bit 2. The oldest entry is then at TRACE_START. The
memory holds TRACE_STATUS bits 12:0 entries, or all 8,192 once the wrapped bit
is set, and the newest entry sits just before the next write index.

Events 12 and 13 come from flops in the core. ``core_weights`` raises
``switched`` in the cycle after it swaps its copies, which is the cycle in
which WEIGHT_STATUS shows the committed index. ``core_unpack`` keeps a
``locked`` flag, set when it takes a header pair and cleared by an abort, by
its reset and by a word that it drops in S_H0 or S_H1. ``lock_found`` is raised
with S_WAIT or S_SKIP when the flag was clear.

Neither synthesis nor place and route has been run since the event stage was
added, so the trace memory write enable in runs/pnr-full.md is the path before
the change.

.. list-table:: Trace registers (clk_core)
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
     - bit 0 selects entries 0 to 4,095 or 4,096 to 8,191 for the window
   * - 0xC000 to 0xFFFC
     - TRACE_DATA
     - RO
     - entry 4,096 TRACE_PAGE + (address - 0xC000) / 4; 0xDEADDEAD while capture runs

Other addresses from 0x8000 to 0xBFFF read 0. Every access in the window is
answered, control registers one cycle after trc_req and memory reads two.
core_trace keeps its own rule and answers a memory read with 0xDEADDEAD while
capture runs. Reads from the host port do not reach it then, because the host
port refuses them first with error bit 4.

.. list-table:: Trace events
   :header-rows: 1

   * - Bits
     - Source
     - Port
   * - 15:0
     - clk_core units
     - core_events
   * - 21:16
     - clk_sdram units
     - sdram_events, with clk_sdram and rst_sdram_n
   * - 23:22
     - clk_rpt units
     - rpt_events, with clk_rpt and rst_rpt_n

The top level registers the clk_sdram events before the sender, so they reach
it one clk_sdram cycle after the handshake that they record. Events from
clk_sdram and clk_rpt are collected in their own domain and sent through
lib_pulse_sync, at most once every 16 source cycles, which keeps the
synchronizer's pulses more than four clk_core cycles apart. An event goes at
once when none was sent in the last 16 cycles. Otherwise it waits until they
have passed and goes in one entry with every event that came meanwhile. A reset of one side of
these synchronizers alone can show as one spurious event.

Decisions for the specification
-------------------------------

The rules above that the specification and the interface document leave open
are these:

1. Addresses 0x6000 to 0x7FFF fail with error bit 1. Unlisted addresses inside
   a domain read 0 without an error.
2. The timeout counts from the start of an access, including the wait for a
   previous ack to fall. A timeout of that wait does not mark the target busy.
3. BUS_STATUS bits 19:16 follow the RESET_CTRL order, and its count saturates.
4. The clk_host reset pulse starts after the status word of the write that
   requests it. Its counter runs on the board reset alone.
5. Read responses are buffered, so the status word comes first with the errors
   of every word.
6. At least one K28.5 separates two report frames.
7. Releases are cumulative and may be merged. RELEASES_SENT counts acknowledged
   handshakes.
8. The trace memory is read through the clk_core register port. The crossing
   table's trace readout row becomes the register bus.
9. The USB strobes and the usb_data output enable come from preset I/O cell
   registers, so they are inactive from configuration. The port takes no word
   in reset, and none once a clk_host reset is pending.
10. An address that is not a multiple of 4 is unmapped (error bit 1) in every
    window, decided in the host port before any target is selected.
11. A trace memory read while capture runs sets error bit 4, the first bit that
    the status word had free. The host port finds the capture state with a read
    of TRACE_CTRL, because the register bus carries no error from a target.
12. A write that is taken again after its own domain's reset is left as it is.
    The reset undoes the first execution in every register, so the interface
    document lists the registers whose write does more than store a value and
    the outcome of the repeat instead of suppressing it.

Verification
------------

Smoke benches for rb_target, host_top (with a bridge chip model that throttles
usb_rxf_n and usb_txe_n), report_link (with a lane decoder and an 8b/10b
reference checked for disparity, run length, comma position and code
uniqueness) and core_trace were run in Icarus during development. They are not
part of the repository, and the system testbenches cover these units.
``make host-lint`` lints each unit with Verilator, and ``make host-ooc`` places
and routes each unit out of context (``make host-ooc-seeds`` runs host_top and
report_link on three seeds side by side). ``make host-depth`` counts the LUT
levels of every cone in the out-of-context netlists with flow/logic_depth.py and
fails above four, and ``make host-depth-full`` does the same on the whole
design's netlist with a limit of five. The results are in runs/ooc-host.md.

The host link bench (tb/top/tb_host_link.sv, ``make tb-models``) runs host_top,
three rb_target and report_link against the bridge chip and report receiver
models. It offers a read command from the first usb_clk edge while the port is
in reset, and again during a clk_host reset requested through RESET_CTRL, and
checks that each is answered exactly once, that the chip took exactly one word
for each, and that the strobes are inactive and usb_data is released at every
edge of a host reset.
