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

# Testbench checkers update their scoreboards with '=' and drive with '<=' from
# initial blocks, and read only the fields they compare.
TBF_VL_TB := $(TBF_VL) -Wno-BLKSEQ -Wno-INITIALDLY -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET

TBF_FH_SRCS := rtl/fh/fh_clocking.sv rtl/fh/fh_rx.sv rtl/fh/fh_rx_core.sv rtl/fh/fh_lane.sv \
               rtl/fh/fh_trainer.sv rtl/fh/rx_ctrl.sv rtl/lib/lib_sync2.sv rtl/lib/lib_reset_sync.sv \
               rtl/tech/ecp5/lib_lvds_in.sv rtl/tech/ecp5/lib_delay.sv rtl/tech/ecp5/lib_iddr_x2.sv \
               rtl/tech/ecp5/lib_eclk_sync.sv rtl/tech/ecp5/lib_clk_div2.sv rtl/lib/sim/ILVDS.sv \
               rtl/lib/sim/DELAYF.sv rtl/lib/sim/IDDRX2F.sv rtl/lib/sim/ECLKSYNCB.sv rtl/lib/sim/CLKDIVF.sv
TBF_FH_TB   := tb/models/radio_model.sv tb/fh/lane_monitor.sv tb/fh/tb_fh.sv
TBF_FH_CASE := $(TBF_BUILD)/cases/fh_realtime_n16

# receiver runs: lane skew, frequency offset, CRC error, clock removal and relock
TBF_FH_RUNS := \
    plus100:+radio_ppm=100,+radio_skew0=0.0,+radio_skew1=1.3,+radio_skew2=2.6,+radio_skew3=3.9 \
    minus100:+radio_ppm=-100,+radio_skew0=4.0,+radio_skew1=2.7,+radio_skew2=1.4,+radio_skew3=0.1

.PHONY: tb-fh

$(TBF_FH_CASE)/lane0.ent: $(TBF_FH_CASE)/lane0.blk tb/bridge/lane_entries.py
	$(PYTHON) tb/bridge/lane_entries.py $(TBF_FH_CASE)

$(TBF_BUILD)/fh/tb_fh: $(TBF_FH_SRCS) $(TBF_FH_TB)
	@mkdir -p $(TBF_BUILD)
	$(TBF_VL_TB) --Mdir $(TBF_BUILD)/fh -o tb_fh --top-module tb_fh $(TBF_FH_TB) $(TBF_FH_SRCS) \
	  > $(TBF_BUILD)/fh_build.log

tb-fh: $(TBF_BUILD)/fh/tb_fh $(TBF_FH_CASE)/lane0.ent
	@status=0; passed=0; failed=0; \
	for run in $(TBF_FH_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ',' ' '); \
	  echo "tb-fh: run $$name ($$args)"; \
	  $(TBF_BUILD)/fh/tb_fh +radio_dir=$(TBF_FH_CASE) $$args $(TBF_RUN) > $(TBF_BUILD)/tb_fh_$$name.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $(TBF_BUILD)/tb_fh_$$name.log; \
	  line=$$(grep -E "^[0-9]+ passed, [0-9]+ failed" $(TBF_BUILD)/tb_fh_$$name.log) || { status=1; failed=$$((failed + 1)); echo "tb-fh: run $$name ended without a result"; continue; }; \
	  passed=$$((passed + $$(echo $$line | cut -d' ' -f1))); failed=$$((failed + $$(echo $$line | cut -d' ' -f3))); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

.PHONY: tb-fh-plant

# each planted fault must make tb-fh fail: a wrong word expected on lane 2, and
# the automatic relock turned off
tb-fh-plant: $(TBF_BUILD)/fh/tb_fh $(TBF_FH_CASE)/lane0.ent
	@rm -rf $(TBF_BUILD)/plant_fh && mkdir -p $(TBF_BUILD)/plant_fh
	@cp $(TBF_FH_CASE)/lane*.blk $(TBF_FH_CASE)/lane*.ent $(TBF_BUILD)/plant_fh/
	@$(PYTHON) -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); f = lines[99].split(); \
	  f[2] = "%08x" % (int(f[2], 16) ^ 1); lines[99] = " ".join(f); open(sys.argv[2], "w").write("\n".join(lines))' \
	  $(TBF_FH_CASE)/lane2.ent $(TBF_BUILD)/plant_fh/lane2.ent
	@caught=0; \
	echo "tb-fh-plant: corrupted word expected on lane 2"; \
	if $(TBF_BUILD)/fh/tb_fh +radio_dir=$(TBF_BUILD)/plant_fh +radio_ppm=100 $(TBF_RUN) \
	  > $(TBF_BUILD)/plant_fh/word.log 2>&1; then echo "tb-fh-plant: not caught"; \
	else grep -E "^FAIL" $(TBF_BUILD)/plant_fh/word.log; caught=$$((caught + 1)); fi; \
	echo "tb-fh-plant: automatic relock off"; \
	if $(TBF_BUILD)/fh/tb_fh +radio_dir=$(TBF_FH_CASE) +radio_ppm=100 +plant_manual_relock $(TBF_RUN) \
	  > $(TBF_BUILD)/plant_fh/relock.log 2>&1; then echo "tb-fh-plant: not caught"; \
	else grep -E "^FAIL" $(TBF_BUILD)/plant_fh/relock.log; caught=$$((caught + 1)); fi; \
	echo "tb-fh-plant: $$caught of 2 planted faults caught"; [ $$caught -eq 2 ]
