# Pins and I/O standards against release 1.0

PIN_REFERENCE := tests/cases/pins_release_1.0.tsv

.PHONY: pin-compare pin-reference

# CI: the script's own tests, then the constraints against the committed reference
pin-compare:
	@echo "pin-compare: tests of flow/compare_pins.py"
	$(PYTHON) -m pytest -q flow/tests/test_compare_pins.py
	@echo "pin-compare: $(LPF) against $(PIN_REFERENCE)"
	$(PYTHON) flow/compare_pins.py --lpf $(LPF) --reference $(PIN_REFERENCE)

# Outside CI, since it needs the history: the reference written again from
# commit da0b196 must equal the committed one.
pin-reference:
	@mkdir -p $(BUILD)/pins
	$(PYTHON) flow/compare_pins.py --write --commit da0b196 --reference $(BUILD)/pins/pins_release_1.0.tsv
	cmp $(BUILD)/pins/pins_release_1.0.tsv $(PIN_REFERENCE)
	@echo "pin-reference: $(PIN_REFERENCE) equals the list written from da0b196"

# On-die LVDS termination of the fronthaul pairs, read back from the packed
# configuration. The stand-in places the five LVDS inputs on their pins with
# the constraints' own lines, which takes seconds; the full check reads the
# committed seed's run of make pnr.
TERM_BUILD := $(BUILD)/term
TERM_CELLS := read_verilog -lib +/ecp5/cells_sim.v; read_slang --empty-blackboxes -v $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: lvds-termination lvds-termination-full

lvds-termination:
	@mkdir -p $(TERM_BUILD)
	grep -E '^(LOCATE COMP|IOBUF PORT) "(fh_|clk25")' $(LPF) > $(TERM_BUILD)/term.lpf
	yosys -q -l $(TERM_BUILD)/synth.log -p "$(TERM_CELLS) tests/cases/term_top.sv rtl/tech/ecp5/lib_lvds_in.sv \
	    --top term_top; synth_ecp5 -top term_top -json $(TERM_BUILD)/term.json"
	nextpnr-ecp5 $(DEVICE_ARGS) --json $(TERM_BUILD)/term.json --lpf $(TERM_BUILD)/term.lpf \
	    --textcfg $(TERM_BUILD)/term.config --log $(TERM_BUILD)/pnr.log > /dev/null 2>&1
	ecppack $(TERM_BUILD)/term.config $(TERM_BUILD)/term.bit
	ecpunpack $(TERM_BUILD)/term.bit $(TERM_BUILD)/term_unpacked.config
	$(PYTHON) flow/check_termination.py --lpf $(LPF) --config $(TERM_BUILD)/term.config
	$(PYTHON) flow/check_termination.py --lpf $(LPF) --config $(TERM_BUILD)/term_unpacked.config

lvds-termination-full:
	ecpunpack $(FLOW_DIR)/seed$(SEED)/prach_top.bit $(FLOW_DIR)/seed$(SEED)/prach_top_unpacked.config
	$(PYTHON) flow/check_termination.py --lpf $(LPF) --config $(FLOW_DIR)/seed$(SEED)/prach_top.config
	$(PYTHON) flow/check_termination.py --lpf $(LPF) --config $(FLOW_DIR)/seed$(SEED)/prach_top_unpacked.config
