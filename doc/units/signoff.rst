Release checks
==============

Three checks run outside CI before a release: line coverage of the RTL under the
CI testbenches, a smoke test of the synthesized netlist, and a four-state run of
the whole chip from power-up. Coverage and the four-state run take minutes on 3
cores, and the smoke test about 36 minutes. Each exits with a non-zero code
when it fails. Each check also has a planted fault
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
     - two gate-level builds side by side: the netlist with the probed nets kept (normal traffic, reports and all six stage files compared, two runs with a stuck-at fault) and the netlist that the flow places (normal traffic, reports and the stage files whose probe nets have a driver compared, one run with a stuck-at fault)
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
(``netlist_tb.py --list-probes``, 52 nets on commit 17ac0cf) and passes the list in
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

Netlist that the flow places
----------------------------

The second build simulates ``build/flow/prach_top.json``, the file that
``make synth`` writes and that ``make pnr`` and ``make pnr-seeds`` place.
``make netlist-smoke-placed`` depends on it through the flow's own rule, so no
second synthesis runs and no ``keep`` attribute is set. Yosys reads the JSON and
writes it as Verilog (``read_json``, ``write_verilog -noattr``).
``cell_library.py --json`` then fails unless the Verilog instantiates exactly
the cells of the JSON, type by type. The ``$scopeinfo`` cells hold hierarchy
names only and are not written, so they are not counted.

Without ``keep``, ABC leaves many probed names without a driver.
``netlist_tb.py --stages`` decides from the JSON which stage files the run
compares. A stage file is compared when every probe net that its records are
taken from, slot numbers included, has a driver. Otherwise it is left out, and
the nets without a driver are printed. A probe without a driver never fails
this build. The decision is written to ``stages.txt``, and ``compare.py
--stages`` compares the files listed there and prints every file left out with
its nets. The script fails when the testbench writes a stage file or reads a
probe net that its table does not name, so a new probe cannot go unclassified.

.. list-table:: Probe nets of each stage file
   :header-rows: 1

   * - Stage file
     - Probe nets
   * - corr.hex
     - ``u_core.occ_start``, ``u_core.occ_desc``, ``u_core.u_corr.y_*``
   * - lanes.hex
     - ``u_core.bank_full``, ``bank_full_id``, ``bank_full_desc`` and the seven ``u_core.drain_*`` nets
   * - ifft.hex
     - ``u_core.u_back.start_occasion``, ``next_bank``, ``event_desc`` and ``u_back.u_ifft.out_*``
   * - profile.hex
     - the same three and ``u_back.u_power.out_*``
   * - floor.hex
     - the same three and ``u_back.u_profile.floor_*``
   * - cand.hex
     - the same three and ``u_back.u_profile.cand_*``

Four probe nets decide no stage file. ``u_core.rst_n`` only makes the
testbench drop partial beams when the core is reset in mid-traffic, which the
normal test never does once the probes are open. ``u_core.rf_valid``,
``rf_ready`` and ``rf_data`` are read by the trace tests only.

The testbench also counts occasion starts on ``u_core.occ_start`` and stops a
run that has seen none 100 us after the second SOF. When that net has no
driver, ``netlist_tb.py`` defines ``NETLIST_NO_OCC_START``, which leaves the
stop out. A stream that stalls then runs to the time-out (``+timeout_us=8000``)
and fails the reports check there.

The test ``netlist_placed_smoke`` runs ``+test=normal`` on ``top_n16`` as
``netlist_smoke`` does, checks the reports with ``check_reports.py``, and
compares reports.hex and the stage files of ``stages.txt`` with the model. No
probe takes part in the reports comparison, so it always runs.
``netlist_placed_stuck_record_bit`` holds bit 88 of ``\u_report_link.record``
at 0 and must end with ``check_reports: FAIL``. Note that ``write_verilog``
connects the cells to one name per net and assigns every other name from it.
In this netlist ``\u_report_link.record [88]`` is such an assigned name, so
``netlist_tb.py`` forces the net that the assignment reads, because a force on
the assigned name reaches no cell.

The two builds run side by side (``make -j2`` inside the target), and each runs
up to two tests at a time. The run times are in ``runs/netlist-smoke.md``.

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
* The run on the netlist that the flow places compares only the stage files
  whose probe nets all have a driver, because a probe without one reads zero.
  The kept-net build compares all six.
* The four-state check starts per domain 10 clock cycles after that domain's
  reset is released, and a port whose instance has several resets belongs to
  the reset with the same name prefix.
