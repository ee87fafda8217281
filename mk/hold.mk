# Hold check and interface figures of the routed design

HOLD_RUN   ?= $(FLOW_DIR)/seed$(SEED)

# A run that missed a clock has its netlist from the identical diagnostic
# rerun that flow/pnr.sh makes.
routed_of = $(firstword $(wildcard $(1)/routed.json $(1)/diagnostic/routed.json) $(1)/routed.json)
HOLD_PLANT := $(BUILD)/hold/plant

# PLL B's two outputs meet only in the report FIFO, which the specification
# lists as an asynchronous crossing.
HOLD_CHECK  = $(PYTHON) flow/hold_check.py --lpf $(LPF) --asynchronous clk_core:clk_rpt

.PHONY: hold hold-seeds hold-plant hold-test io-timing io-budget-check io-budget-test

# check the committed seed's routed result
hold:
	$(HOLD_CHECK) --sdf $(HOLD_RUN)/prach_top.sdf --netlist $(call routed_of,$(HOLD_RUN)) \
	    --report $(HOLD_RUN)/hold.md --json $(HOLD_RUN)/hold.json

# the four seeds side by side, then one table
hold-seeds:
	@for seed in $(SEED) $(OTHER_SEEDS); do \
	    run=$(FLOW_DIR)/seed$$seed; rm -f $$run/hold.json; \
	    netlist=$$run/routed.json; [ -f $$netlist ] || netlist=$$run/diagnostic/routed.json; \
	    echo "hold-seeds: seed $$seed started"; \
	    $(HOLD_CHECK) --sdf $$run/prach_top.sdf --netlist $$netlist \
	        --report $$run/hold.md --json $$run/hold.json > $$run/hold.log 2>&1 & \
	done; wait
	@for seed in $(SEED) $(OTHER_SEEDS); do tail -1 $(FLOW_DIR)/seed$$seed/hold.log | sed "s/^/seed $$seed: /"; done
	$(PYTHON) flow/hold_check.py --summary $(foreach s,$(SEED) $(OTHER_SEEDS),$(FLOW_DIR)/seed$(s))

# A copy of the committed seed's SDF, whose worst endpoint gets its capture
# clock 3 ns late, must fail with a violation at that endpoint.
hold-plant: hold
	@mkdir -p $(HOLD_PLANT)
	$(PYTHON) flow/plant_sdf.py $(HOLD_RUN)/prach_top.sdf $(HOLD_PLANT)/prach_top.sdf --worst $(HOLD_RUN)/hold.json --add 3
	@$(HOLD_CHECK) --sdf $(HOLD_PLANT)/prach_top.sdf --netlist $(call routed_of,$(HOLD_RUN)) \
	    --report $(HOLD_PLANT)/hold.md --json $(HOLD_PLANT)/hold.json > $(HOLD_PLANT)/hold.log 2>&1; \
	status=$$?; grep "hold: violation\|hold: FAIL" $(HOLD_PLANT)/hold.log; \
	[ $$status -eq 1 ] || { echo "hold-plant: late capture clock NOT caught (exit $$status)"; exit 1; }
	@$(PYTHON) -c "import json, sys; clean, planted = (json.load(open(p)) for p in sys.argv[1:]); \
	    target = clean['worst'][0]['cell']; found = [w for w in planted['worst'] if w['cell'] == target and w['slack'] < 0]; \
	    print('hold-plant: caught at', target, 'slack', round(found[0]['slack'], 3)) if found else None; \
	    sys.exit(0 if found else 1)" $(HOLD_RUN)/hold.json $(HOLD_PLANT)/hold.json || \
	    { echo "hold-plant: the violation is not at the planted endpoint"; exit 1; }

# the check on a hand-written design with planted faults
hold-test:
	$(PYTHON) -m pytest -q flow/tests/test_hold_check.py

# Set IO_TIMING_DIR to write the figures of a run that is read only.
IO_TIMING_DIR ?= $(HOLD_RUN)

# routed figures of the interface budgets
io-timing:
	@mkdir -p $(IO_TIMING_DIR)
	$(PYTHON) flow/io_timing.py --sdf $(HOLD_RUN)/prach_top.sdf --netlist $(call routed_of,$(HOLD_RUN)) \
	    --lpf $(LPF) --report $(IO_TIMING_DIR)/io_timing.md --rows $(IO_TIMING_DIR)/io_budget.tsv

# the routed rows of the specification's budgets against that run
io-budget-check: io-timing
	$(PYTHON) flow/io_budget_check.py --spec doc/specification.rst --rows $(IO_TIMING_DIR)/io_budget.tsv

# the comparison on edited figures and rows
io-budget-test:
	$(PYTHON) -m pytest -q flow/tests/test_io_budget_check.py
