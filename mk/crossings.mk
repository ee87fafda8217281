# Clock crossing check

CROSSINGS_RUN ?= $(BUILD)/flow/seed$(SEED)
CROSSINGS_DIR := $(BUILD)/crossings

.PHONY: crossings crossings-pack crossings-test

# check every crossing of the committed seed's routed result
crossings:
	$(PYTHON) flow/check_crossings.py --table flow/crossings.tsv \
	    --netlist $(CROSSINGS_RUN)/routed.json --report $(CROSSINGS_RUN)/report.json

# check the crossings of the synthesized netlist after packing, delays
# unbounded; run it after make synth
CROSSINGS_NETLIST ?= $(BUILD)/flow/$(TOP).json

crossings-pack:
	@mkdir -p $(CROSSINGS_DIR)
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/prach.lpf \
	    --json $(CROSSINGS_NETLIST) --pack-only --write $(CROSSINGS_DIR)/packed.json \
	    --log $(CROSSINGS_DIR)/pack.log > /dev/null
	$(PYTHON) flow/check_crossings.py --table flow/crossings.tsv --structure-only \
	    --netlist $(CROSSINGS_DIR)/packed.json

# the check on small designs with planted faults
crossings-test:
	$(PYTHON) -m pytest -q flow/tests/test_check_crossings.py
