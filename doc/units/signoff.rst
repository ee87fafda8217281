Release checks
==============

Three checks run outside CI before a release: line coverage of the RTL under the
CI testbenches, a smoke test of the synthesized netlist, and a four-state run of
the whole chip from power-up. Each runs in well under 30 minutes on 3 cores and
exits with a non-zero code when it fails. Each check also has a planted fault
that it must catch. The results are kept in ``runs/coverage.md``,
``runs/netlist-smoke.md`` and ``runs/four-state.md``.

.. list-table::
   :header-rows: 1

   * - Target
     - Contents
     - Run time
   * - ``make coverage``
     - core testbench on the five CI cases, short top-level suite, Verilator with ``--coverage-line``
     - about 7 minutes
   * - ``make netlist-smoke``
     - synthesis, gate-level build, normal traffic on the netlist with its reports and all six stage files compared, and two runs with a stuck-at fault
     - see the run record
   * - ``make four-state``
     - Icarus run of the chip from power-up to the end of SDRAM initialisation, and the same run with a planted X
     - about 1 minute

Outputs go to ``build/signoff/``.

Line coverage
-------------

``tb/signoff/coverage.py run`` runs a suite exactly as ``tb/tools/run_suite.py``
does (same builds, steps and pass rules) but adds
``+verilator+coverage+file+`` to every simulation, so that each run writes its
own coverage file. The Verilator builds get ``--coverage-line`` on top of the
flags of ``make tb-core`` and ``make tb-top-short``. The runs are the core cases
``short_n16``, ``weight_swap``, ``short_n32_two_users``, ``strong_between_beams``
and ``noise_only_n16`` (three stall settings each) and every short top-level
test. A test that fails is listed and makes the target fail, but its coverage
still counts.

``verilator_coverage --write-info`` merges the files into one lcov file.
``coverage.py report`` then reads the ``DA`` records of the files under
``rtl/``, leaving out ``rtl/lib/sim/``. A line counts as hit when any coverage
point on it was reached. The figure is the number of hit lines over the lines
that carry a coverage point, so declarations, comments and files that hold only
instances (``fh_rx.sv``, most of ``rtl/tech/ecp5/``) do not count. The report
lists every file and unit, and the largest runs of consecutive unreached lines.
The target fails below 90 % (``COVERAGE_TARGET``) and when the lcov file holds no
RTL line.

Toggle coverage was not collected.

Gate-level smoke test
---------------------

``tb/signoff/netlist.tcl`` sources ``flow/synth.tcl`` with the flow's source
list and writes the result with ``write_verilog -noattr``. The netlist is
flat. It differs from the one that the flow places in one respect: the build
first lists the core nets that the testbench's probes read
(``netlist_tb.py --list-probes``, 49 nets) and passes the list in
``KEEP_NETS``, and ``flow/synth.tcl`` sets the ``keep`` attribute on each of
them before mapping. The flow's own synthesis never sets ``KEEP_NETS``.
Without it, ABC may merge a probed flip-flop with an equivalent one and leave
the probe's name as a declaration without a driver: on commit e2d8b12 the
occasion-start net ``u_core.occ_start`` kept its name but no driver, the
probe read 0 and every netlist run stopped at the check that an occasion has
started, while the core itself processed the slot (its correlator, IFFT and
profile outputs equalled the model's as far as the run went).

The cells come from two places:

.. list-table::
   :header-rows: 1

   * - Cells
     - Model
   * - LUT4, LUT2, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4
     - ``cells_sim.v`` of the Yosys installation (``yosys-config --datdir``/ecp5)
   * - EHXPLLL, CLKDIVF, ECLKSYNCB, DELAYF, IDDRX2F, ODDRX1F
     - ``rtl/lib/sim/``, as in the RTL runs
   * - MULT18X18D, DP16KD, TRELLIS_IO
     - ``tb/signoff/``

``tb/signoff/cell_library.py`` lists the cell types that the netlist
instantiates and copies the Yosys models of those that have no model of their
own, with the cells that they use in turn. It fails on a cell that has no model
anywhere.

The Yosys library lacks three models that the run needs:

* MULT18X18D has none. ``tb/signoff/MULT18X18D.sv`` models the unregistered
  signed or unsigned 18 by 18 product that synth_ecp5 maps to, and stops the run
  if a register parameter is not ``NONE`` or a shift input is used.
* DP16KD is declared with its parameters but has no behaviour, so every block
  RAM would read 0. ``tb/signoff/DP16KD.sv`` models the modes that synth_ecp5
  uses: widths 1 to 18 on either port, the 36-bit mode with the write on port A
  (byte enables on ADA3 to ADA0) and the read on port B (DOB high, DOA low), the
  read-before-write and normal write modes, INITVAL contents, and the output
  register (REGMODE OUTREG, used by the lane FIFOs and the bridge's metadata
  RAM). It stops the run on a mode it does not model.
* TRELLIS_IO compares T with z, which Verilator cannot build at the top level.
  ``tb/signoff/TRELLIS_IO.sv`` drives an output pad at all times and never an
  input pad.

The buffer and I/O register models of ``rtl/lib/sim`` are not used, because
synthesis replaces them with TRELLIS_IO and TRELLIS_FF.

The top-level testbench reads stage probes inside the core and forces reset
synchronizer inputs. ``tb/signoff/netlist_tb.py`` writes a copy of
``tb/top/tb_top.sv`` for the netlist. It inlines the include files and points
every core probe at the net of the same name in the flat netlist (for example
``u_dut.\u_core.u_back.u_ifft.out_valid``). It reads the JSON netlist as well
and takes a name only if every bit of the net has a driver (a cell output, an
input port or a constant). A probe whose net has none reads a zero in
``tb/signoff/netlist_probes.sv``, and the reset forces use its constant
signals. The script lists every probe that reads zero, fails if one of the
listed probe nets (``--require-listed``) has no driver, and fails if any other
reference into the chip remains. Run on the netlist of commit e2d8b12, which
was synthesized without ``KEEP_NETS``, it fails and names 13 probe nets
without a driver, ``u_core.occ_start`` among them.

The test ``netlist_smoke`` runs ``+test=normal`` on model case ``top_n16``,
checks the reports with ``check_reports.py`` with no allowance, as in the RTL
run, and compares all six stage files (corr.hex, lanes.hex, ifft.hex,
profile.hex, floor.hex, cand.hex) and reports.hex with the model, as the RTL
test top_normal does. The testbench's own checks (registers, RECORDS_SENT,
receiver and USB errors, SDRAM protocol) apply unchanged.

Two faults are planted with a ``force`` on a netlist net. Each net must have a
driver and readers in the netlist, because a force on a name that synthesis
kept only as a declaration changes nothing. ``netlist_stuck_record_bit`` holds
bit 88 of ``\u_report_link.record`` at 0 under ``+plant_stuck`` and must end
with ``check_reports: FAIL``. ``netlist_stuck_corr_bit`` holds bit 5 of
``\u_core.u_corr.y_re`` at 0 under ``+plant_corr`` and must end with
``compare: FAIL`` on the stage files. ``tb/signoff/tb_dp16kd.sv`` checks the
block RAM model (contents, 36-bit byte enables, read before write) and must
fail with ``+plant``.

Four-state run
--------------

``tb/signoff/tb_four_state.sv`` holds ``prach_top`` with the same board models
as the top-level testbench and runs in Icarus, where every flop starts at X. It
holds the board reset for 1 us, polls RESET_STATUS until both PLLs are locked
and every domain is out of reset, writes and reads SCRATCH, reads one register
in each domain (ID, BRIDGE_STATUS, RX_STATUS, CORE_CTRL, RPT_CTRL), waits for
BRIDGE_STATUS bit 18 (SDRAM initialised) and idles for 10 us more. The radio
plays the idle lead of model case ``top_n16``, so no slot starts.

``tb/signoff/four_state.py`` reads ``rtl/top/prach_top.sv`` and writes the
checker. It checks:

* every output of ``prach_top``. The bidirectional buses (``sd_dq``,
  ``usb_data``, ``usb_be``) are checked at their I/O cells: the registered
  output enable must always be known, and the output data only on the bits
  whose enable is on.
* every port of an instance in ``prach_top`` whose name contains ``valid``,
  ``ready``, ``req`` or ``ack``.

Each signal belongs to a domain reset. For an instance port this is the reset
port with the same prefix (``wr_rst_n`` for ``wr_valid``), else the instance's
``rst_n``, else its only domain reset. The signal is sampled on every rising
edge of that domain's clock once the reset has been high for more than 10
cycles. A generated output whose domain is not in the script's table stops the
generator, so a new port cannot go unchecked. The run fails on any X or Z, on a
signal that was never sampled, or when the testbench sequence did not finish.
The list of signals is written to ``build/signoff/four-state/four_state/signals.tsv``.

.. list-table:: Domain resets
   :header-rows: 1

   * - Reset
     - Clock
   * - ``por_rst_n``, ``rst_host_n``
     - ``clk_host``
   * - ``rst_fh_n``
     - ``clk_fh``
   * - ``rst_sdram_n``
     - ``clk_sdram``
   * - ``rst_core_n``
     - ``clk_core``
   * - ``rst_rpt_n``
     - ``clk_rpt``

``led_n`` depends on every domain and is checked once all of them are out of
reset. The planted fault (``+plant_x``) forces the report FIFO's read valid to X
for 1 us at 30 us. The test ``four_state_planted_x`` must report it.

Decisions
---------

* Coverage counts lines with a Verilator coverage point only, so the 90 % is
  taken over 2,964 lines, not over every source line.
* The gate-level run checks the reports and the testbench's register and link
  checks, not the stage files, because the probe points do not exist in a flat
  netlist.
* The four-state check starts per domain 10 clock cycles after that domain's
  reset is released, and a port whose instance has several resets belongs to
  the reset with the same name prefix.
