Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Every finding below comes with the case that shows
it. The fix is part of the specification, and the last column names the test or
run that covers it. A test marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - Lane regions at 6,024-word steps make a 64-word full-page burst cross column 511 and wrap inside its row, so lane 1's second burst overwrites lane 0's words 5,632 to 5,639 after the CRC check.
     - Lane regions padded to 3,072 words (6 rows), slots to 24,576 words, 341 slots in the ring. Bursts start at multiples of 64 inside a region.
     - planned: bridge testbench with a wrapping SDRAM model at 251 bins, replay compared, assertion that no burst crosses a row
   * - R2
     - high
     - The receiver restarting ECLKSYNCB and CLKDIVF from clk_fh stops its own clock when it asserts STOP or RST, so it never relocks.
     - Clock-loss monitor and relock sequencer in clk_sdram. The clk_fh reset is released only after clk_fh toggles again.
     - planned: top-level clock removal and return with STOP and RST honoured by the primitive models, relock time in slots against 20
   * - R3
     - high
     - With no radio at power-up, a host read of a register in clk_fh never gets an acknowledge and blocks every later access.
     - Receiver registers in clk_sdram. The register bus master times out with an error status.
     - planned: top-level power-up without radio, every register domain read, receiver accessed during relock
   * - R4
     - high
     - A clk_core reset at sample 10,000 of slot 5 fakes a consumed-slot edge, loses the replay burst in flight and leaves the core misaligned.
     - Two slot header words in the replay stream, a bridge flush and rewind on a core reset, the replayed flag, a four-phase register handshake. The consumed-slot count itself was replaced, see R9 and R10.
     - planned: top-level clk_core reset mid-slot, later slots compared, none lost, replayed flag, access right after the reset
   * - R5
     - medium
     - A weight update swapped at the slot boundary misses antenna 0, which is preloaded during antenna 63 of the previous slot.
     - The store switches its read copy when it starts the preload of antenna 0 of occasion 0, and the set index travels into the reports.
     - planned: top-level weight set written mid-traffic, first slot after the switch compared with the new set
   * - R6
     - medium
     - A 20 dB user between beams b and b+1 peaks 18 dB over the noise in the sidelobe of beam b-2, which is not adjacent, so it is reported twice.
     - Each candidate is compared with the strongest at its delay in every beam (the sidelobe rule). The sign is fixed by R13.
     - planned: duplicate statistics up to 20 dB from the model; RTL core test with a strong user between beams
   * - R7
     - medium
     - During a frame the lanes write 2.133 Gb/s, which with 1.2 Gb/s of replay is 72.9 % of the raw 4.571 Gb/s, above the 70 % figure for 0.362 ms per slot.
     - Write priority, a replay FIFO of 2,048 words, the efficiency and every queue depth derived in the specification.
     - planned: bridge run at full rate and with the SDRAM model throttled to 70 %, high-water marks reported
   * - R8
     - medium
     - With only the SDRAM clock output shifted and read data captured on clk_sdram, the write and read windows overlap by about 1.0 ns at 143 MHz before PLL jitter and skew.
     - Read data is captured in the I/O registers on a separate PLL A phase and re-registered into clk_sdram.
     - planned: SDRAM timing budget in the specification; routed check that every SDRAM data pin uses its I/O register
   * - R9
     - high
     - The core has consumed 5 slots (Gray 0111) when clk_core is reset alone. The asynchronous clear changes three bits at once, so clk_sdram can sample 0101 or 0100 and rewind past slots 6 and 7. A clean clear to 0 also reads as many slots consumed.
     - No count crosses from clk_core. The report link returns each released ring index by a four-phase request whose index is held stable, and the bridge takes only an index inside its occupied range.
     - planned: bridge test with releases outside the range; top-level clk_core reset mid-slot with no slot lost
   * - R10
     - high
     - A slot counted as consumed when its last sample is taken loses occasion 1's reports when clk_core is reset during the drain, and the report FIFO reset loses records that clk_rpt has not sent.
     - The SLOT record is written for every slot and is its end marker. The ring entry is released only after the report link has sent it.
     - planned: top-level clk_core reset while a slot's records are queued; the slot is replayed with the replayed flag
   * - R11
     - high
     - A read of register A in a domain in reset times out. The master drops the request and starts a write to B, and the late acknowledge for A completes B's write, which never happened.
     - After a timeout the master keeps request, address and data until the target finishes the handshake and answers every new access to that target with an error. A timed-out write can still take effect.
     - planned: top-level read of a domain held in reset, then a write elsewhere in that domain, checked
   * - R12
     - medium
     - A radio loss during slot 100 leaves its peak below threshold, so no record carries the damaged flag, and slots 101 to 108 never arrive and leave no trace in the report stream.
     - A SLOT record for every processed slot, with or without users, and the missed range (first slot and count) in the SLOT record of the next stored slot.
     - planned: top-level clock removal, SLOT records with the damaged and gap flags compared with the model
   * - R13
     - medium
     - With a peak sidelobe of 30 dB and a margin of 3 dB the plan drops a candidate only when it is more than 33 dB weaker, so a sidelobe 31 dB below the main lobe is reported as a second user, and a larger margin keeps more of them.
     - A candidate is dropped when it is weaker than the strongest at its delay by more than the sidelobe suppression minus the margin (27 dB here). SIDELOBE_RATIO is the linear form of that difference.
     - planned: model unit test of the rule at 31 and 26 dB; RTL core test with a strong user between beams
