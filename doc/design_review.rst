Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Every finding below comes with the case that shows
it. The fix is part of the specification, and the last column names the test or
run that covers it. R14 to R17 come from the same review of the later change
(a second candidate per beam and a floor averaged over two slots), and R18 was
found by that change's statistics. The tests named here are targets of make (tb-bridge,
tb-bridge-full, tb-fh) or cases of the top-level suite (top_*) and the core
bench.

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
     - tb-bridge-full: eight full-size slots at 251 bins through an SDRAM model whose bursts wrap inside the row, 192,768 replayed words compared, 0 bursts over a row end (and the row-end assertion in bridge_ctrl); the same bench with 3,012-word regions flags 36 row-end crossings
   * - R2
     - high
     - The receiver restarting ECLKSYNCB and CLKDIVF from clk_fh stops its own clock when it asserts STOP or RST, so it never relocks.
     - Clock-loss monitor and relock sequencer in clk_sdram. The clk_fh reset is released only after clk_fh toggles again.
     - tb-fh: clock removal and return with ECLKSYNCB and CLKDIVF models honouring STOP and RST, good frames 1.43 slots after the return (limit 20) at +-100 ppm; top_clock_loss: the same on the whole chip, affected slots flagged
   * - R3
     - high
     - With no radio at power-up, a host read of a register in clk_fh never gets an acknowledge and blocks every later access.
     - Receiver registers in clk_sdram. The register bus master times out with an error status.
     - top_no_radio: power-up with no radio clock, every register domain read, receiver registers read during the relock
   * - R4
     - high
     - A clk_core reset at sample 10,000 of slot 5 fakes a consumed-slot edge, loses the replay burst in flight and leaves the core misaligned.
     - Two slot header words in the replay stream, a bridge flush and rewind on a core reset, the replayed flag, a four-phase register handshake. The consumed-slot count itself was replaced, see R9 and R10.
     - top_reset_core: clk_core held in reset mid-slot, later slots compared with the model, none lost, rewound slots carry the replayed flag, a read raised during the reset completes as the reset ends; top_reset_fh, top_reset_sdram, top_reset_rpt and top_reset_host do the same for the other domains
   * - R5
     - medium
     - A weight update swapped at the slot boundary misses antenna 0, which is preloaded during antenna 63 of the previous slot.
     - The store switches its read copy when it starts the preload of antenna 0 of occasion 0, and the set index travels into the reports.
     - top_weight_swap and the core bench case weight_swap: a new set written and committed mid-traffic, the first slot after the switch matches the model with the new set and carries its index
   * - R6
     - medium
     - A 20 dB user between beams b and b+1 peaks 18 dB over the noise in the sidelobe of beam b-2, which is not adjacent, so it is reported twice.
     - Each candidate is compared with the strongest at its delay in every beam (the sidelobe rule). The sign is fixed by R13.
     - stats-users (runs/stats-users.md): 11 duplicates in 64,863 detected users, 0.017 %, SNR up to 20 dB; the core bench case strong_between_beams
   * - R7
     - medium
     - During a frame the lanes write 2.133 Gb/s, which with 1.2 Gb/s of replay is 72.9 % of the raw 4.571 Gb/s, above the 70 % figure for 0.362 ms per slot.
     - Write priority, a replay FIFO of 2,048 words, the efficiency and every queue depth derived in the specification.
     - tb-bridge-full: at full rate 69.1 % of SDRAM cycles carry data, replay FIFO high water 2,030 of 2,048, lane FIFO 97 of 512, longest core stall 2 cycles; throttled to 70 %, lane FIFO 110 and longest core stall 5 cycles, no overflow. Whole chip: tb-top-stream with the SDRAM throttled and tb-top-burst (runs/full-length.md)
   * - R8
     - medium
     - With only the SDRAM clock output shifted and read data captured on clk_sdram, the write and read windows overlap by about 1.0 ns at 143 MHz before PLL jitter and skew.
     - Read data is captured in the I/O registers on a separate PLL A phase and re-registered into clk_sdram.
     - SDRAM budget in the specification on the routed figures of commit 62e2a99, seed 1 (make io-timing, checked against the document by make io-budget-check). Command margins 3.03 ns setup and 0.67 ns hold. Write data leaves from fabric flops, because an ECP5 I/O cell has one clock, and reaches its pads 1.091 to 2.018 ns after PLL A's output, for 1.76 ns setup and 1.01 ns hold. The read capture at 14/32 had 0.03 ns of setup before jitter and -0.12 ns after it on the routed figures of commit 3d1f3e4, because the routed clock delay is the same on the SDRAM clock output and the capture registers, so the capture phase moved to 20/32: 1.19 ns of setup and 1.51 ns of hold after jitter, 1.04 ns left for the re-register into clk_sdram (tb-bridge passes with READ_LATENCY 7 at both phases). make io-regs (flow/check_io_regs.py) on the whole design finds every SDRAM pin's I/O-cell register on its clock, and the dq output nets at 1.16 to 1.78 ns on commit 64ca41a (runs/pnr-full.md) and 1.16 to 1.87 ns on commit 62e2a99, seed 1 (runs/pnr-closure.md)
   * - R9
     - high
     - The core has consumed 5 slots (Gray 0111) when clk_core is reset alone. The asynchronous clear changes three bits at once, so clk_sdram can sample 0101 or 0100 and rewind past slots 6 and 7. A clean clear to 0 also reads as many slots consumed.
     - No count crosses from clk_core. The report link returns each released ring index by a four-phase request whose index is held stable, and the bridge takes only an index inside its occupied range.
     - tb-bridge: a release of entry 300 with the ring empty is ignored and counted; top_reset_core: no slot lost; the Murphi ring model (model/murphi/slot_ring.m) under clk_core and clk_rpt resets
   * - R10
     - high
     - A slot counted as consumed when its last sample is taken loses occasion 1's reports when clk_core is reset during the drain, and the report FIFO reset loses records that clk_rpt has not sent.
     - The SLOT record is written for every slot and is its end marker. The ring entry is released only after the report link has sent it.
     - top_reset_core: the reset falls while slots are being processed and their records queued, and the unreleased slots come back with the replayed flag
   * - R11
     - high
     - A read of register A in a domain in reset times out. The master drops the request and starts a write to B, and the late acknowledge for A completes B's write, which never happened.
     - After a timeout the master keeps request, address and data until the target finishes the handshake and answers every new access to that target with an error. A timed-out write can still take effect.
     - top_bus_timeout: a read of a domain held in reset times out with an error, later accesses to that target fail at once with the busy error, and the late acknowledge completes the access it belongs to
   * - R12
     - medium
     - A radio loss during slot 100 leaves its peak below threshold, so no record carries the damaged flag, and slots 101 to 108 never arrive and leave no trace in the report stream.
     - A SLOT record for every processed slot, with or without users, and the missed range (first slot and count) in the SLOT record of the next stored slot.
     - top_clock_loss and top_reset_fh: a SLOT record for every processed slot, the slot in progress damaged, the missed range in the next stored slot's SLOT record
   * - R13
     - medium
     - With a peak sidelobe of 30 dB and a margin of 3 dB the plan drops a candidate only when it is more than 33 dB weaker, so a sidelobe 31 dB below the main lobe is reported as a second user, and a larger margin keeps more of them.
     - A candidate is dropped when it is weaker than the strongest at its delay by more than the sidelobe suppression minus the margin (27 dB here). SIDELOBE_RATIO is the linear form of that difference.
     - model test test_sidelobe_rule_drops_31_db_and_keeps_26_db (S = 30 dB, G = 3 dB); the core bench case strong_between_beams
   * - R14
     - high
     - The floor is the mean of all 256 cells, and a user with peak P adds P / N to it. At N = 16 the false-alarm target needs THRESHOLD of at least 8.6 times a two-slot floor, so P2 > T needs P2 > P1 and a second user is never reported. A 30 dB user in the previous slot raises the averaged floor to about 32 times the noise and blinds the beam by about 10 dB for a slot.
     - The floor is formed on the natural-order scan from the cells whose circular distance from the first candidate is more than the guard, scaled by the number kept, in 1/16 LSB. Both candidates are tested at the end of the scan, and that floor is stored for the next slot and reported. The cells around the second candidate are not left out, because the second candidate is known only at the end of the scan. A second user of similar power therefore still lifts its own beam's floor by about 16 P2 / 223 at N = 16, and the statistics report how often it is found.
     - model tests test_floor.py (the R14 two-slot case and the guard edge); core bench core2_strong_then_weak_n16 and core2_two_users_n16; model_floor_two_slots_n64; runs/stats-points.md (first and second user of a pair found)
   * - R15
     - high
     - With one-cell windows at N = 16, noise moves a broad main lobe's peak cell by two or more cells, so a far sidelobe escapes the sidelobe rule and one user midway between beams is reported twice (release 1.0 measured 1.86 % duplicates at N = 16). At guard 1 and window 1, cells 100 and 102 of beam 5 both group with cell 101 of beam 6.
     - The window W follows N in the sidelobe rule and grouping, and the guard is at least twice the window. DELAY_RULES refuses a setting that breaks this or a window outside 1 to 8, keeps its value and sets its refused bit. The plan's window of 64 / N still gave 2.5 % duplicates at N = 16 in the statistics, so W(N) is 128 / N (8 at N = 16).
     - top2_core_registers (refused settings, reset values, first-cycle access after a clk_core reset); model tests of W(N), G(N) and the DELAY_RULES range; core bench core2_adjacent_second_n32 and core2_guard_edge_n251; duplicates at the twelve points of runs/stats-points.md
   * - R16
     - medium
     - A per-cell table of 256 x 24-bit powers in distributed RAM costs 600 to 800 LUTs with its read mux, more than the tenth (about 460 LUTs) that the merge may grow, and a copy written as candidates arrive needs a second copy at N = 16.
     - The table holds a valid bit and a 6-bit entry index per cell in the unused words 256 to 511 of the merge's own candidate store, cleared and built at the start of each merge, so one copy serves. The fraction division stops after eight steps. The merge grew from 1,483 to 1,731 LUT4 equivalents with the hierarchy kept, inside its tenth; the profile unit grew from 455 to 1,146, above its tenth of about 520 (README known issues).
     - core bench core2_merge_load_n16: 64 candidates and 64 users at N = 16 and W = 8, the merge ends 14,205 cycles after the occasion starts against 16,383; make tb-merge (worst case 5,452 cycles); doc/units/core-back.rst, "Budget of the change"
   * - R17
     - low
     - SECOND_RATIO = 0 was said to give release 1.0 exactly, but the two-slot floor, the floor's fraction bits and the new scaling are always on: with floors of 9.2 and 10.6 LSB and THRESHOLD 12.6, release 1.0 gives T = 126 and the change T = 124.7, so a cell of 125 becomes a candidate.
     - FLOOR_CTRL has an AVERAGE bit, and the power shift can be set by hand. Only the candidate and merge rules of release 1.0 return with SECOND_RATIO 0, AVERAGE clear, W = 1, G = 2 and s = 8, and release 1.0's reports are not used as expected values.
     - model tests of each switch and of the release 1.0 settings (test_candidates.py, test_floor.py); core bench core2_floor_off_n16 and core2_manual_rules_n64; every bench takes its expected values from the changed model
   * - R18
     - medium
     - Found by the statistics of the change, not by the review. Two users in beam 21, 20.9 and 13.4 dB, 8 cells apart at N = 64: the weaker one fails the ratio test in its own beam and is no candidate there, but in far beams both users appear through sidelobes at the same relative level, the noise passes the ratio test, and its sidelobe is reported as a rank-1 user in five far beams. No register setting removed it.
     - A second local maximum that fails only the ratio test is kept as a suppressor. It takes part in the sidelobe rule and grouping as a candidate does and is never reported or counted. In the statistics harness at N = 64, sigma 26, duplicates fell from 52 of 4,108 detected users to 21 of 4,082.
     - core bench core2_suppressor_n64 (far-beam entries dropped by a suppressor, 13 suppressors neither reported nor counted); model tests of the suppressor; make tb-merge case suppress; runs/stats-points.md
