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
STATS_OUT   ?= $(MODEL_BUILD)/stats
STATS_ENV   := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

.PHONY: stats-calibrate stats-noise stats-users stats-points stats-lengths

# Every length with the automatic window and guard, then the lengths that use DELAY_RULES by hand
STATS_MANUAL_LENGTHS := 64 139 251
STATS_MANUAL_RULES   := 4 8

stats-calibrate:
	$(STATS_ENV) $(MODEL_PY) -m model stats-calibrate --cores $(MODEL_CORES) --out $(MODEL_BUILD)/calibrate
	$(STATS_ENV) $(MODEL_PY) -m model stats-calibrate --cores $(MODEL_CORES) --out $(MODEL_BUILD)/calibrate-manual \
	  --lengths $(STATS_MANUAL_LENGTHS) --delay-rules $(STATS_MANUAL_RULES) --keep-others

stats-noise:
	$(STATS_ENV) $(MODEL_PY) -m model stats-noise --cores $(MODEL_CORES) --out $(STATS_OUT)

stats-users:
	$(STATS_ENV) $(MODEL_PY) -m model stats-users --cores $(MODEL_CORES) --out $(STATS_OUT)

# Both runs from an empty folder, then the table of every point; a point without its two summaries fails
STATS_POINTS := $(MODEL_BUILD)/stats-points

stats-points:
	rm -rf $(STATS_POINTS); status=0; \
	$(STATS_ENV) $(MODEL_PY) -m model stats-noise --cores $(MODEL_CORES) --out $(STATS_POINTS) || status=1; \
	$(STATS_ENV) $(MODEL_PY) -m model stats-users --cores $(MODEL_CORES) --out $(STATS_POINTS) || status=1; \
	$(MODEL_PY) -m model stats-points --out $(STATS_POINTS) || status=1; \
	exit $$status

# The lowest mean cell power of each power-shift band, at the lowest input level, with the common registers
STATS_LENGTHS ?= 23 46 91 182

stats-lengths:
	$(STATS_ENV) $(MODEL_PY) -m model stats-noise --lengths $(STATS_LENGTHS) --sigmas 13 \
	  --cores $(MODEL_CORES) --out $(MODEL_BUILD)/stats-lengths
