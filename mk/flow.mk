# Lint, synthesis, place and route of the whole design

FLOW_DIR    := $(BUILD)/flow
LPF         := constraints/prach.lpf
SEED        := $(shell cat flow/seed.txt)
OTHER_SEEDS := $(filter-out $(SEED),1 2 3 4)
DEVICE_ARGS := --85k --package CABGA381 --speed 8

RTL_PKG     := rtl/core/prach_pkg.sv
RTL_UNITS   := $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/fh/*.sv rtl/bridge/*.sv rtl/core/*.sv rtl/host/*.sv rtl/top/*.sv)))
RTL_LIB     := $(sort $(wildcard rtl/lib/*.sv))
RTL_TECH    := $(sort $(wildcard rtl/tech/ecp5/*.sv))
RTL_PRIMS   := $(sort $(wildcard rtl/lib/sim/*.sv))
SYN_SRCS    := $(RTL_PKG) $(RTL_LIB) $(RTL_TECH) $(RTL_UNITS)
SIM_SRCS    := $(SYN_SRCS) $(RTL_PRIMS)

.PHONY: lint elab lpf-parse synth pack pin-check pnr pnr-report pnr-seeds pnr-diagnostic flow-test mutants

# lint every RTL file through the top level
lint:
	@mkdir -p $(FLOW_DIR)
	@echo "lint: $(words $(SIM_SRCS)) files"
	verilator --lint-only -Wall --timing --timescale 1ps/1ps -Irtl/gen --top-module $(TOP) $(wildcard rtl/*/*.vlt) $(SIM_SRCS)
	@echo "lint: clean"

# elaborate only, for planted faults that must still build
elab:
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --timing --timescale 1ps/1ps -Irtl/gen --top-module $(TOP) $(SIM_SRCS)

lpf-parse:
	$(PYTHON) -c "import sys; sys.path.insert(0, 'flow'); import check_pins; e = check_pins.parse_lpf('$(LPF)')[2]; sys.exit(1 if any('not understood' in x for x in e) else 0)"

# synthesize for the device
$(FLOW_DIR)/$(TOP).json: $(SYN_SRCS) $(wildcard rtl/gen/*.hex) flow/synth.tcl
	@mkdir -p $(FLOW_DIR)
	SRCS="$(SYN_SRCS)" TOP=$(TOP) OUT=$(FLOW_DIR) yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl
	@grep -A40 "Printing statistics" $(FLOW_DIR)/synth.log | tail -40 > $(FLOW_DIR)/synth_stat.txt || true

synth: $(FLOW_DIR)/$(TOP).json
	$(PYTHON) flow/utilisation.py --synth-log $(FLOW_DIR)/synth.log

# pack onto the device with the real pins, no placement
pack: $(FLOW_DIR)/$(TOP).json
	nextpnr-ecp5 $(DEVICE_ARGS) --lpf $(LPF) --json $< --pack-only --log $(FLOW_DIR)/pack.log
	@grep -E "Info: +(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_IO|EHXPLLL)" $(FLOW_DIR)/pack.log || true

PIN_NETLIST ?= $(FLOW_DIR)/$(TOP).json
pin-check: $(PIN_NETLIST)
	$(PYTHON) -m pytest -q flow/tests
	@mkdir -p $(FLOW_DIR)
	$(PYTHON) flow/check_pins.py --lpf $(LPF) --netlist $(PIN_NETLIST) --top $(TOP) --table $(FLOW_DIR)/pins.rst
	cmp -s $(FLOW_DIR)/pins.rst doc/pins.rst || { echo "doc/pins.rst is out of date: copy $(FLOW_DIR)/pins.rst"; exit 1; }

# place and route on the committed seed. nextpnr stops with an error when a
# clock misses its target; its report and SDF are written before that.
export PNR_EXTRA ?=

pnr: $(FLOW_DIR)/$(TOP).json
	flow/pnr.sh $< $(SEED) $(FLOW_DIR)/seed$(SEED)

# figures, worst paths and placement picture of the committed seed's run
PNR_RUN ?= $(FLOW_DIR)/seed$(SEED)
pnr-report:
	$(PYTHON) flow/worst_paths.py $(PNR_RUN)/report.json > $(PNR_RUN)/worst_paths.md
	$(PYTHON) flow/worst_paths.py --cross $(PNR_RUN)/report.json > $(PNR_RUN)/worst_paths_cross.md
	$(PYTHON) flow/worst_paths.py --resets $(PNR_RUN)/report.json > $(PNR_RUN)/reset_globals.md
	$(PYTHON) flow/placement_png.py $(PNR_RUN)/routed.json $(PNR_RUN)/placement.png > $(PNR_RUN)/placement_legend.txt
	cat $(PNR_RUN)/worst_paths.md
	$(PYTHON) flow/timing_summary.py $(PNR_RUN)

# the committed seed and three others side by side, judged as a release:
# every clock, hold too, met on the committed seed and on at least one other
pnr-seeds: $(FLOW_DIR)/$(TOP).json
	for seed in $(SEED) $(OTHER_SEEDS); do flow/pnr.sh $< $$seed $(FLOW_DIR)/seed$$seed & done; wait
	$(MAKE) --no-print-directory hold-seeds || true
	$(PYTHON) flow/timing_summary.py --committed $(FLOW_DIR)/seed$(SEED) $(foreach s,$(OTHER_SEEDS),$(FLOW_DIR)/seed$(s))

# Diagnostic runs only: nextpnr writes the routed netlist although timing
# fails, so that a failing run can be read. No record calls these met.
pnr-diagnostic: $(FLOW_DIR)/$(TOP).json
	for seed in $(SEED) $(OTHER_SEEDS); do \
	  PNR_EXTRA=--timing-allow-fail flow/pnr.sh $< $$seed $(FLOW_DIR)/diagnostic/seed$$seed & done; wait
	$(PYTHON) flow/timing_summary.py $(foreach s,$(SEED) $(OTHER_SEEDS),$(FLOW_DIR)/diagnostic/seed$(s))

# planted faults, drawn into tests/mutants.tsv before they are run
mutants: $(FLOW_DIR)/$(TOP).json
	PIN_NETLIST=$(abspath $(FLOW_DIR)/$(TOP).json) $(PYTHON) flow/mutants.py run

# I/O-cell registers of the SDRAM and USB pins on the routed design
io-regs:
	$(PYTHON) flow/check_io_regs.py $(FLOW_DIR)/seed$(SEED)/routed.json --report $(FLOW_DIR)/seed$(SEED)/report.json
