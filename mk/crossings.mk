# Clock crossing check on the routed design

CROSSINGS_RUN ?= $(BUILD)/flow/seed$(SEED)

.PHONY: crossings crossings-test

# check every crossing of the committed seed's routed result
crossings:
	$(PYTHON) flow/check_crossings.py --table flow/crossings.tsv \
	    --netlist $(CROSSINGS_RUN)/routed.json --report $(CROSSINGS_RUN)/report.json

# the check on small designs with planted faults
crossings-test:
	$(PYTHON) -m pytest -q flow/tests/test_check_crossings.py
