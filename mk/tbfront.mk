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
# initial blocks, read only the fields they compare, and take delays from run-time values.
TBF_VL_TB := $(TBF_VL) -Wno-BLKSEQ -Wno-INITIALDLY -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM -Wno-ZERODLY

TBF_FH_SRCS := rtl/fh/fh_clocking.sv rtl/fh/fh_rx.sv rtl/fh/fh_rx_core.sv rtl/fh/fh_lane.sv \
               rtl/fh/fh_trainer.sv rtl/fh/rx_ctrl.sv rtl/lib/lib_sync2.sv rtl/lib/lib_reset_sync.sv \
               rtl/tech/ecp5/lib_lvds_in.sv rtl/tech/ecp5/lib_delay.sv rtl/tech/ecp5/lib_iddr_x2.sv \
               rtl/tech/ecp5/lib_eclk_sync.sv rtl/tech/ecp5/lib_clk_div2.sv rtl/lib/sim/ILVDS.sv \
               rtl/lib/sim/DELAYF.sv rtl/lib/sim/IDDRX2F.sv rtl/lib/sim/ECLKSYNCB.sv rtl/lib/sim/CLKDIVF.sv
TBF_FH_TB   := tb/models/radio_model.sv tb/fh/lane_monitor.sv tb/fh/lock_checker.sv tb/fh/tb_fh.sv
TBF_FH_CASE := $(TBF_BUILD)/cases/fh_realtime_n16

# receiver runs: lane skew, frequency offset, CRC error, clock removal and relock,
# then invalid sync headers on a lane of its own
TBF_FH_RUNS := \
    plus100:+radio_ppm=100,+radio_skew0=0.0,+radio_skew1=1.3,+radio_skew2=2.6,+radio_skew3=3.9 \
    minus100:+radio_ppm=-100,+radio_skew0=4.0,+radio_skew1=2.7,+radio_skew2=1.4,+radio_skew3=0.1 \
    headers:+headers

.PHONY: tb-fh

$(TBF_FH_CASE)/lane0.ent: $(TBF_FH_CASE)/lane0.blk tb/bridge/lane_entries.py
	$(PYTHON) tb/bridge/lane_entries.py $(TBF_FH_CASE)

$(TBF_BUILD)/fh/tb_fh: $(TBF_FH_SRCS) $(TBF_FH_TB)
	@mkdir -p $(TBF_BUILD)
	$(TBF_VL_TB) --Mdir $(TBF_BUILD)/fh -o tb_fh --top-module tb_fh $(TBF_FH_TB) $(TBF_FH_SRCS) \
	  > $(TBF_BUILD)/fh_build.log

# Unknown headers exist only in four states, so the header case runs in Icarus too.
$(TBF_BUILD)/fh/tb_fh.vvp: $(TBF_FH_SRCS) $(TBF_FH_TB)
	@mkdir -p $(dir $@)
	iverilog -g2012 -s tb_fh -o $@ $(TBF_FH_TB) $(TBF_FH_SRCS) > $(TBF_BUILD)/fh_icarus_build.log 2>&1 || \
	  { cat $(TBF_BUILD)/fh_icarus_build.log; exit 1; }

tb-fh: $(TBF_BUILD)/fh/tb_fh $(TBF_BUILD)/fh/tb_fh.vvp $(TBF_FH_CASE)/lane0.ent
	@status=0; passed=0; failed=0; \
	for run in $(TBF_FH_RUNS) icarus_headers:+headers; do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ',' ' '); \
	  sim="$(TBF_BUILD)/fh/tb_fh"; [ "$${name#icarus_}" = "$$name" ] || sim="vvp -n $(TBF_BUILD)/fh/tb_fh.vvp"; \
	  echo "tb-fh: run $$name ($$args)"; \
	  $$sim +radio_dir=$(TBF_FH_CASE) $$args $(TBF_RUN) > $(TBF_BUILD)/tb_fh_$$name.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $(TBF_BUILD)/tb_fh_$$name.log; \
	  line=$$(grep -E "^[0-9]+ passed, [0-9]+ failed" $(TBF_BUILD)/tb_fh_$$name.log) || { status=1; failed=$$((failed + 1)); echo "tb-fh: run $$name ended without a result"; continue; }; \
	  passed=$$((passed + $$(echo $$line | cut -d' ' -f1))); failed=$$((failed + $$(echo $$line | cut -d' ' -f3))); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

.PHONY: tb-fh-plant

# lock faults in copies of fh_lane: every header taken as good (two states),
# and an unknown header taken as good (four states, the branch order before the fix)
TBF_FH_LOCK_ANY     := s/header_good    <= (next_block\[35:32\] == SYNC_DATA) || (next_block\[35:32\] == SYNC_CONTROL);/header_good    <= 1'b1;/
TBF_FH_LOCK_UNKNOWN := s/^          if (header_good) begin/          if (header_good !== 1'b0) begin/

$(TBF_BUILD)/plant_lock/any/tb_fh: $(TBF_FH_SRCS) $(TBF_FH_TB)
	@mkdir -p $(dir $@)
	sed -e "$(TBF_FH_LOCK_ANY)" rtl/fh/fh_lane.sv > $(dir $@)fh_lane.sv
	@! cmp -s rtl/fh/fh_lane.sv $(dir $@)fh_lane.sv || { echo "tb-fh-plant: header fault changed nothing"; exit 1; }
	$(TBF_VL_TB) --Mdir $(dir $@) -o tb_fh --top-module tb_fh $(TBF_FH_TB) $(dir $@)fh_lane.sv \
	  $(filter-out rtl/fh/fh_lane.sv,$(TBF_FH_SRCS)) > $(dir $@)build.log

$(TBF_BUILD)/plant_lock/unknown/tb_fh.vvp: $(TBF_FH_SRCS) $(TBF_FH_TB)
	@mkdir -p $(dir $@)
	sed -e "$(TBF_FH_LOCK_UNKNOWN)" rtl/fh/fh_lane.sv > $(dir $@)fh_lane.sv
	@[ $$(grep -c "header_good !== 1'b0" $(dir $@)fh_lane.sv) -eq 2 ] || { echo "tb-fh-plant: unknown-header fault not placed twice"; exit 1; }
	iverilog -g2012 -s tb_fh -o $@ $(TBF_FH_TB) $(dir $@)fh_lane.sv $(filter-out rtl/fh/fh_lane.sv,$(TBF_FH_SRCS)) \
	  > $(dir $@)build.log 2>&1 || { cat $(dir $@)build.log; exit 1; }

# each planted fault must make tb-fh fail: a wrong word expected on lane 2, the
# automatic relock turned off, and the two lock faults above
tb-fh-plant: $(TBF_BUILD)/fh/tb_fh $(TBF_FH_CASE)/lane0.ent $(TBF_BUILD)/plant_lock/any/tb_fh \
             $(TBF_BUILD)/plant_lock/unknown/tb_fh.vvp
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
	echo "tb-fh-plant: every header taken as good"; \
	$(TBF_BUILD)/plant_lock/any/tb_fh +radio_dir=$(TBF_FH_CASE) +headers $(TBF_RUN) > $(TBF_BUILD)/plant_lock/any.log 2>&1; \
	if grep -q "^FAIL lock rule" $(TBF_BUILD)/plant_lock/any.log; then grep -m2 "^FAIL lock rule" $(TBF_BUILD)/plant_lock/any.log; \
	  caught=$$((caught + 1)); else echo "tb-fh-plant: not caught"; fi; \
	echo "tb-fh-plant: unknown header taken as good, in Icarus"; \
	vvp -n $(TBF_BUILD)/plant_lock/unknown/tb_fh.vvp +radio_dir=$(TBF_FH_CASE) +headers > $(TBF_BUILD)/plant_lock/unknown.log 2>&1; \
	if grep -q "^FAIL lock rule" $(TBF_BUILD)/plant_lock/unknown.log; then grep -m2 "^FAIL lock rule" $(TBF_BUILD)/plant_lock/unknown.log; \
	  caught=$$((caught + 1)); else echo "tb-fh-plant: not caught"; fi; \
	echo "tb-fh-plant: $$caught of 4 planted faults caught"; [ $$caught -eq 4 ]

TBF_BRIDGE_SRCS := rtl/core/prach_pkg.sv rtl/bridge/bridge_ctrl.sv rtl/bridge/bridge_top.sv \
                   rtl/lib/lib_sync2.sv rtl/lib/lib_reset_sync.sv rtl/lib/lib_async_fifo.sv rtl/lib/lib_ram_2clk.sv rtl/lib/lib_ram_1clk.sv \
                   rtl/tech/ecp5/lib_io_out_reg.sv rtl/tech/ecp5/lib_io_bidir_reg.sv \
                   rtl/lib/sim/OFS1P3DX.sv rtl/lib/sim/IFS1P3DX.sv rtl/lib/sim/BB.sv rtl/lib/sim/OB.sv
TBF_BRIDGE_TB   := tb/models/sdram_model.sv tb/bridge/lane_feeder.sv tb/bridge/replay_sink.sv \
                   tb/bridge/release_driver.sv tb/bridge/bridge_monitor.sv tb/bridge/tb_bridge.sv

$(TBF_BUILD)/bridge/tb_bridge: $(TBF_BRIDGE_SRCS) $(TBF_BRIDGE_TB)
	@mkdir -p $(TBF_BUILD)
	$(TBF_VL_TB) --Mdir $(TBF_BUILD)/bridge -o tb_bridge --top-module tb_bridge $(TBF_BRIDGE_TB) \
	  $(TBF_BRIDGE_SRCS) > $(TBF_BUILD)/bridge_build.log

$(TBF_BUILD)/cases/%/lane0.ent: $(TBF_BUILD)/cases/%/lane0.blk tb/bridge/lane_entries.py
	$(PYTHON) tb/bridge/lane_entries.py $(dir $@)

# The throttled run raises the controller's tRCD, tRP and tRFC by the model's
# throttle in a build copy, because bridge_ctrl keeps them as localparams.
TBF_THROTTLE_CK := 10

$(TBF_BUILD)/bridge_throttle/bridge_ctrl.sv: rtl/bridge/bridge_ctrl.sv
	@mkdir -p $(dir $@)
	sed -e 's/localparam int T_RCD  = 3;/localparam int T_RCD  = 3 + $(TBF_THROTTLE_CK);/' \
	    -e 's/localparam int T_RP   = 3;/localparam int T_RP   = 3 + $(TBF_THROTTLE_CK);/' \
	    -e 's/localparam int T_RFC  = 10;/localparam int T_RFC  = 10 + $(TBF_THROTTLE_CK);/' $< > $@
	@[ $$(grep -c "+ $(TBF_THROTTLE_CK);" $@) -eq 3 ] || { echo "tb-bridge-full: tRCD, tRP or tRFC not found in bridge_ctrl"; exit 1; }

$(TBF_BUILD)/bridge_throttle/tb_bridge: $(TBF_BUILD)/bridge_throttle/bridge_ctrl.sv $(TBF_BRIDGE_SRCS) $(TBF_BRIDGE_TB)
	$(TBF_VL_TB) -GTHROTTLE_CK=$(TBF_THROTTLE_CK) --Mdir $(TBF_BUILD)/bridge_throttle -o tb_bridge \
	  --top-module tb_bridge $(TBF_BRIDGE_TB) $(filter-out rtl/bridge/bridge_ctrl.sv,$(TBF_BRIDGE_SRCS)) \
	  $(TBF_BUILD)/bridge_throttle/bridge_ctrl.sv > $(TBF_BUILD)/bridge_throttle_build.log

# run one bridge test: binary, case, test name, log name
define tbf_bridge_run
	echo "$(4): $(3) on $(2)"; \
	$(1) +case=$(TBF_BUILD)/cases/$(2) +test=$(3) $(TBF_RUN) > $(TBF_BUILD)/$(4).log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL)|frame windows|stall of the core|high water|sdram [0-9]" $(TBF_BUILD)/$(4).log; \
	line=$$(grep -E "^[0-9]+ passed, [0-9]+ failed" $(TBF_BUILD)/$(4).log) || { status=1; failed=$$((failed + 1)); echo "$(4): ended without a result"; }; \
	[ -z "$$line" ] || { passed=$$((passed + $$(echo $$line | cut -d' ' -f1))); failed=$$((failed + $$(echo $$line | cut -d' ' -f3))); };
endef

# synthetic lane entries of the ring cases
$(TBF_BUILD)/cases/bridge/%/lane0.ent: tests/cases/bridge/%.json tb/bridge/synth_lanes.py
	$(PYTHON) tb/bridge/synth_lanes.py $< --out $(dir $@)

# ring cases named by the protocol models' counterexamples, as case:plusargs;
# the fast core clock keeps the replay level with the lanes
TBF_RING_CASES := \
    release_before_column:+core_ps=5000 \
    release_under_replay: \
    reset_in_header: \
    stale_release: \
    ring_full:+core_ps=10000 \
    stream_to_burst: \
    release_range: \
    lane_missing:+core_ps=10000 \
    short_frame: \
    radio_loss_mid_slot: \
    late_sof: \
    fh_reset_unjoined:

.PHONY: tb-bridge tb-bridge-full tb-bridge-plant

# short runs for CI: the SDRAM model's own checks, streaming capture of 16-bin
# slots, then the ring cases
tb-bridge: tb-sdram-model $(TBF_BUILD)/bridge/tb_bridge $(TBF_BUILD)/cases/bridge_short_n16/lane0.ent \
           $(foreach run,$(TBF_RING_CASES),$(TBF_BUILD)/cases/bridge/$(firstword $(subst :, ,$(run)))/lane0.ent)
	@status=0; passed=0; failed=0; \
	$(call tbf_bridge_run,$(TBF_BUILD)/bridge/tb_bridge,bridge_short_n16,capture,tb_bridge_short) \
	$(call tbf_bridge_run,$(TBF_BUILD)/bridge/tb_bridge,bridge_short_n16,refresh_register,tb_bridge_refresh) \
	for run in $(TBF_RING_CASES); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | tr ',' ' '); \
	  echo "tb_bridge_$$name: $$name on bridge/$$name"; \
	  $(TBF_BUILD)/bridge/tb_bridge +case=$(TBF_BUILD)/cases/bridge/$$name +test=$$name $$args $(TBF_RUN) \
	    > $(TBF_BUILD)/tb_bridge_$$name.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $(TBF_BUILD)/tb_bridge_$$name.log; \
	  line=$$(grep -E "^[0-9]+ passed, [0-9]+ failed" $(TBF_BUILD)/tb_bridge_$$name.log) || { status=1; failed=$$((failed + 1)); echo "tb_bridge_$$name: ended without a result"; continue; }; \
	  passed=$$((passed + $$(echo $$line | cut -d' ' -f1))); failed=$$((failed + $$(echo $$line | cut -d' ' -f3))); \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$status -eq 0 ] && [ $$failed -eq 0 ]

# full-size slots at the real slot rate (R1 and R7), then with the SDRAM throttled to 70 %
tb-bridge-full: $(TBF_BUILD)/bridge/tb_bridge $(TBF_BUILD)/bridge_throttle/tb_bridge \
                $(TBF_BUILD)/cases/bridge_full_n251/lane0.ent
	@status=0; passed=0; failed=0; \
	$(call tbf_bridge_run,$(TBF_BUILD)/bridge/tb_bridge,bridge_full_n251,full,tb_bridge_full) \
	$(call tbf_bridge_run,$(TBF_BUILD)/bridge_throttle/tb_bridge,bridge_full_n251,full,tb_bridge_full_throttled) \
	echo "$$passed passed, $$failed failed"; [ $$status -eq 0 ] && [ $$failed -eq 0 ]

# each planted fault must make a passing bridge check fail: lane regions at the
# unpadded 3,012-word step (the review's R1 case), and a damaged flag missing
# from the expected headers
$(TBF_BUILD)/bridge_plant/tb_bridge: $(TBF_BRIDGE_SRCS) $(TBF_BRIDGE_TB)
	@mkdir -p $(dir $@)
	sed -e "s/return 23'({region, 11'd0}) + 23'({region, 10'd0});/return 23'(region) * 23'd3012;/" \
	  rtl/bridge/bridge_ctrl.sv > $(TBF_BUILD)/bridge_plant/bridge_ctrl.sv
	@grep -q "23'd3012;" $(TBF_BUILD)/bridge_plant/bridge_ctrl.sv || { echo "tb-bridge-plant: region offset not found"; exit 1; }
	$(TBF_VL_TB) --Mdir $(TBF_BUILD)/bridge_plant -o tb_bridge --top-module tb_bridge $(TBF_BRIDGE_TB) \
	  $(TBF_BUILD)/bridge_plant/bridge_ctrl.sv $(filter-out rtl/bridge/bridge_ctrl.sv,$(TBF_BRIDGE_SRCS)) \
	  > $(TBF_BUILD)/bridge_plant_build.log

tb-bridge-plant: $(TBF_BUILD)/bridge/tb_bridge $(TBF_BUILD)/bridge_plant/tb_bridge $(TBF_BUILD)/cases/bridge_short_n16/lane0.ent
	@rm -rf $(TBF_BUILD)/cases/plant_header && mkdir -p $(TBF_BUILD)/cases/plant_header
	@cp $(TBF_BUILD)/cases/bridge_short_n16/lane*.ent $(TBF_BUILD)/cases/plant_header/
	@$(PYTHON) -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); \
	  i = [n for n, l in enumerate(lines) if l.startswith("1 ") and (int(l.split()[1], 16) >> 20) & 1][0]; \
	  f = lines[i].split(); f[1] = "%08x" % (int(f[1], 16) ^ (1 << 20)); lines[i] = " ".join(f); \
	  open(sys.argv[2], "w").write("\n".join(lines))' \
	  $(TBF_BUILD)/cases/bridge_short_n16/replay.hex $(TBF_BUILD)/cases/plant_header/replay.hex
	@caught=0; \
	echo "tb-bridge-plant: damaged flag dropped from the expected header"; \
	$(TBF_BUILD)/bridge/tb_bridge +case=$(TBF_BUILD)/cases/plant_header +test=capture $(TBF_RUN) \
	  > $(TBF_BUILD)/plant_header.log 2>&1; \
	if grep -q "^FAIL every slot header" $(TBF_BUILD)/plant_header.log; then caught=$$((caught + 1)); \
	  grep "^FAIL every slot header" $(TBF_BUILD)/plant_header.log; else echo "tb-bridge-plant: not caught"; fi; \
	echo "tb-bridge-plant: lane regions 3,012 words apart"; \
	$(TBF_BUILD)/bridge_plant/tb_bridge +case=$(TBF_BUILD)/cases/bridge_short_n16 +test=capture $(TBF_RUN) \
	  > $(TBF_BUILD)/plant_region.log 2>&1; \
	if grep -q "^FAIL SDRAM rules kept" $(TBF_BUILD)/plant_region.log; then caught=$$((caught + 1)); \
	  grep "^FAIL SDRAM rules kept" $(TBF_BUILD)/plant_region.log; else echo "tb-bridge-plant: not caught"; fi; \
	echo "tb-bridge-plant: $$caught of 2 planted faults caught"; [ $$caught -eq 2 ]

# Planted faults of the ring cases, each in its own copy of bridge_ctrl, as
# name:case:expected FAIL line. Each copy must make its case print that FAIL.
TBF_RING_PLANTS := \
    reads_nop:release_before_column:release?steps?wait \
    reads_in_release:release_before_column:no?read?starts \
    no_kill:release_under_replay:no?read?of?a?released \
    no_kill:release_before_column:replay?of?a?released \
    wrong_entry:release_under_replay:replay?moves?to?the?next \
    no_cut:release_under_replay:the?core?takes?each \
    no_replayed_flag:reset_in_header:slot?of?entry?6?replayed \
    no_replayed_flag:stale_release:slot?of?entry?5?taken \
    range_open:stale_release:the?second?release \
    range_open:release_range:releases?of?a?stored \
    drop_uncounted:ring_full:both?slots?dropped \
    drop_no_gap:ring_full:next?stored?slot \
    stream_all:stream_to_burst:slot?5?finished \
    burst_endless:stream_to_burst:burst?over \
    no_close:lane_missing:slot?closes \
    damage_dropped:lane_missing:slot?without?lane?2 \
    loss_undamaged:radio_loss_mid_slot:slot?4?stored?damaged \
    no_close:late_sof:slot?102?closes?at \
    same_number_no_gap:late_sof:slot?102?stored?twice \
    loss_no_close:fh_reset_unjoined:slot?303?closes \
    loss_undamaged:fh_reset_unjoined:slot?303?stored?damaged \
    close_done_only:late_sof:the?second?slot?102?closes

TBF_PLANT_reads_nop         := s/job_entry_stored <= current_distance < stored;/job_entry_stored <= 1'b0;/
TBF_PLANT_reads_in_release  := s/ \&\& !reads_blocked \&\& !hold/ \&\& !hold/
TBF_PLANT_no_kill           := s/assign replay_kill = rel_step \&\& replayed_low;/assign replay_kill = 1'b0;/
TBF_PLANT_wrong_entry       := s/replay_current <= replay_entry;/replay_current <= replay_entry == 9'd5 ? 9'd6 : replay_entry;/
TBF_PLANT_no_cut            := s/assign replay_kill = rel_step \&\& replayed_low;/assign replay_kill = 1'b0;/;s/job_entry_stored <= current_distance < stored;/job_entry_stored <= 1'b1;/
TBF_PLANT_no_replayed_flag  := s/replay_flag  <= replay_below_mark;/replay_flag  <= 1'b0;/
TBF_PLANT_range_open        := s/rel_in_range <= rel_entry_ok \&\& rel_distance < rel_sent;/rel_in_range <= rel_entry_ok;/
TBF_PLANT_drop_uncounted    := s/ev_dropped <= store_want \&\& ring_full;/ev_dropped <= 1'b0;/
TBF_PLANT_drop_no_gap       := s/{1'b0, gap_diff_drop} : 13'd1)/{1'b0, gap_diff} : 13'd0)/
TBF_PLANT_stream_all        := s/store_want = !slot_number\[0\];/store_want = 1'b1;/
TBF_PLANT_burst_endless     := s/assign st_burst_running = burst_left != 0;/assign st_burst_running = 1'b1;/
TBF_PLANT_no_close          := /the lanes that never sent a frame are missing/{n;n;s/slot_closing <= 1'b1;/slot_closing <= 1'b0;/}
TBF_PLANT_damage_dropped    := s/slot_damaged | burst_damage | fh_clock_lost,/1'b0,/
TBF_PLANT_same_number_no_gap := s/gap_missed     <= last_sof_known \&\& slot_number != last_sof_next;/gap_missed     <= last_sof_known \&\& slot_number != last_sof_next \&\& slot_number != last_sof;/
TBF_PLANT_close_done_only   := s/\&\& (pick_state == LANE_DONE || slot_ended);/\&\& pick_state == LANE_DONE;/
TBF_PLANT_loss_no_close     := s/\&\& (fh_clock_lost || lanes_done)) begin/\&\& lanes_done) begin/
TBF_PLANT_loss_undamaged    := s/if (fh_clock_lost) slot_damaged <= 1'b1;/if (1'b0) slot_damaged <= 1'b1;/;s/slot_damaged | burst_damage | fh_clock_lost,/slot_damaged | burst_damage,/

# wrong expected words, as case:expected FAIL line
TBF_RING_DATA_PLANTS := \
    release_before_column:replayed?words?and?headers \
    release_under_replay:no?word?of?a?cut?slot \
    reset_in_header:no?slot?lost \
    stale_release:no?slot?lost \
    radio_loss_mid_slot:every?other?slot \
    late_sof:lanes?0,?2?and?3 \
    fh_reset_unjoined:slot?304?whole

$(TBF_BUILD)/ring_plant/%/tb_bridge: rtl/bridge/bridge_ctrl.sv $(TBF_BRIDGE_SRCS) $(TBF_BRIDGE_TB)
	@mkdir -p $(dir $@)
	sed -e "$(TBF_PLANT_$*)" rtl/bridge/bridge_ctrl.sv > $(dir $@)bridge_ctrl.sv
	@! cmp -s rtl/bridge/bridge_ctrl.sv $(dir $@)bridge_ctrl.sv || { echo "tb-bridge-ring-plant: $* changed nothing"; exit 1; }
	$(TBF_VL_TB) --Mdir $(dir $@) -o tb_bridge --top-module tb_bridge $(TBF_BRIDGE_TB) $(dir $@)bridge_ctrl.sv \
	  $(filter-out rtl/bridge/bridge_ctrl.sv,$(TBF_BRIDGE_SRCS)) > $(dir $@)build.log

.PHONY: tb-bridge-ring-plant

# run each planted copy on its case (make -j4 builds the copies side by side)
tb-bridge-ring-plant: $(TBF_BUILD)/bridge/tb_bridge $(foreach plant,$(TBF_RING_PLANTS),$(TBF_BUILD)/ring_plant/$(firstword $(subst :, ,$(plant)))/tb_bridge) \
                      $(foreach run,$(TBF_RING_CASES),$(TBF_BUILD)/cases/bridge/$(firstword $(subst :, ,$(run)))/lane0.ent)
	@caught=0; total=0; \
	for plant in $(TBF_RING_PLANTS); do \
	  name=$${plant%%:*}; rest=$${plant#*:}; case=$${rest%%:*}; line=$$(echo $${rest#*:} | tr '?' ' '); \
	  args=$$(for run in $(TBF_RING_CASES); do [ "$${run%%:*}" = "$$case" ] && echo $${run#*:} | tr ',' ' '; done); \
	  total=$$((total + 1)); \
	  echo "tb-bridge-ring-plant: $$name on $$case"; \
	  $(TBF_BUILD)/ring_plant/$$name/tb_bridge +case=$(TBF_BUILD)/cases/bridge/$$case +test=$$case $$args $(TBF_RUN) \
	    > $(TBF_BUILD)/ring_plant/$$name/run.log 2>&1; \
	  if grep -q "^FAIL $$line" $(TBF_BUILD)/ring_plant/$$name/run.log; then caught=$$((caught + 1)); \
	    grep "^FAIL $$line" $(TBF_BUILD)/ring_plant/$$name/run.log; \
	  else echo "tb-bridge-ring-plant: $$name not caught"; fi; \
	done; \
	for run in $(TBF_RING_DATA_PLANTS); do \
	  case=$${run%%:*}; line=$$(echo $${run#*:} | tr '?' ' '); \
	  args=$$(for ring in $(TBF_RING_CASES); do [ "$${ring%%:*}" = "$$case" ] && echo $${ring#*:} | tr ',' ' '; done); \
	  total=$$((total + 1)); \
	  echo "tb-bridge-ring-plant: wrong word expected in the second slot of $$case"; \
	  rm -rf $(TBF_BUILD)/ring_plant/data_$$case && mkdir -p $(TBF_BUILD)/ring_plant/data_$$case; \
	  cp $(TBF_BUILD)/cases/bridge/$$case/lane*.ent $(TBF_BUILD)/ring_plant/data_$$case/; \
	  $(PYTHON) -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); \
	    heads = [n for n, l in enumerate(lines) if l.startswith("1 ")]; i = heads[3] + 11; f = lines[i].split(); \
	    f[1] = "%08x" % (int(f[1], 16) ^ 1); lines[i] = " ".join(f); open(sys.argv[2], "w").write("\n".join(lines))' \
	    $(TBF_BUILD)/cases/bridge/$$case/replay.hex $(TBF_BUILD)/ring_plant/data_$$case/replay.hex; \
	  $(TBF_BUILD)/bridge/tb_bridge +case=$(TBF_BUILD)/ring_plant/data_$$case +test=$$case $$args $(TBF_RUN) \
	    > $(TBF_BUILD)/ring_plant/data_$$case/run.log 2>&1; \
	  if grep -q "^FAIL $$line" $(TBF_BUILD)/ring_plant/data_$$case/run.log; then caught=$$((caught + 1)); \
	    grep "^FAIL $$line" $(TBF_BUILD)/ring_plant/data_$$case/run.log; \
	  else echo "tb-bridge-ring-plant: not caught"; fi; \
	done; \
	echo "tb-bridge-ring-plant: $$caught of $$total planted faults caught"; [ $$caught -eq $$total ]

# The refresh register test on copies of bridge_top, each with one fault and
# the FAIL line that it must give: a write that keeps only the low 11 bits, so
# that 2,500 wraps to 452, a wrong reset value, and 0 taken as 2,048.
TBF_REFRESH_PLANTS := wrap reset zero
TBF_REFRESH_wrap   := s/4'hB: cfg_refresh_interval <= port_wide ? 11'd2047 : port_wdata;/4'hB: cfg_refresh_interval <= port_wdata;/
TBF_REFRESH_reset  := s/cfg_refresh_interval <= 11'd2000;/cfg_refresh_interval <= 11'd1999;/
TBF_REFRESH_zero   := s/cfg_refresh_last <= cfg_refresh_interval == '0 ? '0 : cfg_refresh_interval - 11'd1;/cfg_refresh_last <= cfg_refresh_interval - 11'd1;/
TBF_REFRESH_LINE_wrap  := REFRESH_INTERVAL write of 2500
TBF_REFRESH_LINE_reset := REFRESH_INTERVAL is 2,000 after reset
TBF_REFRESH_LINE_zero  := REFRESH_INTERVAL 0 refreshes as often as 1

$(TBF_BUILD)/refresh_plant/%/tb_bridge: $(TBF_BRIDGE_SRCS) $(TBF_BRIDGE_TB)
	@mkdir -p $(dir $@)
	sed -e "$(TBF_REFRESH_$*)" rtl/bridge/bridge_top.sv > $(dir $@)bridge_top.sv
	@! cmp -s rtl/bridge/bridge_top.sv $(dir $@)bridge_top.sv || { echo "tb-bridge-refresh-plant: $* changed nothing"; exit 1; }
	$(TBF_VL_TB) --Mdir $(dir $@) -o tb_bridge --top-module tb_bridge $(TBF_BRIDGE_TB) $(dir $@)bridge_top.sv \
	  $(filter-out rtl/bridge/bridge_top.sv,$(TBF_BRIDGE_SRCS)) > $(dir $@)build.log

.PHONY: tb-bridge-refresh-plant

tb-bridge-refresh-plant: $(foreach plant,$(TBF_REFRESH_PLANTS),$(TBF_BUILD)/refresh_plant/$(plant)/tb_bridge) \
                         $(TBF_BUILD)/cases/bridge_short_n16/lane0.ent
	@caught=0; total=0; \
	for plant in $(TBF_REFRESH_PLANTS); do \
	  total=$$((total + 1)); dir=$(TBF_BUILD)/refresh_plant/$$plant; \
	  case $$plant in wrap) line="$(TBF_REFRESH_LINE_wrap)";; reset) line="$(TBF_REFRESH_LINE_reset)";; \
	    zero) line="$(TBF_REFRESH_LINE_zero)";; esac; \
	  echo "tb-bridge-refresh-plant: $$plant"; \
	  $$dir/tb_bridge +case=$(TBF_BUILD)/cases/bridge_short_n16 +test=refresh_register $(TBF_RUN) > $$dir/run.log 2>&1; \
	  if grep -q "^FAIL $$line" $$dir/run.log; then caught=$$((caught + 1)); grep "^FAIL $$line" $$dir/run.log; \
	  else echo "tb-bridge-refresh-plant: $$plant not caught"; fi; \
	done; \
	echo "tb-bridge-refresh-plant: $$caught of $$total planted faults caught"; [ $$caught -eq $$total ]
