Floorplan
=========

Every block RAM (DP16KD) and multiplier (MULT18X18D) of prach_top is bound to
a site before placement, and the flip-flops of the units that serve an I/O
bank are held in rectangular regions beside that bank. nextpnr's static
placer then places the remaining logic around them, and router2 routes the
result. flow/floorplan.py holds every rule and is run by flow/pnr.sh as
nextpnr's ``--pre-place`` script. The tables at the end of this document are
written from that script and from the sites that it binds, so they change
only when the floorplan or the netlist changes.

Coordinates are nextpnr's tile coordinates of the LFE5U-85F. x runs from 0 at
the left pins to 126 at the right pins, and y from 0 at the top pins to 95 at
the bottom pins. Logic tiles occupy x 1 to 124 and y 1 to 93.

Device rows
-----------

The hard blocks sit in rows that cross the whole die. Each row is cut into
13 blocks of nine columns with four sites each, so a block holds four
multipliers or four block RAMs.

.. list-table::
   :header-rows: 1

   * - Row (y)
     - Kind
     - Used by
   * - 10, 34, 58
     - MULT18X18D
     - lanes, then correlator, unpacker and back end in the free sites
   * - 22, 46, 70
     - DP16KD
     - lane accumulator banks and weight store, then root table, bridge, FIFOs, host port and back end
   * - 82
     - DP16KD
     - trace memory and report FIFO

Beam lanes
----------

Lane l takes three multipliers (y_sum3, y_re3 and y_im3) of one block and its
two accumulator banks (u_bank_a, u_bank_b) in the same block of the RAM row
below. The lanes follow the weight chains through the multiplier rows: lanes
0 to 10 run left to right along y 10, lanes 11 to 21 run right to left along
y 34, and lanes 22 to 31 run left to right along y 58. A weight chain shifts
through eight consecutive lanes, so every link of a chain joins two
neighbouring blocks, and the turn at the end of a row stays short because the
next row starts at the same edge.

Each lane block has two RAM sites left over. The weight store feeds chain g
into lane 8g, so the active and shadow copies of weight group g are bound at
the spare sites of lane 8g. The broadcast tree from the correlator reaches
every lane block, and for that reason the correlator and unpacker are bound
near the middle of the die (50, 40) rather than beside the SDRAM.

Units beside their banks
------------------------

The pins in constraints/prach.lpf (listed in doc/pins.rst) set where each
I/O unit goes. The table gives the pin positions from the routed netlist of
runs/pnr-full.md.

.. list-table::
   :header-rows: 1

   * - Interface
     - Banks
     - Pin tiles
     - Units placed beside them
   * - fronthaul, LVDS at 2.5 V
     - 6
     - x 0, y 47 (clock) and y 53 to 83 (lanes)
     - receiver region, lane FIFOs, receiver control
   * - SDRAM, LVCMOS33
     - 7 and 0
     - x 0 to 4, y 0 to 44 (dq) and x 4 to 63, y 0 (commands, address)
     - bridge, replay FIFO, dq flop regions
   * - USB FIFO bridge, LVCMOS33
     - 1 and 2
     - x 69 to 121, y 0 (data) and x 126, y 11 to 29 (controls, LEDs)
     - host port region and its read buffer
   * - report link, LVDS at 2.5 V
     - 3
     - x 126, y 83 to 86
     - report region, report FIFO

The bridge and its replay FIFO are bound at the top left (8, 22 and 20, 22),
where the SDRAM command pins of bank 0 meet the dq pins of bank 7. The lane
FIFOs are bound on the left edge at y 46, between the fronthaul pins of
bank 6 below and the SDRAM pins above, because their write side runs on the
receiver's clk_fh and their read side on the bridge's clk_sdram. The receiver
control runs on clk_sdram, but it sends the receiver its controls and drives
the ECLKSYNCB stop and CLKDIVF reset. Its region (0, 36 to 45, 72) therefore
lies between the bridge and the receiver region, and overlaps the receiver
region by eleven rows.

The bridge region (0, 0 to 62, 72) holds every flip-flop of the bridge and of
the clk_sdram register target in the left half of the die, around the SDRAM
pins, the lane FIFOs and the replay FIFO. Without it the placer pulled the release synchronizer and part of the
controller's release logic towards the report link at the bottom right, and
clk_sdram's worst path ran 3.5 ns in one net from there back into the
controller (commit 78a88c8, seeds 1 to 3). The release request and its index
cross from clk_rpt, so only the crossing, which the crossing check bounds,
spans the die.

The host port is bound at the top right (118, 22) next to the USB pins of
banks 1 and 2. The report FIFO and the report region are at the bottom right
beside bank 3. The trace memory uses the bottom RAM row (y 82), which the
lanes leave free, and is bound from (92, 82) below the back end and left of
the report FIFO. The back end (IFFT, power, profile store, peak search and merge)
takes the free multiplier and RAM sites on the right of the rows, from
(112, 40).

Flip-flop regions
-----------------

Only flip-flops are held in regions. Their LUTs follow them during placement,
and no carry chain has to be legalized inside a region. A flip-flop goes
to the first region whose clock drives it, and otherwise to the first region
whose name pattern matches it. The report and host regions take every
flip-flop of clk_rpt and usb_clk, because some of their registers are named
after the nets that they drive into another unit and would escape a name
pattern.

An ECP5 I/O cell takes one clock, and the dq input register in the cell runs
on the read-capture phase of PLL A. Each dq pin therefore has a fabric output
flop and a fabric enable flop on clk_sdram. Both are held within five tiles
of their pin, in a region named after the pin's I/O cell.
The routed delay from these flops to the pads is checked by ``make io-regs``
against the write budget of the specification.

Placement picture
-----------------

runs/pnr-full-placement.png shows the routed placement of commit 64ca41a on
seed 1, drawn by flow/placement_png.py from that run's routed netlist
(``make pnr-report``). Every placed cell is one dot, coloured by unit: the
lanes (red) cover the die, the back end (green) is on the right, the bridge
(yellow) is at the top left, the receiver (blue) at the bottom left, the lane
FIFOs (magenta) and the receiver control (orange) between them, the report
link (pink) at the bottom right and the host port (teal) at the top right.
runs/pnr-full.md gives the timing of that run.

Checking the document
---------------------

``make floorplan-doc-check`` synthesizes the design if needed and runs
nextpnr with the pre-pack and pre-place scripts of flow/pnr.sh
(flow/promote_resets.py and flow/floorplan.py), followed by
flow/floorplan_sites.py. The last script writes every bound hard-block site to build/handoff/floorplan_sites.tsv
and ends nextpnr before placement, which takes about 25 seconds.
flow/floorplan_table.py then reads the rules from flow/floorplan.py as
literals, checks every lane site against its row, assigns every hard block to
the rule that bound it and writes the tables below. The check fails when a
hard block matches no rule, when a line of the site list is not understood,
or when the result differs from this document. After a change of the
floorplan or of a unit's memories, you copy build/handoff/floorplan.rst over
this file and review the difference.

The instance column of the last table is the part of a cell's name up to its
last ``u_`` component. Synthesis names a multiplier after a net beside it, so
the two squares of the power stage are listed under
``u_core.u_back.u_ifft.g_stage[3].u_bf2``, whose outputs they square.

The sites of a unit other than the lanes are taken nearest to its point in
the order of the sorted cell names, so a block RAM added to a unit can shift
the other sites of that unit. The regions are rectangles and do not follow
the hard blocks. The receiver region and the receiver control region overlap,
and the static placer's final legalization has stalled on some seeds with
narrower dq regions (see the README's known issues).

.. The tables below are generated by flow/floorplan_table.py from the rules in flow/floorplan.py and the sites that it binds in a pre-place run of nextpnr (make floorplan-doc-check). Do not edit them by hand.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Rectangle (x0, y0 to x1, y1)
     - Clock
     - Name pattern
   * - report
     - 90, 66 to 125, 94
     - ``clk_rpt``
     - ``^(u_report_link|u_rpt_target)\.``
   * - host
     - 80, 0 to 125, 26
     - ``usb_clk``
     - ``^u_host\.``
   * - receiver
     - 0, 62 to 50, 94
     - none
     - ``^u_fh_rx\.``
   * - receiver_control
     - 0, 36 to 45, 72
     - none
     - ``^u_rx_ctrl\.``
   * - bridge
     - 0, 0 to 62, 72
     - none
     - ``^(u_bridge|u_sdram_target)\.``
   * - pin_<I/O cell>, one per dq pin
     - 5 tiles around the pin, inside 1, 1 to 124, 93
     - none
     - drivers of ``u_bridge.u_dq_pins.*`` I and T (64 flops)

Lane sites
----------

.. list-table::
   :header-rows: 1

   * - Lane
     - Multiplier row
     - Block
     - Multipliers (y_sum3, y_re3, y_im3)
     - Accumulator banks (u_bank_a, u_bank_b)
   * - 0
     - 10
     - 0
     - X4/Y10/MULT18_0, X5/Y10/MULT18_1, X8/Y10/MULT18_4
     - X4/Y22/EBR0, X6/Y22/EBR1
   * - 1
     - 10
     - 1
     - X13/Y10/MULT18_0, X14/Y10/MULT18_1, X17/Y10/MULT18_4
     - X13/Y22/EBR0, X15/Y22/EBR1
   * - 2
     - 10
     - 2
     - X22/Y10/MULT18_0, X23/Y10/MULT18_1, X26/Y10/MULT18_4
     - X22/Y22/EBR0, X24/Y22/EBR1
   * - 3
     - 10
     - 3
     - X31/Y10/MULT18_0, X32/Y10/MULT18_1, X35/Y10/MULT18_4
     - X31/Y22/EBR0, X33/Y22/EBR1
   * - 4
     - 10
     - 4
     - X40/Y10/MULT18_0, X41/Y10/MULT18_1, X44/Y10/MULT18_4
     - X40/Y22/EBR0, X42/Y22/EBR1
   * - 5
     - 10
     - 5
     - X49/Y10/MULT18_0, X50/Y10/MULT18_1, X53/Y10/MULT18_4
     - X49/Y22/EBR0, X51/Y22/EBR1
   * - 6
     - 10
     - 6
     - X58/Y10/MULT18_0, X59/Y10/MULT18_1, X62/Y10/MULT18_4
     - X58/Y22/EBR0, X60/Y22/EBR1
   * - 7
     - 10
     - 7
     - X69/Y10/MULT18_0, X70/Y10/MULT18_1, X73/Y10/MULT18_4
     - X69/Y22/EBR0, X71/Y22/EBR1
   * - 8
     - 10
     - 8
     - X78/Y10/MULT18_0, X79/Y10/MULT18_1, X82/Y10/MULT18_4
     - X78/Y22/EBR0, X80/Y22/EBR1
   * - 9
     - 10
     - 9
     - X87/Y10/MULT18_0, X88/Y10/MULT18_1, X91/Y10/MULT18_4
     - X87/Y22/EBR0, X89/Y22/EBR1
   * - 10
     - 10
     - 10
     - X96/Y10/MULT18_0, X97/Y10/MULT18_1, X100/Y10/MULT18_4
     - X96/Y22/EBR0, X98/Y22/EBR1
   * - 11
     - 34
     - 10
     - X96/Y34/MULT18_0, X97/Y34/MULT18_1, X100/Y34/MULT18_4
     - X96/Y46/EBR0, X98/Y46/EBR1
   * - 12
     - 34
     - 9
     - X87/Y34/MULT18_0, X88/Y34/MULT18_1, X91/Y34/MULT18_4
     - X87/Y46/EBR0, X89/Y46/EBR1
   * - 13
     - 34
     - 8
     - X78/Y34/MULT18_0, X79/Y34/MULT18_1, X82/Y34/MULT18_4
     - X78/Y46/EBR0, X80/Y46/EBR1
   * - 14
     - 34
     - 7
     - X69/Y34/MULT18_0, X70/Y34/MULT18_1, X73/Y34/MULT18_4
     - X69/Y46/EBR0, X71/Y46/EBR1
   * - 15
     - 34
     - 6
     - X58/Y34/MULT18_0, X59/Y34/MULT18_1, X62/Y34/MULT18_4
     - X58/Y46/EBR0, X60/Y46/EBR1
   * - 16
     - 34
     - 5
     - X49/Y34/MULT18_0, X50/Y34/MULT18_1, X53/Y34/MULT18_4
     - X49/Y46/EBR0, X51/Y46/EBR1
   * - 17
     - 34
     - 4
     - X40/Y34/MULT18_0, X41/Y34/MULT18_1, X44/Y34/MULT18_4
     - X40/Y46/EBR0, X42/Y46/EBR1
   * - 18
     - 34
     - 3
     - X31/Y34/MULT18_0, X32/Y34/MULT18_1, X35/Y34/MULT18_4
     - X31/Y46/EBR0, X33/Y46/EBR1
   * - 19
     - 34
     - 2
     - X22/Y34/MULT18_0, X23/Y34/MULT18_1, X26/Y34/MULT18_4
     - X22/Y46/EBR0, X24/Y46/EBR1
   * - 20
     - 34
     - 1
     - X13/Y34/MULT18_0, X14/Y34/MULT18_1, X17/Y34/MULT18_4
     - X13/Y46/EBR0, X15/Y46/EBR1
   * - 21
     - 34
     - 0
     - X4/Y34/MULT18_0, X5/Y34/MULT18_1, X8/Y34/MULT18_4
     - X4/Y46/EBR0, X6/Y46/EBR1
   * - 22
     - 58
     - 0
     - X4/Y58/MULT18_0, X5/Y58/MULT18_1, X8/Y58/MULT18_4
     - X4/Y70/EBR0, X6/Y70/EBR1
   * - 23
     - 58
     - 1
     - X13/Y58/MULT18_0, X14/Y58/MULT18_1, X17/Y58/MULT18_4
     - X13/Y70/EBR0, X15/Y70/EBR1
   * - 24
     - 58
     - 2
     - X22/Y58/MULT18_0, X23/Y58/MULT18_1, X26/Y58/MULT18_4
     - X22/Y70/EBR0, X24/Y70/EBR1
   * - 25
     - 58
     - 3
     - X31/Y58/MULT18_0, X32/Y58/MULT18_1, X35/Y58/MULT18_4
     - X31/Y70/EBR0, X33/Y70/EBR1
   * - 26
     - 58
     - 4
     - X40/Y58/MULT18_0, X41/Y58/MULT18_1, X44/Y58/MULT18_4
     - X40/Y70/EBR0, X42/Y70/EBR1
   * - 27
     - 58
     - 5
     - X49/Y58/MULT18_0, X50/Y58/MULT18_1, X53/Y58/MULT18_4
     - X49/Y70/EBR0, X51/Y70/EBR1
   * - 28
     - 58
     - 6
     - X58/Y58/MULT18_0, X59/Y58/MULT18_1, X62/Y58/MULT18_4
     - X58/Y70/EBR0, X60/Y70/EBR1
   * - 29
     - 58
     - 7
     - X69/Y58/MULT18_0, X70/Y58/MULT18_1, X73/Y58/MULT18_4
     - X69/Y70/EBR0, X71/Y70/EBR1
   * - 30
     - 58
     - 8
     - X78/Y58/MULT18_0, X79/Y58/MULT18_1, X82/Y58/MULT18_4
     - X78/Y70/EBR0, X80/Y70/EBR1
   * - 31
     - 58
     - 9
     - X87/Y58/MULT18_0, X88/Y58/MULT18_1, X91/Y58/MULT18_4
     - X87/Y70/EBR0, X89/Y70/EBR1

Unit sites
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Name pattern
     - Point
     - Block RAMs
     - Multipliers
   * - lanes
     - ``u_core\.u_lanes\.g_lane\[(\d+)\]\.u_lane\.(u_bank_a|u_bank_b|y_re3|y_im3|y_sum3)``
     - lane table
     - 64
     - 96
   * - weight group 0
     - ``u_core\.u_lanes\.u_weights\.g_copy\[\d+\]\.g_group\[(\d+)\]``
     - RAM site 2 of lane 0
     - 2
     - 0
   * - weight group 1
     - ``u_core\.u_lanes\.u_weights\.g_copy\[\d+\]\.g_group\[(\d+)\]``
     - RAM site 2 of lane 8
     - 2
     - 0
   * - weight group 2
     - ``u_core\.u_lanes\.u_weights\.g_copy\[\d+\]\.g_group\[(\d+)\]``
     - RAM site 2 of lane 16
     - 2
     - 0
   * - weight group 3
     - ``u_core\.u_lanes\.u_weights\.g_copy\[\d+\]\.g_group\[(\d+)\]``
     - RAM site 2 of lane 24
     - 2
     - 0
   * - correlator and unpacker
     - ``u_core\.u_corr\.|u_core\.u_unpack\.``
     - 50, 40
     - 2
     - 4
   * - bridge
     - ``^u_bridge\.``
     - 8, 22
     - 2
     - 0
   * - replay FIFO
     - ``^u_replay_fifo\.``
     - 20, 22
     - 4
     - 0
   * - lane FIFOs
     - ``^g_lane_fifo\[``
     - 8, 46
     - 4
     - 0
   * - host port
     - ``^u_host\.``
     - 118, 22
     - 1
     - 0
   * - report FIFO
     - ``^u_report_fifo\.``
     - 120, 82
     - 1
     - 0
   * - back end
     - ``u_core\.u_back\.``
     - 112, 40
     - 33
     - 18
   * - trace
     - ``^u_trace\.``
     - 92, 82
     - 16
     - 0
   * - total
     - 
     - 
     - 135
     - 118

Instance sites
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Block RAMs
     - Multipliers
     - Sites
   * - weight group 0
     - ``u_core.u_lanes.u_weights.g_copy[0].g_group[0].u_ram``
     - 1
     - 0
     - X8/Y22/EBR2
   * - weight group 0
     - ``u_core.u_lanes.u_weights.g_copy[1].g_group[0].u_ram``
     - 1
     - 0
     - X10/Y22/EBR3
   * - weight group 1
     - ``u_core.u_lanes.u_weights.g_copy[0].g_group[1].u_ram``
     - 1
     - 0
     - X82/Y22/EBR2
   * - weight group 1
     - ``u_core.u_lanes.u_weights.g_copy[1].g_group[1].u_ram``
     - 1
     - 0
     - X84/Y22/EBR3
   * - weight group 2
     - ``u_core.u_lanes.u_weights.g_copy[0].g_group[2].u_ram``
     - 1
     - 0
     - X53/Y46/EBR2
   * - weight group 2
     - ``u_core.u_lanes.u_weights.g_copy[1].g_group[2].u_ram``
     - 1
     - 0
     - X55/Y46/EBR3
   * - weight group 3
     - ``u_core.u_lanes.u_weights.g_copy[0].g_group[3].u_ram``
     - 1
     - 0
     - X26/Y70/EBR2
   * - weight group 3
     - ``u_core.u_lanes.u_weights.g_copy[1].g_group[3].u_ram``
     - 1
     - 0
     - X28/Y70/EBR3
   * - correlator and unpacker
     - ``u_core.u_corr``
     - 0
     - 3
     - X45/Y34/MULT18_5, X54/Y34/MULT18_5, X63/Y34/MULT18_5
   * - correlator and unpacker
     - ``u_core.u_corr.u_root.u_table``
     - 2
     - 0
     - X44/Y46/EBR2, X46/Y46/EBR3
   * - correlator and unpacker
     - ``u_core.u_unpack``
     - 0
     - 1
     - X36/Y34/MULT18_5
   * - bridge
     - ``u_bridge.u_ctrl.u_meta.g_output_reg.g_block[0].u_ram``
     - 1
     - 0
     - X17/Y22/EBR2
   * - bridge
     - ``u_bridge.u_ctrl.u_meta.g_output_reg.g_block[1].u_ram``
     - 1
     - 0
     - X19/Y22/EBR3
   * - replay FIFO
     - ``u_replay_fifo.u_ram``
     - 4
     - 0
     - X26/Y22/EBR2, X28/Y22/EBR3, X35/Y22/EBR2, X37/Y22/EBR3
   * - lane FIFOs
     - ``g_lane_fifo[0].u_fifo.u_ram.g_output_reg.g_block[0].u_ram``
     - 1
     - 0
     - X8/Y46/EBR2
   * - lane FIFOs
     - ``g_lane_fifo[1].u_fifo.u_ram.g_output_reg.g_block[0].u_ram``
     - 1
     - 0
     - X10/Y46/EBR3
   * - lane FIFOs
     - ``g_lane_fifo[2].u_fifo.u_ram.g_output_reg.g_block[0].u_ram``
     - 1
     - 0
     - X17/Y46/EBR2
   * - lane FIFOs
     - ``g_lane_fifo[3].u_fifo.u_ram.g_output_reg.g_block[0].u_ram``
     - 1
     - 0
     - X19/Y46/EBR3
   * - host port
     - ``u_host.u_read_buffer.g_output_reg.g_block[0].u_ram``
     - 1
     - 0
     - X118/Y22/EBR2
   * - report FIFO
     - ``u_report_fifo.u_ram``
     - 1
     - 0
     - X120/Y82/EBR3
   * - back end
     - ``u_core.u_back.u_ifft.g_stage[0].g_twiddle.u_twiddle``
     - 0
     - 4
     - X109/Y34/MULT18_4, X110/Y34/MULT18_5, X114/Y34/MULT18_0, X115/Y34/MULT18_1
   * - back end
     - ``u_core.u_back.u_ifft.g_stage[0].g_twiddle.u_twiddle.u_rom``
     - 1
     - 0
     - X111/Y46/EBR3
   * - back end
     - ``u_core.u_back.u_ifft.g_stage[0].u_bf1.g_ram.u_delay``
     - 1
     - 0
     - X114/Y46/EBR0
   * - back end
     - ``u_core.u_back.u_ifft.g_stage[0].u_bf2.g_ram.u_delay``
     - 1
     - 0
     - X109/Y46/EBR2
   * - back end
     - ``u_core.u_back.u_ifft.g_stage[1].g_twiddle.u_twiddle``
     - 0
     - 4
     - X105/Y34/MULT18_0, X106/Y34/MULT18_1, X118/Y34/MULT18_4, X119/Y34/MULT18_5
   * - back end
     - ``u_core.u_back.u_ifft.g_stage[1].g_twiddle.u_twiddle.u_rom``
     - 1
     - 0
     - X116/Y46/EBR1
   * - back end
     - ``u_core.u_back.u_ifft.g_stage[1].u_bf1.g_ram.u_delay``
     - 1
     - 0
     - X107/Y46/EBR1
   * - back end
     - ``u_core.u_back.u_ifft.g_stage[2].g_twiddle.u_twiddle``
     - 0
     - 4
     - X92/Y34/MULT18_5, X101/Y34/MULT18_5, X110/Y58/MULT18_5, X114/Y58/MULT18_0
   * - back end
     - ``u_core.u_back.u_ifft.g_stage[2].g_twiddle.u_twiddle.u_rom``
     - 1
     - 0
     - X118/Y46/EBR2
   * - back end
     - ``u_core.u_back.u_ifft.g_stage[3].u_bf2``
     - 0
     - 2
     - X109/Y58/MULT18_4, X115/Y58/MULT18_1
   * - back end
     - ``u_core.u_back.u_merge``
     - 0
     - 2
     - X83/Y34/MULT18_5, X106/Y58/MULT18_1
   * - back end
     - ``u_core.u_back.u_merge.u_store``
     - 2
     - 0
     - X105/Y46/EBR0, X120/Y46/EBR3
   * - back end
     - ``u_core.u_back.u_profile.g_bank[0].u_ram``
     - 12
     - 0
     - X105/Y22/EBR0, X107/Y22/EBR1, X109/Y22/EBR2, X111/Y22/EBR3, X114/Y22/EBR0, X116/Y22/EBR1, X82/Y46/EBR2, X84/Y46/EBR3, X91/Y46/EBR2, X93/Y46/EBR3, X100/Y46/EBR2, X102/Y46/EBR3
   * - back end
     - ``u_core.u_back.u_profile.g_bank[1].u_ram``
     - 12
     - 0
     - X91/Y22/EBR2, X93/Y22/EBR3, X100/Y22/EBR2, X102/Y22/EBR3, X120/Y22/EBR3, X62/Y46/EBR2, X64/Y46/EBR3, X73/Y46/EBR2, X75/Y46/EBR3, X109/Y70/EBR2, X111/Y70/EBR3, X114/Y70/EBR0
   * - back end
     - ``u_core.u_back.u_profile.u_peak``
     - 0
     - 2
     - X105/Y58/MULT18_0, X118/Y58/MULT18_4
   * - back end
     - ``u_core.u_back.u_profile.u_peak.u_store``
     - 1
     - 0
     - X116/Y70/EBR1
   * - trace
     - ``u_trace.u_memory``
     - 16
     - 0
     - X75/Y82/EBR3, X78/Y82/EBR0, X80/Y82/EBR1, X82/Y82/EBR2, X84/Y82/EBR3, X87/Y82/EBR0, X89/Y82/EBR1, X91/Y82/EBR2, X93/Y82/EBR3, X96/Y82/EBR0, X98/Y82/EBR1, X100/Y82/EBR2, X102/Y82/EBR3, X105/Y82/EBR0, X107/Y82/EBR1, X109/Y82/EBR2
