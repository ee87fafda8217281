Library cells
=============

Every block RAM, synchronizer, clock divider, divider and I/O cell of the
design is one of the cells below. The technology-independent cells are in
rtl/lib, the cells that instantiate ECP5 primitives are in rtl/tech/ecp5, and
rtl/lib/sim holds behavioural models of those primitives, so a simulation runs
the real wrappers on top of the models.

Using the cells
---------------

mk/io.mk gives the file lists.

.. list-table::
   :header-rows: 1

   * - Variable
     - Contents
     - Use
   * - LIB_SYN_SRCS
     - rtl/lib/\*.sv, rtl/tech/ecp5/\*.sv
     - synthesis
   * - LIB_SIM_SRCS
     - LIB_SYN_SRCS and rtl/lib/sim/\*.sv
     - Verilator and Icarus
   * - LIB_YOSYS_CELLS
     - ``read_verilog -lib +/ecp5/cells_sim.v``
     - Yosys command to run before read_slang
   * - LIB_SLANG_CELLS
     - ``--empty-blackboxes -v <datdir>/ecp5/cells_bb.v``
     - read_slang options
   * - LIB_VERILATOR_FLAGS
     - ``--timing --timescale 1ps/1ps``
     - Verilator options for the primitive models

read_slang does not see the primitives that synth_ecp5 loads later, so a
design that contains a tech wrapper must be read as
``$(LIB_YOSYS_CELLS); read_slang $(LIB_SLANG_CELLS) <files>``. The first read
supplies the I/O buffers and I/O registers (IB, OB, BB, ILVDS, OLVDS,
IFS1P3DX, OFS1P3DX), the second the parameterized primitives (EHXPLLL,
DELAYF and the others) with their parameter lists.

The primitive models set their own time unit (``timeunit 1ps``), so they work
under any default timescale. With Verilator, give ``--timescale 1ps/1ps`` so
that the files without a timescale do not raise TIMESCALEMOD.

``make lib-check`` lints every file of LIB_SIM_SRCS as its own top with
``verilator --lint-only -Wall``, compiles the list with Icarus, synthesizes
each wrapper alone with synth_ecp5 and fails unless the intended primitive is
present, and runs the FIFO testbench below.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Cell
     - Behaviour
   * - lib_sync2 #(W)
     - Two flops per bit, reset to 0. Only a level or a Gray code may cross.
   * - lib_reset_sync
     - rst_n falls with arst_n and rises on the third clk edge after arst_n
       rises.
   * - lib_pulse_sync
     - A src_pulse toggles a source flop, which crosses through lib_sync2. The
       edge detector makes dst_pulse one destination cycle long, three to four
       destination edges after the source edge. A reset of the source side
       while its toggle is 1 gives one extra dst_pulse.
   * - lib_ram_1clk #(W, AW, READ_OLD, OUTPUT_REG)
     - See below.
   * - lib_ram_2clk #(W, AW, OUTPUT_REG)
     - rd_data changes only after a clock edge with rd_en. A read of a word
       that is being written in the other clock domain is undefined.
       OUTPUT_REG = 1 (default 0) adds the DP16KD output register as in
       lib_ram_1clk, so rd_data follows one rd_clk edge later.
   * - lib_rom #(W, AW, FILE)
     - Loads FILE with $readmemh. rd_data changes only after a clock edge with
       rd_en. FILE is a path relative to the directory in which the tool runs.
   * - lib_divider #(NW, DW)
     - See below.
   * - lib_async_fifo #(W, AW, OUTPUT_REG, MARKS)
     - See below. AW must be 2 or more, and 9 or less with OUTPUT_REG = 1.
       MARKS = 1 (default 0) keeps wr_mark beside each word and sets
       rd_marked while a marked word is in the FIFO. The lane FIFOs use it
       (doc/units/bridge.rst, Frame end in the lane FIFO).
   * - lib_pll_a #(SDRAM_CLOCK_PHASE, CAPTURE_PHASE)
     - clkop 142.857 MHz, clkos and clkos2 at the same frequency, each delayed
       from clkop by its parameter in steps of 1/8 VCO period (11.25 degrees,
       219 ps), 0 to 31. Defaults 16 (180 degrees) and 8 (90 degrees).
   * - lib_pll_b
     - clkop 150 MHz, clkos 50 MHz, both at zero phase. clkos2 is disabled
       and stays low.
   * - lib_eclk_sync
     - ECLKSYNCB. While stop is high the edge clock is held low, without
       runt pulses.
   * - lib_clk_div2
     - CLKDIVF, DIV "2.0". While rst is high cdivx is low. ALIGNWD is tied
       low.
   * - lib_delay #(DEFAULT_TAP)
     - DELAYF in USER_DEFINED mode. loadn low loads DEFAULT_TAP, a rising
       move steps one tap (direction 0 adds delay, 1 removes it), cflag is
       high at tap 127 when direction is 0 and at tap 0 when direction is 1.
   * - lib_iddr_x2
     - IDDRX2F. q[0] is the earliest of the four bits of one sclk cycle.
   * - lib_oddr_x1
     - ODDRX1F. d0 leaves while sclk is high, d1 while it is low.
   * - lib_lvds_in, lib_lvds_out
     - ILVDS and OLVDS. Set IO_TYPE=LVDS on the true pin in the constraints.
   * - lib_io_in_reg #(W)
     - Ports clk, pin[W-1:0], q[W-1:0]. Input buffer and IFS1P3DX per bit.
   * - lib_io_out_reg #(W)
     - Ports clk, d[W-1:0], pin[W-1:0]. OFS1P3DX and output buffer per bit.
   * - lib_io_bidir_reg #(W)
     - Ports clk, d[W-1:0], oe[W-1:0], q[W-1:0], pin[W-1:0]. Output, tristate
       and input registers and a BB buffer per bit. The pin is driven one
       clock after oe is high.

The I/O cell registers have no reset, because the three flops of one ECP5
I/O cell share a single set/reset line. Drive their inputs to the reset
values from logic that is in reset, and they take those values at the first
clock edge. synth_ecp5 marks them with syn_useioff, and nextpnr packs them
into the IOLOGIC of the pin. In a placement of two pins of each kind on bank 1,
all ten flip-flops went into the SIOLOGIC of their pins and none into the
fabric.

Single-clock RAM
~~~~~~~~~~~~~~~~

rd_data is the word at rd_addr one clock edge after rd_en, and does not change
without rd_en. The DP16KD leaves a read of the address that its other port
writes in the same cycle undefined. With READ_OLD = 1 (the default), such a
read returns the old word as the specification requires, and Yosys adds a
one-cycle write delay and a bypass to get it. At W = 36 and AW = 9 this costs
83 flip-flops and 53 LUT4s and puts a multiplexer after the block RAM output.
A unit that never reads the address it writes in the same cycle can set
READ_OLD = 0 to get the bare DP16KD. The model then returns X for such a read,
so a four-state simulation shows any case that the unit missed.

OUTPUT_REG = 1 (default 0) puts the DP16KD output register after the read, so
rd_data is the word read at an edge with rd_en one edge later, and follows it in
every cycle. It needs READ_OLD = 0 and AW of 9 or less. Yosys never maps a
register into a DP16KD, so under SYNTHESIS the cell instantiates the blocks
itself in the 512 x 36 mode with REGMODE OUTREG, and declares the primitive for
read_slang. The clock to output falls from about 4.2 ns to 0.7 ns.

lib_ram_2clk takes the same OUTPUT_REG with AW of 9 or less, port A on wr_clk
and port B on rd_clk. Its block declaration lives in lib_ram_1clk.sv, so you
must read both files for synthesis. ``make lib-ram-2clk-check`` asserts
REGMODE_B OUTREG on the mapped DP16KD of lib_ram_2clk and of lib_async_fifo
(W = 34, AW = 9), and runs the lib_ram_2clk netlist against the RTL model on
two unrelated clocks (tb/lib/tb_ram_2clk.sv, 4,033 words equal). A copy built
with OUTPUT_REG = 0 fails both the REGMODE assertion and the comparison
(3,008 of 4,033 words differ).

Divider
~~~~~~~

A start while busy is low loads the operands. busy is high for the next NW
cycles, in each of which one quotient bit is found, most significant first.
done is high for one cycle after the last step, that is in the (NW + 1)-th
cycle after the one with start, and quotient and remainder hold their values
until the next start. A divisor of 0 gives all ones in quotient and
remainder.

Async FIFO
~~~~~~~~~~

The FIFO holds 2**AW words of W bits in a lib_ram_2clk. Each side keeps a
binary and a Gray pointer of AW + 1 bits, and the Gray pointer crosses to the
other side through lib_sync2. The read side keeps the word at the read
pointer in the RAM's read register whenever the FIFO is not empty, and moves
each word into an output stage as soon as the stage has room, so rd_data comes
from flops, rd_valid is one LUT from flops (a flag that the stage holds a
word, and the crossed hold), and rd_ready reaches neither the RAM address nor
the pointers. A pop reads the next pointer, and while the FIFO is empty the
RAM rereads the read pointer in every cycle, so the RAM address follows the
empty flag alone and the pop only enables the read. The empty flag is kept
for the next cycle from the binary pointers, compared with and without a pop
before the pop selects, so the pop depends on flops only. Each side also keeps its pointer plus one and that
value's Gray code in flops, so a push or a pop only enables or selects them and
no carry chain follows it. Each crossed Gray pointer is decoded into binary in
two registered steps, the upper half first, and the decode is held at zero
while its side holds, since the other side's pointer is zero when the
handshake ends.

OUTPUT_REG passes the read through the DP16KD output register (see
lib_ram_2clk), which cuts the RAM clock to output from about 4.4 ns to 0.7 ns
in nextpnr's model. A popped word then lands in the stage a cycle after its
pop, so it reaches rd_data one read cycle later than without the register,
and the stage holds one more word. The stage itself adds one read cycle in
both settings.

.. list-table::
   :header-rows: 1

   * - OUTPUT_REG
     - Stage words
     - Popped word enters the stage
     - Read cycles added to a word's way through the FIFO
   * - 0 (default)
     - 2
     - at the end of the pop's cycle
     - 1
   * - 1
     - 3
     - at the end of the next cycle
     - 2

The stage asks for a word only while its words and the one in flight number
fewer than the stage holds, so it never needs rd_ready to decide and still
delivers one word a cycle while rd_ready stays high. The stage shifts towards
rd_data on a pop, and the landing word goes behind the last one kept. Each
stage register's enable and select are two LUT levels or fewer from rd_ready.
The lane FIFOs use OUTPUT_REG = 1; the replay FIFO (AW = 11) cannot, and the
report FIFO does not need it.

The write side decodes the crossed read pointer into a flop and tests for room
a cycle ahead, once for a cycle with a push and once for a cycle without, so
wr_ready also comes from flops. wr_count is the fill as the write side
sees it and can exceed the true fill by the reads still crossing. rd_count
counts the words in the RAM, in flight and in the output stage after this
cycle's pop,
and can fall short of the true fill by the writes still crossing and by one
more cycle of writes, because the pointer difference behind it is kept in a
flop so that a single carry chain follows the pop. Neither
side can therefore overrun or underrun the FIFO by trusting its own count.

A reset on either side empties the FIFO and resets the other side as well.
The two sides agree on it with a four-phase handshake whose levels cross
through the same lib_sync2 as the pointers.

.. list-table:: Write side states
   :header-rows: 1

   * - State
     - Sent to the read side
     - Leaves when
   * - W_HOLD
     - hold = 1
     - the read side shows ACK and a zero read pointer (goes to W_WAIT)
   * - W_WAIT
     - hold = 0
     - the read side shows RUN (goes to W_RUN) or REQ (back to W_HOLD)
   * - W_RUN
     - hold = 0
     - the read side shows REQ or ACK (goes to W_HOLD)

.. list-table:: Read side states
   :header-rows: 1

   * - State
     - Sent to the write side as {request, hold}
     - Leaves when
   * - R_REQ
     - 11
     - the write side shows hold (goes to R_ACK)
   * - R_ACK
     - 01
     - the write side drops hold and shows a zero write pointer (goes to
       R_RUN)
   * - R_RUN
     - 00
     - the write side shows hold (goes to R_ACK)

wr_rst_n puts the write side into W_HOLD and rd_rst_n puts the read side into
R_REQ, both asynchronously. wr_ready is high only in W_RUN while the read side
shows R_RUN, and rd_valid is high only in R_RUN while the write side shows no
hold, so neither side moves a word until both have left reset and the
handshake has completed. Every change of the read side state moves one bit of
{request, hold}, except a reset from R_RUN, for which the write side goes to
W_HOLD on either bit.

The pointer that one side sends to the other has no reset. A side clears it
only once it sees the other side holding. An asynchronous jump to zero would
cross as several bits changing at once, and a side that still runs could read
it as new words. After a reset of one side you therefore see:

1. The side in reset drops wr_ready or rd_valid at once.
2. The other side drops its own wr_ready or rd_valid after two to three of its
   clock edges. Words that it moved in that time are lost with the FIFO
   contents.
3. Both pointers are cleared, and both sides leave the handshake, the write
   side last. The first word can be written in the first cycle in which
   wr_ready is high again.

After the later reset release the handshake needs up to four crossings, each
of two to three edges of the receiving clock. Note that a side whose partner has no clock stays in
hold, which is the intended behaviour while the radio clock is lost.

tb/lib/tb_lib_async_fifo.sv checks the FIFO with W = 34 and AW = 4 (16 words)
under random valid and ready, two unrelated clocks and 38 resets of the write
side, of the read side, of both together and of one side just after the
other. Every word carries a sequence number. The bench fails on a duplicate,
a word out of order, a gap without a reset between the acceptance of the
first missing word and the arrival of the next word, a word accepted before a
reset and delivered more than four read cycles after it, wr_ready or rd_valid
high in reset (more than four cycles after the reset of the other side), and
a FIFO that does not drain to the last word. It is compiled with
LIB_SYNC2_SKEW, which makes each changing bit of every lib_sync2 arrive one
cycle late at random, as metastability can.

The bench also compares rd_count with the true fill in every read cycle from
the first rise of wr_ready after a reset (more than four write cycles after
it) until the next reset. The true fill is the number of words accepted since
then less the words read. rd_count must never exceed it and must not fall
short of it by more than the words accepted in the last eight read cycles and
one write cycle, which covers the crossing, the two decode steps, the
difference flop and rd_count's own flop. A run of 16 read cycles with such
older words waiting and rd_valid low fails too. The skew of LIB_SYNC2_SKEW
delays any changed bit, also one that changed a whole write cycle before the
read edge, so a write pointer that moves twice between read edges can cross
as a value out of the write side's order (a mix of old and new bits). In
silicon only a bit that changes at the edge can land late, so such a value
cannot arise. The bench notes each one and leaves out the next six read
cycles, and it fails when fewer than 10,000 read cycles were compared. In such
a cycle rd_count can wrap to 31 for one cycle. Each run prints how many values
it saw out of order (36 to 99 with the slower write clock or equal clocks, 760
to 830 with the write clock three times the read clock) and how many words
were crossing at most (4 to 17).

The bench also watches both crossing Gray pointers at their source. Each
change must be a step to the Gray successor, or a clear to zero while the
other side holds (rd_state shows hold for the write pointer, wr_hold for the
read pointer). A pointer cleared too early cannot be seen in the words,
because the output stage delays every word by a cycle and the hold reaches
the read side before such a pointer can deliver one. The bench also fails
when a run sees no clear of either pointer, and each run prints the clears
that it saw (22 of the write pointer and 20 of the read pointer in the run at
the last clock ratio below).

``make lib-fifo-test`` runs the bench at the clock ratios below with
OUTPUT_REG = 0 and 1, after checking that eleven faults planted in copies of
the FIFO each make one of its checks fail with one of the two settings. A run
that ends only at the bench's time-out does not count as caught. The faults
are:

1. a write side that does not wait for the read side,
2. an output stage that keeps its words over a reset,
3. a room test that ignores the word just pushed,
4. a stage that drops its second word,
5. a stage that takes one word too many,
6. an output register whose word is dropped,
7. a RAM built without the register behind a stage that expects it,
8. a stage that counts a pop while it is empty and so drops the landing word,
9. a write pointer cleared before the read side holds,
10. a read pointer cleared before the write side holds,
11. an rd_count that leaves out the pop of its own cycle.

Faults 6 and 7 exist only with OUTPUT_REG = 1. Fault 6 stalls the output
stage, and the wait for rd_valid catches it (13 words waiting, rd_valid low
for 16 read cycles). Faults 9 and 10 pass the word checks on all four ratios
and are caught only by the pointer watch. Fault 11 is caught by the compare
with the true fill (rd_count 7 above a fill of 6), and fault 1 and fault 5 are
now also caught by it first.

.. list-table::
   :header-rows: 1

   * - Write clock
     - Read clock
     - Write valid
   * - 150 MHz
     - 142.857 MHz
     - 75 %
   * - 50 MHz
     - 150 MHz
     - 75 %
   * - 150 MHz
     - 50 MHz
     - 75 %
   * - 150 MHz
     - 50 MHz
     - 10 %

Primitive models
----------------

The models in rtl/lib/sim follow the ports and parameter names of the Yosys
ECP5 cell library. They model what the design uses, as follows.

.. list-table::
   :header-rows: 1

   * - Primitive
     - Model
   * - EHXPLLL
     - Measures the CLKI period over one cycle, derives the VCO period from
       CLKI_DIV, CLKFB_DIV and CLKOP_DIV (feedback from CLKOP only), and
       toggles each enabled output at absolute times from its divider and its
       CPHASE and FPHASE relative to CLKOP, so no rounding error builds up.
       LOCK rises after LOCK_CYCLES (64) reference cycles. RST with
       PLLRST_ENA "ENABLED" stops the outputs and drops LOCK.
   * - ECLKSYNCB
     - STOP passes two falling edges of ECLKI and gates the clock while it is
       low.
   * - CLKDIVF
     - DIV "2.0" or "4.0". RST holds CDIVX low and restarts the count, the
       first rising CDIVX edge follows the first rising CLKI edge after RST
       falls. ALIGNWD holds the count for one input cycle.
   * - DELAYF
     - 128 taps of 25 ps, transport delay, LOADN, MOVE, DIRECTION and CFLAG as
       in the table above.
   * - IDDRX2F
     - Samples D on both ECLK edges and presents the last four bits at each
       SCLK rising edge, Q0 the earliest. Each SCLK edge with ALIGNWD high
       moves the word boundary one bit later.
   * - ODDRX1F
     - D0 and D1 are registered at the SCLK rising edge and sent during the
       high and the low half of SCLK.
   * - ILVDS, OLVDS, IB, OB, BB
     - Wires. ILVDS gives X when its inputs are not complementary.
   * - IFS1P3DX, OFS1P3DX
     - Flip-flops with clock enable and asynchronous clear.

The DELAYF step direction and the IDDRX2F word alignment follow the ECP5
high-speed I/O documentation as understood here and have not been checked on
silicon. The fronthaul receiver does not use ALIGNWD.
