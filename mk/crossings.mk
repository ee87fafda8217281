# Clock crossing check

CROSSINGS_RUN ?= $(BUILD)/flow/seed$(SEED)
CROSSINGS_DIR := $(BUILD)/crossings

.PHONY: crossings crossings-pack crossings-test

# check every crossing of the committed seed's routed result
crossings:
	$(PYTHON) flow/check_crossings.py --table flow/crossings.tsv \
	    --netlist $(CROSSINGS_RUN)/routed.json --report $(CROSSINGS_RUN)/report.json

# check the crossings of the packed netlist, delays unbounded
$(CROSSINGS_DIR)/packed.json: $(BUILD)/flow/$(TOP).json constraints/prach.lpf
	@mkdir -p $(CROSSINGS_DIR)
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/prach.lpf --json $< \
	    --pack-only --write $@ --log $(CROSSINGS_DIR)/pack.log > /dev/null

crossings-pack: $(CROSSINGS_DIR)/packed.json
	$(PYTHON) flow/check_crossings.py --table flow/crossings.tsv --structure-only --netlist $<

# the check on small designs with planted faults
crossings-test:
	$(PYTHON) -m pytest -q flow/tests/test_check_crossings.py
