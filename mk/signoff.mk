# Release checks: RTL line coverage, gate-level smoke test, four-state start-up

SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_COV := $(SIGNOFF_DIR)/coverage

.PHONY: coverage netlist-smoke netlist-smoke-kept netlist-smoke-placed four-state

# RTL line coverage under the core cases and the short top-level suite
COVERAGE_TARGET ?= 90
COVERAGE_JOBS   ?= 3
COVERAGE_RTL     = $(filter-out rtl/lib/sim/%,$(sort $(wildcard rtl/*/*.sv rtl/tech/ecp5/*.sv)))

coverage:
	@rm -rf $(SIGNOFF_COV)/dat && mkdir -p $(SIGNOFF_COV)/dat
	@status=0; \
	for case in $(TBTOP_CORE_CASES); do \
	  echo "coverage: core case $$case"; \
	  $(PYTHON) tb/signoff/coverage.py run tb/core/suite_core.json --build $(SIGNOFF_COV)/core/$$case \
	    --dat-dir $(SIGNOFF_COV)/dat --prefix core_$${case}_ --without icarus \
	    --set case=$$case --set timeout_us=20000 --set vl_dir=$(SIGNOFF_COV)/core/vl \
	    --set vl_tb_flags="$(TBTOP_VL_FLAGS) --coverage-line" --set core_srcs="$(TBTOP_CORE_SRCS)" || status=1; \
	done; \
	echo "coverage: top-level short suite"; \
	$(PYTHON) tb/signoff/coverage.py run tb/top/suite_top.json --build $(SIGNOFF_COV)/top \
	  --dat-dir $(SIGNOFF_COV)/dat --prefix top_ --without full --without icarus --jobs $(COVERAGE_JOBS) \
	  --set vl_tb_flags="$(TBTOP_TOP_VL_FLAGS) --coverage-line" --set top_srcs="$(TBTOP_TOP_SRCS)" \
	  --set model_srcs="$(TBTOP_MODEL_SRCS)" || status=1; \
	ls $(SIGNOFF_COV)/dat/*.dat > /dev/null || exit 1; \
	verilator_coverage --write-info $(SIGNOFF_COV)/merged.info $(SIGNOFF_COV)/dat/*.dat || exit 1; \
	$(PYTHON) tb/signoff/coverage.py report $(SIGNOFF_COV)/merged.info --target $(COVERAGE_TARGET) \
	  --table $(SIGNOFF_COV)/coverage.md --sources $(COVERAGE_RTL) || status=1; \
	exit $$status

# gate-level smoke test and four-state start-up, each with its planted fault
SIGNOFF_CELLS  := $(shell yosys-config --datdir 2>/dev/null)/ecp5
# TRELLIS_IO and TRELLIS_FF replace the buffer and I/O register models after synthesis.
SIGNOFF_PRIMS   = $(filter-out $(addprefix rtl/lib/sim/,BB.sv IB.sv OB.sv ILVDS.sv OLVDS.sv IFS1P3DX.sv OFS1P3DX.sv), \
                    $(sort $(wildcard rtl/lib/sim/*.sv)))
SIGNOFF_MODELS  = tb/signoff/TRELLIS_IO.sv tb/signoff/MULT18X18D.sv tb/signoff/DP16KD.sv $(SIGNOFF_PRIMS)
# The netlist's input pins reach TRELLIS_IO's inout pad (ASSIGNIN), the Yosys cell
# models hold specify blocks and an initial '<=', and bit-level wires of the flat
# netlist look like combinational loops to Verilator (UNOPTFLAT, speed only).
SIGNOFF_VL_FLAGS = $(TBTOP_TOP_VL_FLAGS) -Wno-ASSIGNIN -Wno-SPECIFYIGN -Wno-INITIALDLY -Wno-UNOPTFLAT
SIGNOFF_RUN     = $(PYTHON) tb/tools/run_suite.py tb/signoff/suite_signoff.json \
                  --jobs 2 --set syn_srcs="$(SYN_SRCS)" --set cells_dir=$(SIGNOFF_CELLS) \
                  --set vl_tb_flags="$(SIGNOFF_VL_FLAGS)" --set model_srcs="$(TBTOP_MODEL_SRCS)" \
                  --set cell_models="$(SIGNOFF_MODELS)" --set top_srcs="$(TBTOP_TOP_SRCS)"

# The kept-net build and the netlist that the flow places run side by side.
netlist-smoke:
	$(MAKE) --no-print-directory -j2 netlist-smoke-kept netlist-smoke-placed

netlist-smoke-kept:
	$(SIGNOFF_RUN) --build $(SIGNOFF_DIR) --only netlist_ --without placed

netlist-smoke-placed: $(FLOW_DIR)/$(TOP).json
	$(SIGNOFF_RUN) --build $(SIGNOFF_DIR)/placed --only netlist_placed --set placed_json=$<

four-state:
	$(SIGNOFF_RUN) --build $(SIGNOFF_DIR)/four-state --only four_state
