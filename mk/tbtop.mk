# Testbench models, core and top-level testbenches

TBTOP_DIR := $(BUILD)/tbtop

# Behavioural models assign with '=' in clocked processes, keep initialised state,
# take their delays from run-time values and drive the design with '<=' from tasks.
# Probes read only the fields they dump, and the package serves every unit.
TBTOP_VL_FLAGS := -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-ZERODLY -Wno-INITIALDLY \
                  -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --timescale 1ns/1ps

.PHONY: tb-models

# model tests, each check also seen to fail on a planted fault, and the models
# against the host port and report link RTL
TBTOP_HOST_LINK_SRCS = rtl/core/prach_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/tech/ecp5/*.sv rtl/lib/sim/*.sv)) \
                       rtl/host/host_top.sv rtl/host/rb_target.sv rtl/host/report_link.sv \
                       tb/models/usb_fifo_model.sv tb/models/report_rx_model.sv tb/top/tb_host_link.sv

tb-models:
	$(PYTHON) tb/tools/run_suite.py tb/top/suite_models.json --build $(TBTOP_DIR)/models \
	  --set vl_tb_flags="$(TBTOP_VL_FLAGS)" --set host_link_srcs="$(TBTOP_HOST_LINK_SRCS)"

# core alone against the model, short case in CI and the full-size slot outside it
TBTOP_CORE_SRCS = rtl/core/prach_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) \
                  $(filter-out rtl/core/prach_pkg.sv,$(sort $(wildcard rtl/core/*.sv)))

TBTOP_CORE_CASES := short_n16 weight_swap short_n32_two_users strong_between_beams noise_only_n16 \
                    $(basename $(notdir $(sort $(wildcard tests/cases/core2_*.json))))

.PHONY: tb-core tb-core-full

# One Verilator build serves every case; Verilator skips the rebuild when nothing changed.
tb-core:
	@status=0; for case in $(TBTOP_CORE_CASES); do \
	  $(PYTHON) tb/tools/run_suite.py tb/core/suite_core.json --build $(TBTOP_DIR)/core/$$case \
	    --set case=$$case --set timeout_us=20000 --set vl_dir=$(TBTOP_DIR)/core/vl \
	    --set vl_tb_flags="$(TBTOP_VL_FLAGS)" --set core_srcs="$(TBTOP_CORE_SRCS)" \
	    $(if $(TBTOP_ICARUS),,--without icarus) || status=1; \
	done; exit $$status

tb-core-full:
	$(PYTHON) tb/tools/run_suite.py tb/core/suite_core.json --build $(TBTOP_DIR)/core/full_n251 \
	  --set case=full_n251 --set timeout_us=200000 --set vl_dir=$(TBTOP_DIR)/core/vl \
	  --set vl_tb_flags="$(TBTOP_VL_FLAGS)" --set core_srcs="$(TBTOP_CORE_SRCS)" --without icarus

# whole chip with the board models
TBTOP_MODEL_SRCS = tb/models/usb_fifo_model.sv tb/models/report_rx_model.sv \
                   tb/models/radio_model.sv tb/models/sdram_model.sv
TBTOP_RTL_ALL    = $(sort $(wildcard rtl/lib/*.sv rtl/tech/ecp5/*.sv rtl/lib/sim/*.sv rtl/fh/*.sv \
                     rtl/bridge/*.sv rtl/core/*.sv rtl/host/*.sv rtl/top/*.sv))
TBTOP_TOP_SRCS   = $(filter %_pkg.sv,$(TBTOP_RTL_ALL)) $(filter-out %_pkg.sv,$(TBTOP_RTL_ALL))
# The RTL's lint belongs to the lint target, so this build stops on errors only.
TBTOP_TOP_VL_FLAGS := -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps
TBTOP_JOBS       ?= 2
# make release runs tb-top-full and tb-top-long side by side, so each builds in a folder of its own
TBTOP_TOP_BUILD  = $(TBTOP_DIR)/top
TBTOP_TOP_RUN    = $(PYTHON) tb/tools/run_suite.py tb/top/suite_top.json --build $(TBTOP_TOP_BUILD) --jobs $(TBTOP_JOBS) \
                   --set vl_tb_flags="$(TBTOP_TOP_VL_FLAGS)" --set top_srcs="$(TBTOP_TOP_SRCS)" \
                   --set model_srcs="$(TBTOP_MODEL_SRCS)"

# The bridge stand-in replays the model's stream without the SDRAM, so these runs
# check the receiver, host port, core and report link while the bridge is apart.
TBTOP_STANDIN_SRCS = $(filter-out rtl/bridge/%,$(TBTOP_TOP_SRCS)) tb/top/bridge_standin.sv
TBTOP_STANDIN_TESTS = top_normal top_stalls top_reset_host top_reset_rpt top_bus_timeout \
                      top_weight_swap top_no_radio top_drift_fast_radio top_drift_slow_radio

.PHONY: tb-top-short tb-top-full tb-top-long tb-top-standin

# TBTOP_ONLY picks tests by name, for example TBTOP_ONLY="top_normal top_crc".
tb-top-short:
	$(TBTOP_TOP_RUN) --without full $(if $(TBTOP_ICARUS),,--without icarus) \
	  $(foreach t,$(TBTOP_ONLY),--only $(t))

tb-top-full: TBTOP_TOP_BUILD = $(TBTOP_DIR)/full
tb-top-full:
	$(TBTOP_TOP_RUN) --only top_full_n251

# wrapped trace ring, 80 slots, outside CI
tb-top-long: TBTOP_TOP_BUILD = $(TBTOP_DIR)/trace_wrap
tb-top-long:
	$(TBTOP_TOP_RUN) --only top_trace_wrap

tb-top-standin:
	$(PYTHON) tb/tools/run_suite.py tb/top/suite_top.json --build $(TBTOP_DIR)/top_standin --jobs 2 \
	  --set vl_tb_flags="$(TBTOP_TOP_VL_FLAGS)" --set top_srcs="$(TBTOP_STANDIN_SRCS)" \
	  --set model_srcs="$(TBTOP_MODEL_SRCS)" $(foreach t,$(TBTOP_STANDIN_TESTS),--only $(t)) --without icarus

# Long full-size runs, outside CI. They build in their own folder, so a short
# suite can rebuild its simulator while they run.
TBTOP_LONG_DIR := $(TBTOP_DIR)/long

# The SDRAM runs at 70 % or below when the model and a build copy of the
# controller both take 11 more clocks of tRCD, tRP, tRC and tRFC (see
# doc/units/tb-top.rst for the measured figure).
TBTOP_THROTTLE_CK := 11
TBTOP_THROTTLE_CTRL := $(TBTOP_LONG_DIR)/throttle/bridge_ctrl.sv

$(TBTOP_THROTTLE_CTRL): rtl/bridge/bridge_ctrl.sv
	@mkdir -p $(dir $@)
	sed -e 's/localparam int T_RCD  = 3;/localparam int T_RCD  = 3 + $(TBTOP_THROTTLE_CK);/' \
	    -e 's/localparam int T_RP   = 3;/localparam int T_RP   = 3 + $(TBTOP_THROTTLE_CK);/' \
	    -e 's/localparam int T_RFC  = 10;/localparam int T_RFC  = 10 + $(TBTOP_THROTTLE_CK);/' $< > $@
	@[ $$(grep -c "+ $(TBTOP_THROTTLE_CK);" $@) -eq 3 ] || { echo "tb-top-stream: tRCD, tRP or tRFC not found in bridge_ctrl"; rm -f $@; exit 1; }

# Each long target builds in a folder of its own ($@), because make release runs them side by side.
TBTOP_LONG_RUN = $(PYTHON) tb/tools/run_suite.py tb/top/suite_top.json --build $(TBTOP_LONG_DIR)/$@ \
                 --set vl_tb_flags="$(TBTOP_TOP_VL_FLAGS)" --set top_srcs="$(TBTOP_TOP_SRCS)" \
                 --set throttle_srcs="$(subst rtl/bridge/bridge_ctrl.sv,$(TBTOP_THROTTLE_CTRL),$(TBTOP_TOP_SRCS))" \
                 --set throttle_ck=$(TBTOP_THROTTLE_CK) --set model_srcs="$(TBTOP_MODEL_SRCS)"

.PHONY: tb-top-stream tb-top-burst tb-top-switch tb-top-long-plant

# 40 slots at +100 and -100 ppm, side by side, SDRAM throttled
tb-top-stream: $(TBTOP_THROTTLE_CTRL)
	$(TBTOP_LONG_RUN) --jobs 2 --only top_long_stream

# 256 slots in one burst and 24 streaming slots after it, about an hour, at +100 ppm
# and at -100 ppm with the SDRAM throttled, side by side
tb-top-burst: $(TBTOP_THROTTLE_CTRL)
	$(TBTOP_LONG_RUN) --jobs 2 --only top_long_burst

# 16 slots in a burst, then 20 streaming slots
tb-top-switch:
	$(TBTOP_LONG_RUN) --only top_long_switch

# planted faults that the long runs' checks must catch
tb-top-long-plant:
	$(TBTOP_LONG_RUN) --jobs $(TBTOP_JOBS) --only top_plant_
