Core front end
==============

The core front end turns the replay stream into per-beam accumulators. The
unpacker finds each slot in the stream and splits it into samples, the root
generator and the correlator multiply every sample by the conjugate
Zadoff-Chu reference, and the broadcast tree hands each correlated sample to 32
beam lanes. Each lane multiplies it by its weight for the current antenna and
adds the product into its accumulator bank. Everything runs on clk_core at one
sample per cycle, and any cycle may be a bubble.

.. list-table:: Instances
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - u_regs
     - core_regs
     - core registers, event counters, trace window
   * - u_unpack
     - core_unpack
     - header search, slot sequencing, bank handshake, sample unpacking
   * - u_corr
     - core_correlator
     - u_root (core_rootgen), three-multiplier product, rounding, y_sum
   * - u_lanes
     - core_lanes
     - u_weights (core_weights), u_bcast (core_broadcast),
       g_lane[0..31].u_lane (core_lane), drain selector, bank_full
   * - u_back
     - core_back
     - IFFT, profile, peak search and merge (doc/units/core-back.rst)

Core ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - clk, rst_n
     - in
     - clk_core and its reset from lib_reset_sync
   * - rp_valid, rp_ready, rp_data[32:0]
     - in, out, in
     - replay FIFO read side, first-word fall-through, bit 32 is hdr
   * - rf_valid, rf_ready, rf_data[32:0]
     - out, in, out
     - report FIFO write side, bit 32 marks W0 of a record
   * - reg_req, reg_we, reg_addr[15:0], reg_wdata[31:0]
     - in
     - local register port from rb_target
   * - reg_ack, reg_rdata[31:0]
     - out
     - answer, one cycle after reg_req for core addresses
   * - trc_req, trc_we, trc_addr[15:0], trc_wdata[31:0]
     - out
     - the register port for 0x8000 to 0xFFFF, passed on unchanged
   * - trc_ack, trc_rdata[31:0]
     - in
     - the trace unit's answer, passed back as reg_ack and reg_rdata
   * - core_running
     - out
     - high while the unpacker is inside a slot, from H1 to the slot's last
       word

Unpacker
--------

The unpacker reads the replay FIFO one entry per cycle. It waits in its header
state until it sees two header entries in a row, takes them as H0 and H1 and
builds the occasion descriptor from them. A data word after H0 sends it back to
the header state, and every data word seen there is dropped. With CORE_CTRL
bit 0 low the header state holds rp_ready low while a header entry is at the
FIFO head, so the core stops at a slot boundary and takes that header once the
bit is set. The replay FIFO fills and the bridge's replay waits on it, so the
held slots keep their ring entries and no SLOT record goes missing. The lock
flag stays set during the hold.

For each occasion the unpacker waits until three things hold, then starts it:
its lane bank is free, the weight store holds antenna 0 of that occasion, and
the root generator has finished deriving its constants from ZC_OCC0 and
ZC_OCC1. The start pulse (occ_start) carries the descriptor with the occasion
bit and the active weight set index. The bank stays busy from the start until
core_back returns bank_free for it, so a bank is never filled while it is
drained.

Three words give four samples. Word w0 gives sample 0 from bits 23:0, sample 1
joins w0[31:24] with w1[15:0], sample 2 joins w1[31:16] with w2[7:0], and
sample 3 is w2[31:8]. The unpacker reads in three cycles out of four and sends
a sample in every cycle in which it has one, so a stalled FIFO only makes
bubbles. Each sample carries its occasion, antenna (16L + i), bin, a first flag
on bin 0 and a last flag on antenna 63, bin N-1.

Bin count rule
~~~~~~~~~~~~~~

When N in H0 is outside 16 to 251 the unpacker reads and drops 96 N' words,
with N' the count clamped to 16 or 251. It then waits until both lane banks are
free, so the record follows every occasion already in the lanes, and until
skip_ready shows room in the back end's event queue, holding the replay stream
meanwhile. Then it pulses skip_valid. skip_desc is the slot's descriptor with the occasion bit set, the
damaged flag set, the bin count as received and the active weight set index.

Abort
~~~~~

A header entry that arrives while the unpacker waits to start an occasion,
unpacks one, or skips a slot aborts the slot and increments SLOTS_ABORTED. The
header is left in the FIFO and becomes H0 of the next slot. The unpacker then
waits 32 cycles, so the aborted samples have passed the lanes' weight registers,
frees the bank of the occasion it was filling and restarts the weight store at
antenna 0 of occasion 0. The aborted occasion never raises bank_full.

Root generator and correlator
-----------------------------

The root generator derives R and u mod N_ZC for each occasion with one
lib_divider, R first, whenever ZC_OCC0 or ZC_OCC1 differs from the value it
last derived from and once after reset. This takes about 55 cycles per occasion, and
the unpacker does not start an occasion in the meantime. Each occasion copies
its derived constants into a working set when it starts, so a write to ZC_OCC0
or ZC_OCC1 takes effect at the next start of that occasion. Using u mod N_ZC in
the q recursion gives the same sequence as the specification's form and keeps
every sum below 2 N_ZC, so one conditional subtraction reduces it.

The product p R is formed modulo 2\ :sup:`24` from two four-bit halves of p.
Only bits 23:14 of p R + 2\ :sup:`13` are needed for theta, and these do not
depend on the bits above 23. The table is read through lib_rom from
rtl/gen/zc_table.hex.

.. list-table:: Correlator pipeline (cycles after the unpacker's output)
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - phase index p
   * - 2
     - partial products of p R
   * - 3
     - theta
   * - 4
     - table read
   * - 5
     - c and s registered
   * - 6
     - a + b, s - c, c + s
   * - 7
     - k1, k2, k3
   * - 8
     - rounding and saturation to 16 bits
   * - 9
     - y_re, y_im and y_sum at the u_corr outputs

u_corr's tag outputs are y_valid, y_occ, y_antenna[5:0], y_bin[7:0], y_first
(bin 0) and y_last (last sample of the occasion).

Weight store
------------

Each copy of the weights is four lib_ram_1clk of 512 x 32, one per group of
eight lanes. A word at address {b[2:0], a} holds wi in bits 31:16 and wr in bits
15:0, as the host writes it. The host always writes the copy that is not being
read (the shadow), and the loader always reads the other (the active copy).

When the first sample of antenna a reaches the broadcast root, the loader reads
the eight weights of antenna a + 1 in each group, beam 7 first, forms
wd = wi - wr and ws = wr + wi, and shifts them into the lanes' next registers
through four chains of eight lanes. The chains shift in cycles 3 to 10 after
the root, and the lanes copy next into active as the boundary sample enters
their input register, in cycle 2. The next boundary is at least 16 cycles
later, so the shortest occasion of 16 bins leaves six cycles of margin. After
antenna 63 the loader preloads antenna 0 of the other occasion and then holds
it until that occasion starts.

Commit
~~~~~~

Writing WEIGHT_CTRL with bit 0 set marks the shadow copy for use and sets the
index that it will report. The copies are swapped, and WEIGHT_STATUS takes the
new index, when the loader starts a preload of antenna 0 of occasion 0. This
happens after antenna 63 of occasion 1, and again at once when a commit arrives
while the loader holds antenna 0 of an occasion 0 that has not started. A
commit therefore applies to the first slot whose occasion 0 starts after it.
The unpacker does not start an occasion 0 while a commit is pending. Writing 0
to bit 0 does not cancel a pending commit.

Note that after the swap the shadow copy holds the set that was active before,
so you must write all 2,048 weights of the new set before every commit.

Broadcast tree
--------------

The correlated sample, the bin and a tag (valid, bank, first, antenna 0) form a
61-bit word. It is registered once at the root, four times in the middle (one
copy per group of eight lanes) and 32 times at the leaves. Every replica is a
separate always block with a keep attribute, because synthesis merges identical
registers otherwise. Each lane registers its leaf once more before the
multipliers, so the 1 to 4 to 32 tree is followed by a local register.

Beam lanes
----------

.. list-table:: Lane pipeline (cycles after the broadcast root)
   :header-rows: 1

   * - Cycle
     - Step
   * - 3
     - lane input register, active weights
   * - 4
     - m1, m2, m3 registered, bank read at the bin address
   * - 5
     - t_re, t_im registered
   * - 6
     - accumulator (t for antenna 0, otherwise saturated sum), written
   * - 7
     - bank_full for the last sample of an occasion

A bin address is read in cycle 4 and written in cycle 6. It comes back one
antenna later, at least 16 cycles on, so the read always sees the previous
antenna's write. Bank A takes occasion 0 and bank B occasion 1, each a
lib_ram_1clk of 512 x 36 holding {re[17:0], im[17:0]} at address {0, bin}.

The drain port shares each bank's read port with the accumulate loop. A request
is registered, decoded into a one-hot lane select and fanned out through four
middle registers to a register per lane. The selected lane reads its bank,
zeroes its output unless selected, and an OR tree of 32 to 8 to 2 to 1 with a
register at each level forms the result.

.. list-table:: Drain timing
   :header-rows: 1

   * - Figure
     - Value
   * - latency from drain_valid to drain_out_valid
     - 8 cycles
   * - requests
     - one per cycle, in any order of beam and bin
   * - bank_full to the first request that sees the written data
     - 0 cycles

Placement
~~~~~~~~~

Left to itself, nextpnr places the three multipliers and two block RAMs of a
lane in unrelated parts of the die, and routing then stalls. Each lane is
therefore held in a placement region between a multiplier row and the block
RAM row above it. ``make corefront-regions`` writes the pre-place script that
sets the regions (build/corefront/ooc/lane_regions.py) for the out-of-context
runs. It finds the lane cells by the ``u_lanes.g_lane[N].`` part of their
names. The run record is runs/ooc-lanes.md. The whole design does not use
these regions; flow/floorplan.py binds each lane's multipliers and block RAMs
instead (doc/floorplan.rst).

Core registers
--------------

Every core register resets to the value in the register map, which is 0 for
all but DELAY_RULES (0x0000_0201) and FLOOR_CTRL (0x0000_0801). In particular
CORE_CTRL bit 0 is low after a reset, so after a reset of clk_core you must
restore ZC_OCC0, ZC_OCC1, THRESHOLD, SIDELOBE_RATIO and the weights before you
set it. Slots replayed in the meantime wait in the replay FIFO. The weight
memories are not cleared by a reset.
A local address answers one cycle after reg_req. Addresses in 0x2000 to 0x7FFF
that are not listed in the interface document, and reads of the WEIGHTS window,
return 0.

Verification
------------

A development testbench fed replay streams written by the bit-exact model
(python3 -m model run) into prach_core, with the FIFO's valid dropped at random
in 0 to 30 % of cycles, and compared the correlator output, every drained
accumulator and, with core_back in place, the report records, as text, with the
model's corr.hex, lanes.hex and reports.hex. Everything matched on these cases:

- three slots of 16 bins,
- two slots of 251 and 200 bins with strong users that saturate the
  accumulators,
- five slots of 16 to 37 bins with a new weight set committed before the fourth
  slot,
- copies of that stream with junk ahead of the first header, with slots of 5
  and 252 bins inserted, and with a slot cut short in occasion 0 or in
  occasion 1, the aborted occasions left out of the comparison,
- a reset of clk_core in the middle of occasion 0, followed by the registers
  written again and the stream replayed from that slot's header.

A rounding constant changed in a copy of core_lane made the comparison fail.
core_lane flags in simulation any cycle in which a bank is read at the bin it
writes, and a copy that read the write address tripped it. ``make
corefront-replicas`` checks in the synthesized lanes that every root bit feeds
four middle registers and every middle bit eight leaf registers.

These were not run: ZC_OCC writes in mid-traffic and N_ZC outside 17 to 251.
