Clock crossing check
====================

nextpnr times each clock on its own and reports a path between two clocks,
but it takes no false path or clock group, so it can neither waive a crossing
nor tell a good one from a bad one. The design's crossings are therefore
checked on the routed result by flow/check_crossings.py. It finds every path
from a register of one clock to a register of another, matches each against
the allowed crossings in flow/crossings.tsv, checks the synchronizer
structure and bounds the routed delays where the method needs it.

Running the check
-----------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make crossings``
     - checks ``build/flow/seed$(SEED)/routed.json`` and ``report.json`` from
       ``make pnr`` against flow/crossings.tsv. Set ``CROSSINGS_RUN`` to check
       another run directory.
   * - ``make crossings-pack``
     - packs ``build/flow/prach_top.json`` from ``make synth`` without
       placing it and checks its crossings with ``--structure-only``. Every
       check but the delay bounds runs, so it fits CI, where the design is not
       routed. Set ``CROSSINGS_NETLIST`` to check another netlist.
   * - ``make crossings-test``
     - runs flow/tests/test_check_crossings.py, which places and routes a
       small design five times (about 55 s)

The check needs nextpnr's ``--write`` netlist and its ``--report`` written
with ``--detailed-timing-report``, which flow/pnr.sh passes. It exits with 0
and ``crossings: PASS`` when every crossing is listed and meets its method,
with 1 and ``crossings: FAIL`` and the reasons when not, and with 2 when it
cannot run (a missing file, a report without net timings, a bad table row, a
clock without a period). A run that ends in 2 is a failure.

With ``--structure-only`` no report is read and the pass line says that the
delays were not bounded. Only a run with the routed report counts for a
release.

The output gives the clocks with their periods and nets, one line per table
row with the number of crossing pins, the worst arrival and its limit and the
worst pointer skew and its limit, then every unlisted crossing, stale row and
fault.

Method
------

Clocks
~~~~~~

A clocked cell's clock is the net on its clock pin, traced back through DCCA
global buffers to the net that feeds them. The clock is named after that net
without nextpnr's ``$glbnet$`` prefix and ``$TRELLIS_IO_IN`` suffix, so PLL
outputs keep their RTL names (clk_sdram, clk_core, clk_rpt) and a clock from a
pin takes the pin's name. clk_host is therefore called usb_clk. A clock
divider or edge clock stop starts a new clock (clk_fh). The period is the
constraint that the report gives for the clock's nets, and ``--period
CLOCK=NS`` overrides it.

.. list-table:: Clocked cells
   :header-rows: 1

   * - Cell
     - Clock pins
     - Timed pins
   * - TRELLIS_FF
     - CLK
     - DI, M, CE, LSR in, Q out
   * - DP16KD
     - CLKA, CLKB
     - each pin on its own port's clock. With a 36-bit port the read data,
       OCEB, CEB and ADB5 to ADB13 are on CLKB and every other pin on CLKA,
       as nextpnr times them
   * - PDPW16KD
     - CLKW, CLKR
     - write pins on CLKW, read pins on CLKR
   * - TRELLIS_COMB in DPRAM mode
     - WCK
     - WD, WAD, WRE in, F out (the stored word)
   * - IOLOGIC, SIOLOGIC
     - CLK
     - every pin but ECLK, DI and the pad pins
   * - MULT18X18D, ALU54B with a clock
     - the first connected CLK pin
     - every pin

Paths
~~~~~

For every timed input pin the check walks back through LUTs, carry cells,
LUT RAM read ports, TRELLIS_RAMW and unclocked multipliers to the clocked
outputs that drive it. Each clock found other than the pin's own is a
crossing. A block RAM whose written port and read port run on different clocks
is one more crossing, from the write clock to the read clock, named after the
RAM cell. Pins driven only from I/O pads or PLL lock outputs have no launching
clock and are not crossings.

A path counts as direct when it has no logic between the source register and
the pin, or only LUTs that follow a single input (buffers and inverters, found
from the LUT's INITVAL). Such a LUT cannot glitch, and inverters appear where
a flop output is renamed or a reset level is inverted (``~rst_core_n`` into
u_core_reset_sd).

Delays
~~~~~~

The detailed timing report lists, for each timed input pin, the arrival time
from the launching register's clock edge to the pin, with cell and routing
delays summed along the worst path. It does not say which launching clock each
arrival belongs to. The check therefore takes the largest arrival at the pin
over all launching clocks, which bounds every crossing into that pin, and adds
the pin's setup time from the Trellis speed 8 timing database. For a Gray
pointer the skew is the latest arrival minus the earliest across the bits of
one synchronizer instance (the destination name without its bit index).

The phase window comes from the PLL's divider and its CPHASE and FPHASE
settings. An output's phase is CPHASE plus FPHASE/8 VCO cycles, and a VCO
cycle is the output period divided by the output divider. A capture phase a
quarter period after clk_sdram leaves three quarters of a period (5.25 ns at
142.857 MHz) from a clk_sdram_rd edge to the next clk_sdram edge.

Clock tree delays are not included. For unrelated clocks they only shift the
arbitrary phase between the clocks, and the bounds below leave a whole period.

Crossing table
--------------

flow/crossings.tsv has one tab-separated row per allowed crossing. Lines that
start with ``#`` and the header line are skipped.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - source
     - launching clock, or ``*`` for any
   * - destination
     - capturing clock, or ``*`` for any
   * - pattern
     - destination cell, where ``*`` matches any text and ``?`` one character.
       Brackets are literal, so ``g_lane_fifo[?]`` matches every lane.
   * - method
     - one of the methods below
   * - reason
     - why the crossing is safe

A pattern is matched against three names of the destination cell: the net on
a flop's Q output, the cell name, and the RTL source line of the cell
(``rtl/host/rb_target.sv:38``). Synthesis renames some flops after a gate they
drive, for example the output stage of lib_reset_sync, whose output it
inverts for the LSR pins. The source line still identifies those flops, so
use a ``*file.sv:*`` pattern for them. A crossing takes the first row that
matches. Rows of method reset match only LSR pins, and other rows match only
other pins.

.. list-table:: Methods
   :header-rows: 1

   * - Method
     - Use
     - Source register drives the pin directly
     - Bound
   * - sync
     - first flop of lib_sync2 on a level or a toggle
     - yes, and the pin must be a flop's DI or M
     - none
   * - gray
     - first flop of lib_sync2 on a Gray pointer or counter
     - yes, and the pin must be a flop's DI or M
     - arrival plus setup under one destination period, and skew across the
       bits of one instance under one source period
   * - level
     - lib_sync2 on a level that is static while it is used
     - no
     - none
   * - held
     - a word held stable before its request is synchronized and until the
       acknowledge returns
     - no
     - arrival plus setup under one destination period
   * - reset
     - asynchronous assertion into an LSR pin (lib_reset_sync)
     - no
     - none
   * - ram
     - dual-clock block RAM of lib_async_fifo, or the read path of a LUT RAM
     - no
     - LUT RAM read path under one destination period
   * - phase
     - a word between two outputs of one PLL with one divider, such as
       clk_sdram_rd into clk_sdram
     - no
     - arrival plus setup under the phase window, the time from a source edge
       to the next destination edge

The check fails on a crossing that matches no row, on a row that matches no
crossing (a stale row), on a direct method whose pin is reached through logic
or is not a flop's data input, on a missed bound, and on a bounded pin that
has no arrival time in the report.

Crossings of the design
-----------------------

flow/crossings.tsv lists 35 rows. On the packed netlist of the current design
(``make crossings-pack``) they cover 584 crossing pins with no unlisted
crossing, no stale row and no structural fault. The delay bounds need a routed
run and were not yet checked on the full design. A routed out-of-context run
of core_trace, with its two trace event synchronizer rows, passes with 8
crossing pins.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Rows
     - Pins
   * - lane, replay and report FIFO pointers
     - gray
     - 142
   * - FIFO storage (4 lane RAMs, 4 replay RAMs, 1 report RAM)
     - ram
     - 9
   * - receiver status, error counters, delay taps
     - sync, gray, level
     - 166
   * - trace events, clk_core and clk_fh in-reset levels, slot release
     - sync
     - 12
   * - register bus requests, acknowledges, domain status
     - sync
     - 10
   * - register bus address, data and read data, slot release index
     - held
     - 194
   * - domain resets from the host and the relock sequencer, IDDRX2F reset
     - reset
     - 19
   * - SDRAM read data from clk_sdram_rd
     - phase
     - 32

With CAPTURE_PHASE 20, clk_sdram_rd is 2.5 VCO cycles (4.38 ns) after
clk_sdram, so the read data has a 2.63 ns window from the I/O register to
u_bridge.dq_in.

The delay taps from the eye trainer pass its trained multiplexer before
u_sync_tap, so they are listed as a level and not as a synchronizer.

What the check does not cover
-----------------------------

- Paths inside I/O cells, including the IDDRX2F pair of eclk_fh and clk_fh
  and the ODDRX1F outputs. They are the primitives' own timing.
- Control inputs of clock primitives, such as ECLKSYNCB STOP and CLKDIVF RST
  from the relock sequencer. The check lists them as not checked.
- Paths from and to pads, which belong to the interface budgets.
- Whether a held word is really stable, a pointer is really Gray-coded or a
  level is really static. That is the RTL's protocol and is shown in
  simulation.
- The second synchronizer stage and the metastability settling time.
- Clock tree insertion delay and any corner but nextpnr's slow figures.

Tests
-----

flow/tests/test_check_crossings.py builds tests/cases/crossings/crossings_top.sv
with the real rtl/lib cells: five clocks (clk_fast and clk_slow from
lib_pll_b, clk_ref and clk_late a quarter period later from lib_pll_a, clk_pin
from a pin), a lib_sync2 level, a held word behind a synchronized request, a
reset asserted from another domain, a 34-bit lib_async_fifo in the block RAM's
36-bit mode and a word from clk_late into clk_ref. Each check is shown failing
on a planted fault.

.. list-table::
   :header-rows: 1

   * - Test
     - Planted fault
     - Result
   * - clean design
     - none
     - PASS, 43 crossing pins in 8 rows, phase window 5.25 ns
   * - gray worst against nextpnr
     - none
     - the worst pointer arrival equals nextpnr's clk_fast to clk_slow
       critical path within 2 ps
   * - unsynchronized crossing
     - ``PLANT_UNSYNC``: a clk_pin flop samples a clk_fast flop
     - FAIL, 1 unlisted pin
   * - logic before the first flop
     - ``PLANT_LOGIC``: the synchronized level is an XOR of two flops
     - FAIL, driven through 1 logic cell
   * - stale row
     - a row for a synchronizer that does not exist
     - FAIL, stale row
   * - long routed delay
     - clk_slow constrained to 2000 MHz
     - FAIL, pointer arrival over the 0.5 ns period
   * - short phase window
     - ``PLANT_PHASE``: clk_late moved to 31/32 of a period after clk_ref
     - FAIL, arrival over the 0.219 ns window
   * - phase row across PLLs
     - the clk_fast to clk_slow pointer row changed to method phase
     - FAIL, not outputs of one PLL with one divider
   * - pointer skew
     - ``--period clk_slow=0.1``
     - FAIL, read pointer skew over 0.1 ns
   * - reset row on a data pin
     - a synchronizer row changed to method reset
     - FAIL, unlisted pin and stale row
   * - structure only
     - the 2000 MHz clk_slow run without its report, and the unsynchronized
       crossing without its report
     - PASS for structure only with delays not bounded, and FAIL with 1
       unlisted pin
   * - missing report, report without net timings, unknown method,
       both ``--report`` and ``--structure-only``
     - broken inputs
     - exit 2, the check could not run

The 2000 MHz run is routed with ``--timing-allow-fail``, because its planted
constraint cannot be met. No other run uses that option.

The 36-bit mapping of the block RAM is covered by the clean design. With the
mapping removed, the 16 read data flops behind the RAM show up as unlisted
crossings and the test fails.

Decisions for the specification
-------------------------------

- clk_host is named usb_clk in the check, after its pin.
- The delay bound of a gray or held crossing is the arrival plus setup under
  one destination period, and the skew of a Gray pointer under one source
  period. The arrival is nextpnr's, taken as the largest over all launching
  clocks at the pin.
- A LUT that follows one input counts as a direct connection.
- A transfer between two phases of one PLL is bounded by the window from the
  launching edge to the next capturing edge.
