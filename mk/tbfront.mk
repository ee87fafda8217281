# SDRAM and radio models, bridge and fronthaul unit testbenches

TBF_BUILD := $(BUILD)/tbfront
TBF_VL    := verilator --binary --timing -Wall -j 2 --timescale 1ps/1ps
TBF_RUN   := +verilator+error+limit+1000000

.PHONY: tb-sdram-model

# SDRAM model against its own checks, in Verilator and Icarus
tb-sdram-model:
	@mkdir -p $(TBF_BUILD)
	@echo "tb-sdram-model: verilator"
	$(TBF_VL) --Mdir $(TBF_BUILD)/sdram_model -o sdram_model_tb --top-module sdram_model_tb \
	  tb/models/sdram_model.sv tb/bridge/sdram_model_tb.sv > $(TBF_BUILD)/sdram_model_build.log
	$(TBF_BUILD)/sdram_model/sdram_model_tb $(TBF_RUN) > $(TBF_BUILD)/sdram_model_tb.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|passed," $(TBF_BUILD)/sdram_model_tb.log; exit $$status
	@echo "tb-sdram-model: icarus"
	iverilog -g2012 -o $(TBF_BUILD)/sdram_model_tb.vvp tb/models/sdram_model.sv tb/bridge/sdram_model_tb.sv
	vvp -n $(TBF_BUILD)/sdram_model_tb.vvp > $(TBF_BUILD)/sdram_model_tb_icarus.log 2>&1; \
	  status=$$?; grep -E "passed," $(TBF_BUILD)/sdram_model_tb_icarus.log || status=1; exit $$status

# model scenarios for the testbenches
$(TBF_BUILD)/cases/%/lane0.blk: tests/cases/%.json $(wildcard model/*.py)
	@mkdir -p $(dir $@)
	$(PYTHON) -m model run $< --out $(dir $@)

.PHONY: tb-radio-model

# radio model against an independent sampler, in Verilator and Icarus
tb-radio-model: $(TBF_BUILD)/cases/short_n16/lane0.blk
	@echo "tb-radio-model: verilator"
	$(TBF_VL) --Mdir $(TBF_BUILD)/radio_model -o radio_model_tb --top-module radio_model_tb \
	  tb/models/radio_model.sv tb/fh/radio_model_tb.sv > $(TBF_BUILD)/radio_model_build.log
	$(TBF_BUILD)/radio_model/radio_model_tb +radio_dir=$(TBF_BUILD)/cases/short_n16 \
	  > $(TBF_BUILD)/radio_model_tb.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|passed," $(TBF_BUILD)/radio_model_tb.log; exit $$status
	@echo "tb-radio-model: icarus"
	iverilog -g2012 -o $(TBF_BUILD)/radio_model_tb.vvp tb/models/radio_model.sv tb/fh/radio_model_tb.sv
	vvp -n $(TBF_BUILD)/radio_model_tb.vvp +radio_dir=$(TBF_BUILD)/cases/short_n16 \
	  > $(TBF_BUILD)/radio_model_tb_icarus.log 2>&1; \
	  status=$$?; grep -E "passed," $(TBF_BUILD)/radio_model_tb_icarus.log || status=1; exit $$status
