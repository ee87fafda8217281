# Hand-off documents

HANDOFF_DIR   := $(BUILD)/handoff
FLOORPLAN_DOC ?= doc/floorplan.rst

.PHONY: floorplan-doc-check

# Bind the hard blocks as flow/pnr.sh does, list their sites, and stop
# before placement. The tables are then written from those sites and the
# rules in flow/floorplan.py, and must equal the committed document.
floorplan-doc-check: $(FLOW_DIR)/$(TOP).json
	$(PYTHON) -m pytest -q flow/tests/test_floorplan_table.py
	@mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/floorplan_sites.tsv
	FLOORPLAN_SITES=$(HANDOFF_DIR)/floorplan_sites.tsv nextpnr-ecp5 $(DEVICE_ARGS) --lpf $(LPF) --json $< \
	  --pre-pack flow/promote_resets.py --pre-place flow/floorplan.py --pre-place flow/floorplan_sites.py \
	  --log $(HANDOFF_DIR)/floorplan_sites.log > $(HANDOFF_DIR)/floorplan_sites.out 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/floorplan_sites.out; exit 1; }
	@grep "^floorplan" $(HANDOFF_DIR)/floorplan_sites.out
	$(PYTHON) flow/floorplan_table.py --sites $(HANDOFF_DIR)/floorplan_sites.tsv --doc $(FLOORPLAN_DOC) --out $(HANDOFF_DIR)/floorplan.rst
	cmp -s $(HANDOFF_DIR)/floorplan.rst $(FLOORPLAN_DOC) || { echo "$(FLOORPLAN_DOC) is out of date: copy $(HANDOFF_DIR)/floorplan.rst"; exit 1; }
	@echo "floorplan-doc-check: $(FLOORPLAN_DOC) matches the floorplan"
