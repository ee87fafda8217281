# Hand-off documents: floorplan tables and utilisation per unit

HANDOFF_DIR   := $(BUILD)/handoff
FLOORPLAN_DOC ?= doc/floorplan.rst

.PHONY: floorplan-doc-check utilisation-units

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

# Synthesize again with the hierarchy kept, so that every cell belongs to
# exactly one instance. The flattened build of flow/synth.tcl stays the
# design's real figure; both are printed.
UNITS_DIR := $(BUILD)/units
$(UNITS_DIR)/$(TOP)_units.json: $(SYN_SRCS) $(wildcard rtl/gen/*.hex) flow/synth_units.tcl
	@mkdir -p $(UNITS_DIR)
	SRCS="$(SYN_SRCS)" TOP=$(TOP) OUT=$(UNITS_DIR) TMPDIR=/tmp yosys -q -l $(UNITS_DIR)/synth_units.log -c flow/synth_units.tcl

utilisation-units: $(UNITS_DIR)/$(TOP)_units.json $(FLOW_DIR)/$(TOP).json
	$(PYTHON) -m pytest -q flow/tests/test_utilisation_units.py
	set -o pipefail; $(PYTHON) flow/utilisation_units.py $< --stat-log $(UNITS_DIR)/synth_units.log \
	  --flat-log $(FLOW_DIR)/synth.log --flat-netlist $(FLOW_DIR)/$(TOP).json --detail \
	  | tee $(UNITS_DIR)/utilisation_units.md
	@echo "utilisation-units: commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl flow mk || echo ', with local changes')"
