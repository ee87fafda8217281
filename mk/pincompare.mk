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
