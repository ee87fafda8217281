# Four RTL repairs and their place and route

Commit 8014a96 carries four repairs of the RTL of release 1.1, the tests that
show each defect, and the committed seed moved to 4. Its release run is
runs/release-1.2.md. This record holds the runs that led there.

## Repairs and their tests

| Defect | Repair | Whole-chip tests (short suite) | On the RTL of 3a1e3c2 |
|---|---|---|---|
| A slot whose lane frame ends short of a full write burst stays open until more words reach that lane | The lane FIFOs mark every word that is not data and carry a Gray count of the marks beside the write pointer. A lane in its frame gets its last, partial burst when a mark is in its FIFO (rd_marked). A lane that holds its end word counts as ended for another lane's SOF | top_lane_end_few_bins (N = 5), top_lane_end_short_lane (N = 22, one lane 20 blocks short), top_lane_end_abort (N = 20, one invalid sync header), top_lane_end_overflow (N = 36, lane FIFO overflow, then three slots back to back) | all four fail: the slot is not closed 20.9 to 21.4 us after its last lane frame; slot 42, sent whole, comes with flags 5 |
| Capture stops for good once a disabled core has dropped a full ring of replayed slots | With CORE_CTRL bit 0 clear the unpacker stops at the slot boundary and leaves the header in the replay FIFO, so stored slots keep their entries until the core takes them | top_core_off_ring (682 slots of 0 bins with the core disabled, then 16-bin slots after the enable) | fails: 0 of 2 new slots reported 1,651 us after the enable, BRIDGE_STATUS 0x60155 |
| RX_HEADER_ERRORS counts errors on a clean link at the end of a training | A lane counts header errors only once it has shown 32 valid headers in a row after trained rose | top_rx_retrain (12 trainings at -100 ppm, skews 0.0625 to 3.625 bit times) | fails: trainings 4, 5 and 11 leave 0 0 0 1, 0 4 0 1 and 0 4 0 3 |
| A clk_rpt reset just after a release request hands the bridge ring index 0 | rel_index has no reset and keeps the last index sent; the crossing row names the one block that samples it | top_release_reset (resets swept from 155 to 1,158 ns after 100 SLOT frames, 3 ns apart across the handshake) | fails: RELEASE_ERRORS 4, at resets 428 to 435 ns after the frame start |

The failures on the old RTL were seen in the worktrees where the tests were
written. On commit 1be0e17, `make test` passed 17 of 18 stages (41 of 41
short tests, 439 s); crossings-pack failed on the rel_index row, whose source
line the join rule had moved, and passed once the row followed it. The unit
benches: tb-bridge 90 of 90 (with the new short_frame case), tb-fh 64 of 64
(60 of 64 on the old RTL, the new retraining checks failing), tb-core 100 of
100 (with core2_pause_n16, which fails on the old RTL).

The first version of the short-frame repair did not pass top_lane_end_overflow:
slot B+2 was lost and B+3 came with flags 5 and a gap. Lanes 0 and 1, which had
missed B+1, sent B+2's SOF one block after lanes 2 and 3 ended B+1, while lanes
2 and 3's last burst of B+1 was still being written. No lane had ended by the
control path's count, so lanes 0 and 1 joined B+1 with B+2's frame, B+1 stayed
open until their EOF, and lanes 2 and 3 overflowed behind B+2's SOF. A lane in
its frame whose end word is in its FIFO now counts as ended for the join, and
the slot-ring model's writer takes the same rule. `make model-murphi`,
`make model-murphi-plant` and `make model-murphi-liveness` pass on it; the ring
runs take 15 to 21 s, the pipeline 61 s.

## Place and route

`make pnr-seeds` from a `git archive` copy of each commit, four seeds side by
side. Fmax in MHz against the target; bold is a miss.

| Commit | Seed | clk_fh (150) | clk_sdram (143) | usb_clk (100) | clk_core (50) | clk_rpt (150) | Every clock |
|---|---|---|---|---|---|---|---|
| 9b768c8 | 1 | 155.3 | **133.2** | 121.0 | 77.3 | 159.6 | no |
| | 2 | **149.8** | **138.3** | 128.0 | 71.2 | 151.0 | no |
| | 3 | 174.0 | **131.4** | 134.3 | 79.3 | 166.8 | no |
| | 4 | 171.1 | **139.0** | 118.4 | 79.0 | 170.0 | no |
| 4c4d5d4 | 1 | 193.0 | **137.0** | 116.4 | 77.4 | 164.5 | no |
| | 2 | 178.6 | **134.5** | 116.1 | 78.0 | 156.3 | no |
| | 4 | 196.9 | **140.3** | 122.9 | 79.8 | 154.7 | no |
| 1be0e17 | 1 | 201.1 | **141.3** | 127.3 | 79.4 | 151.7 | no |
| | 2 | 188.6 | 145.3 | 115.1 | 77.3 | 162.9 | yes |
| | 3 | 175.9 | **131.1** | 112.0 | 77.0 | 170.9 | no |
| | 4 | 174.0 | 152.8 | 124.1 | 79.2 | 163.6 | yes |

On 9b768c8 the worst clk_sdram path of seed 1 ran from lane FIFO 0's head word
through lane_ready and the mark pop into the subtraction and compare of
rd_marked, seven LUT levels, and the worst clk_fh path ended at the
synchronous clear of the write side's mark count:

```
| posedge $glbnet$clk_sdram | 7.51 | 1.66 | 5.85 | 7 | 1.88 | g_lane_fifo[0].u_fifo.out_word[0]_TRELLIS_FF_Q_68.Q (10,44) | u_bridge.u_ctrl.meta_wdata_..._TRELLIS_FF_DI....DI (4,55) |
| posedge $glbnet$clk_fh | 6.44 | 1.58 | 4.86 | 5 | 1.41 | g_lane_fifo[1].u_fifo.u_ram.wr_en_TRELLIS_FF_DI.Q (6,54) | g_lane_fifo[1].u_fifo.g_marks.wr_marks_gray_TRELLIS_FF_Q_8.LSR (4,40) |
```

Commit 0f3a8e9 registered the difference and rd_marked, cleared the mark count
from a flop of its own, and took rd_marked into bridge_ctrl through one more
register. clk_sdram endpoints deeper than five LUT levels (`flow/logic_depth.py`
on the synthesized netlist): 8 on 3a1e3c2 (deepest 7), 23 on 9b768c8
(deepest 7), 9 on 4c4d5d4 (deepest 6) and 18 on d121626 (deepest 6, 9 of them
in bridge_top.sv), where the join rule changed the netlist again. clk_fh has
none over five.
Seed 3 of 4c4d5d4 was stopped during routing, when the join rule changed the
RTL again.

On 1be0e17 the misses are routing: seed 1's worst clk_sdram path is three
hops to the write data register's clock enable with 6.3 ns of routing, and
seed 3's is lane FIFO 0's read-ahead address, four LUTs between tiles (2,51)
and (8,46):

```
ERROR: Max frequency for clock             '$glbnet$clk_sdram': 141.28 MHz (FAIL at 143.00 MHz)
ERROR: Max frequency for clock             '$glbnet$clk_sdram': 131.10 MHz (FAIL at 143.00 MHz)
```

Seeds 2 and 4 meet every clock with hold (worst hold slack 0.359 ns on all
four), so seed 4, with the widest clk_sdram margin, is the committed seed from
8014a96 on. On seed 4's run, io-budget-check (after the specification's SDRAM
rows took its figures), crossings (647 pins in 35 rows), io-regs, hold-plant
and lvds-termination-full pass. The release run of 8014a96 repeats these
runs from a clean clone.

## Out of context

`make bridge-ooc-seeds`, `make host-ooc-seeds` and `make fh-ooc` on seeds 1 to
3, on the RTL of 8014a96, in MHz:

| Unit | Target | Seed 1 | Seed 2 | Seed 3 | Before (release 1.1 RTL) |
|---|---|---|---|---|---|
| bridge_ctrl | 190 | 220.2 | 224.8 | 224.0 | 224.0, 217.0, 214.5 (3a1e3c2, same seeds) |
| report_link | 200 | 329.3 | 321.4 | 293.3 | 330.9 on seed 1 |
| host_top (unchanged) | 133 | 275.0 | 257.4 | 293.4 | 275.0 on seed 1 |
| fh_rx_core | 200 | 254.1 | 263.8 | 258.0 | 260.8, 263.6, 263.0 |

## Not checked

The lane FIFO's own bench (tb/lib) runs with MARKS = 0, so the mark logic is
covered by the bridge bench, the whole-chip tests and the two simulation
checks only. Whether the device starts rel_index at 0 rests on configuration
loading REGSET; no device was loaded. Seeds 1 and 3 were not rerouted.
