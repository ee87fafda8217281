Hold check and interface figures
================================

nextpnr-ecp5 times setup only. flow/hold_check.py checks hold on the routed
result from the delays that nextpnr itself used, read from the SDF that
flow/pnr.sh writes with every place and route (``prach_top.sdf`` beside
``routed.json``). flow/io_timing.py reads the same two files and gives the
routed figures of the external interfaces. Both read the SDF through
flow/sdf_timing.py.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make hold``
     - checks ``build/flow/seed$(SEED)`` and writes ``hold.md`` and
       ``hold.json`` there. Set ``HOLD_RUN`` to check another run directory.
   * - ``make hold-seeds``
     - checks the committed seed and the three others side by side and prints
       the worst slack of every clock pair per seed
   * - ``make hold-plant``
     - copies the committed seed's SDF, makes the clock net of its worst
       endpoint 3 ns late (flow/plant_sdf.py) and fails unless the check
       reports a violation at that endpoint
   * - ``make hold-test``
     - runs flow/tests/test_hold_check.py on the hand-written design in
       tests/cases/hold (a few seconds)
   * - ``make io-timing``
     - writes ``io_timing.md`` with one table per interface and
       ``io_budget.tsv`` with the budget rows for the run in ``HOLD_RUN``,
       into ``IO_TIMING_DIR`` (``HOLD_RUN`` unless set)
   * - ``make io-budget-check``
     - runs ``make io-timing`` and compares its budget rows with the routed
       tables of the specification's interface budgets (flow/io_budget_check.py)
   * - ``make io-budget-test``
     - runs flow/tests/test_io_budget_check.py on edited copies of the
       specification's rows (a few seconds)

The check exits with 0 and ``hold: PASS`` when every checked endpoint has a
slack of zero or more and every path class it could not time is a known one.
It exits with 1 on a negative slack or an unknown unchecked class, and with 2
when it cannot run: a missing or unparsed file, an SDF line it does not
understand, a cell type with a clock pin that it does not know, or an SDF
from a reloaded design (below). Every SDF line must match one of the forms
that nextpnr writes, so a truncated or edited file fails.

Method
------

Clocks
~~~~~~

The clock of every register clock pin is traced back through the SDF
interconnect and the DCCA, TRELLIS_ECLKBUF, ECLKSYNCB and CLKDIVF cells to a
PLL output, an input pad or a logic cell. The clock takes its name from the
nearest ECLKSYNCB or CLKDIVF output, or else from the net of its source, so
the PLL outputs keep their RTL names, usb_clk is named after its pin and the
forwarded clock gives eclk_fh and clk_fh. The arrival at a pin is the sum of
the net and cell delays along that path, with the minimum of each SDF triple
for a launching pin and the maximum for a capturing one.

Periods come from the FREQUENCY constraints for pins. A PLL output's period
and phase come from the EHXPLLL parameters of the netlist and the reference
pin's constraint: the VCO period is the reference period times CLKI_DIV,
divided by CLKFB_DIV and by the feedback output's divider, and an output's
phase is CPHASE plus FPHASE/8 VCO periods. A CLKDIVF output has its input's
period times DIV. A clock pin whose cell inverts it (CLKMUX, CLKAMUX, CLKBMUX
set to INV) is taken half a period later, and its clock is listed as, for
example, ``clk_core falling``.

Relations
~~~~~~~~~

Two clocks are related when they come from one source: one PLL, or one pin
with its edge clock and divided clock. For a related pair the check takes the
tightest setup pair of launch and capture edges over the common period, and
from it the two hold edges (the capture edge before it, and the next launch
edge against it). The hold requirement is the later of the two, measured from
the launch edge.

.. list-table:: Related clocks of the design
   :header-rows: 1

   * - Launch
     - Capture
     - Hold requirement
   * - any clock
     - the same clock
     - 0 ns
   * - clk_sdram_rd
     - clk_sdram
     - -4.38 ns (the capture phase is 20/32 of the period)
   * - clk_sdram
     - clk_sdram_rd
     - -2.63 ns
   * - eclk_fh
     - clk_fh
     - 0 ns, with CLKDIVF aligning every second eclk_fh edge

Clocks from different sources are asynchronous and their paths are clock
crossings, bounded by ``make crossings`` and only counted here. clk_core and
clk_rpt come from one PLL, but the specification joins them only through the
report FIFO, so mk/hold.mk declares them asynchronous with
``--asynchronous clk_core:clk_rpt``. An asynchronous pair must be declared
this way. A related pair for which no relation can be computed (different PLL
dividers, a clock without a period) is an unknown class and fails the check.

Data paths
~~~~~~~~~~

Every clock-to-output arc in the SDF starts a path at the launching pin's
earliest clock arrival. The minimum delays of nets and cell arcs are summed
forward in topological order, keeping the earliest arrival per launching clock
at every pin. At every pin with an SDF timing check the slack is the arrival
minus the sum of the hold requirement, the capture pin's latest clock arrival
and the maximum hold value of the check. Reset removal at LSR pins is
checked the same way, through the reset globals.

The common clock path of launch and capture is credited with its
maximum-minus-minimum spread up to the point where the two clock paths part.
The credit is taken only for the part of the path that every pin of the
launching clock shares (up to the global buffer output), so any further
pessimism between two pins of one branch is kept. nextpnr gives every
global net the same delay to every load, so the credit is zero on this
design and the arrivals of one clock differ only where a clock leaves its
global network.

What is not checked
-------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Reason
   * - IOLOGIC.ECLK gearing
     - the IDDRX2F moves data from ECLK to its CLK inside the I/O cell, and the
       SDF has neither an arc nor a check on ECLK
   * - TRELLIS_COMB.F write-through
     - the SDF has no arc from a LUT RAM's write clock to its read data, so
       paths from the stored word are not timed

Each class is listed with its number of endpoints in ``hold.md`` and is
never counted as met. Other limits of the model hold for every figure:

* nextpnr gives the global and edge clock networks a fixed delay and no skew
  between loads, and has no arcs through ECLKSYNCB, CLKDIVF and
  TRELLIS_ECLKBUF. The real skew of a global network is not in the slack, so
  the worst slack is the margin left for it.
* The SDF gives every I/O cell a clock-to-output of 0.5 ns and a setup of
  0.10 ns and a hold of 0 ns on every pin, which look like fixed values
  rather than device data. It also has a CLK to INDD arc, so an IDDRX2F's DI
  pin appears as an endpoint launched by its own CLK, although its data comes
  from the pad.
* Paths from I/O pads are not register-to-register paths and are not
  checked here. ``make io-timing`` gives their routed parts.

Reloaded designs
~~~~~~~~~~~~~~~~

nextpnr can write an SDF from a routed JSON without placing again
(``--no-pack --no-place --no-route --sdf``). That SDF times every carry cell as
the first of its slice, because the reload loses the cell's position in its
carry chain: the second cell of a slice gets an FCI to FCO delay of 50 to
56 ps instead of 0, and a different FCI to F delay. Too large a carry delay
makes hold optimistic, so the check refuses such an SDF and names the first
carry cell it finds. Use the SDF written during place and route.

Interface figures
-----------------

``make io-timing`` prints one table per interface (USB FIFO, SDRAM, report
link, fronthaul) with the minimum and maximum of each routed part over the
interface's pins: the clock from its PLL output or pin to the I/O register
clock pins, the pad to I/O cell nets, the I/O cell to pad nets, the fabric
flop to pad paths of the SDRAM dq outputs and enables, and the PLL phases of
the SDRAM clock and read capture. Parts that nextpnr does not model are
marked as not available: the input and output buffers and the package, the
clock-to-output of I/O registers, the path inside the I/O cell from PADDI to
its input register, the DELAYF setting and the delay of the clock cells named
above. The target fails when a port group of the specification's budgets has
no pins in the netlist.

The report ends with a table of budget rows, the routed figures that the
specification's budgets use, in their order (``BUDGET_ROWS`` in
flow/io_timing.py), and ``--rows`` writes the same rows tab-separated.
io-timing fails when a budget row has no routed figure. ``make
io-budget-check`` reads every list-table of the specification titled
"Routed figures" and fails with 1 when a row's label, order or pin count
differs from the run, or its minimum or maximum differs by more than 0.01 ns.
It exits with 2 when it cannot run: a missing file, no such table, a table
without the columns Path, Pins, Min (ns) and Max (ns), or a figure that is
not a number. Check a run that is read only with, for example, ``make
io-budget-check HOLD_RUN=<run> IO_TIMING_DIR=build/io``.
