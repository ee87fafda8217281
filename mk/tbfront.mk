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
