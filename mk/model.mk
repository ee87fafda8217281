# Bit-exact model

MODEL_PY    := /usr/bin/python3
MODEL_BUILD := build/model

.PHONY: tables tables-check

tables:
	$(MODEL_PY) model/gen_tables.py --out rtl/gen

tables-check:
	mkdir -p $(MODEL_BUILD)/tables
	$(MODEL_PY) model/gen_tables.py --out $(MODEL_BUILD)/tables
	diff -q rtl/gen/zc_table.hex $(MODEL_BUILD)/tables/zc_table.hex
	diff -q rtl/gen/fft_twiddle.hex $(MODEL_BUILD)/tables/fft_twiddle.hex
	@echo "tables-check: generated tables match"

.PHONY: model-test model-plant model-cases

model-test:
	$(MODEL_PY) -m pytest -v -p no:cacheprovider model/tests

model-plant:
	$(MODEL_PY) model/plant_errors.py --work $(MODEL_BUILD)/plant

# The long top-level cases (hundreds of full-size slots) run with their own targets.
MODEL_LONG_CASES := top_stream_n251 top_burst_n251 top_switch_n251
MODEL_CASES := $(filter-out $(MODEL_LONG_CASES),$(basename $(notdir $(wildcard tests/cases/*.json))))

model-cases: $(addprefix $(MODEL_BUILD)/cases/,$(addsuffix /reports.hex,$(MODEL_CASES)))

$(MODEL_BUILD)/cases/%/reports.hex: tests/cases/%.json model/*.py
	$(MODEL_PY) -m model run $< --out $(MODEL_BUILD)/cases/$*

# Statistics, outside CI
MODEL_CORES ?= 12

.PHONY: stats-calibrate stats-noise stats-users

stats-calibrate:
	$(MODEL_PY) -m model stats-calibrate --cores $(MODEL_CORES) --out $(MODEL_BUILD)/stats

stats-noise:
	$(MODEL_PY) -m model stats-noise --cores $(MODEL_CORES) --out $(MODEL_BUILD)/stats

stats-users:
	$(MODEL_PY) -m model stats-users --cores $(MODEL_CORES) --out $(MODEL_BUILD)/stats

# Other occasion lengths at the calibrated registers, outside CI
STATS_LENGTHS ?= 139 64 16

.PHONY: stats-lengths

stats-lengths:
	status=0; \
	for bins in $(STATS_LENGTHS); do \
	  $(MODEL_PY) -m model stats-noise --bins $$bins --cores $(MODEL_CORES) --out $(MODEL_BUILD)/stats-n$$bins || status=1; \
	done; \
	$(MODEL_PY) -m model stats-users --bins 139 --cores $(MODEL_CORES) --out $(MODEL_BUILD)/stats-n139 || status=1; \
	exit $$status
