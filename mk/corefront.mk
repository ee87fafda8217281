# Core front end: lint, out-of-context place and route of the lanes

CF_BUILD      := build/corefront
CF_OOC_FREQ   ?= 67
CF_OOC_SEEDS  ?= 1 2
CF_LANES_TOP  := core_lanes
CF_LANES_SRCS := rtl/core/prach_pkg.sv rtl/lib/lib_ram_1clk.sv \
                 rtl/core/core_broadcast.sv rtl/core/core_weights.sv \
                 rtl/core/core_lane.sv rtl/core/core_lanes.sv
CF_CORR_SRCS  := rtl/core/prach_pkg.sv rtl/lib/lib_rom.sv rtl/lib/lib_divider.sv \
                 rtl/core/core_rootgen.sv rtl/core/core_correlator.sv
CF_FRONT_SRCS := $(CF_CORR_SRCS) $(filter-out rtl/core/prach_pkg.sv,$(CF_LANES_SRCS)) \
                 rtl/core/core_unpack.sv rtl/core/core_regs.sv

.PHONY: corefront-lint corefront-ooc corefront-ooc-synth

# The package serves every core unit, so each unit leaves some of it unused.
corefront-lint:
	@for top in core_unpack core_correlator core_lanes core_regs; do \
	    echo "corefront-lint: $$top"; \
	    verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$top $(CF_FRONT_SRCS) || exit 1; \
	done
	@echo "corefront-lint: icarus"
	@mkdir -p $(CF_BUILD)
	iverilog -g2012 -o $(CF_BUILD)/front.vvp $(CF_FRONT_SRCS)
	@echo "corefront-lint: clean"

corefront-ooc-synth: $(CF_BUILD)/ooc/$(CF_LANES_TOP).json

$(CF_BUILD)/ooc/$(CF_LANES_TOP).json: $(CF_LANES_SRCS)
	@mkdir -p $(CF_BUILD)/ooc
	yosys -l $(CF_BUILD)/ooc/synth.log -p "read_slang -D SYNTHESIS --top $(CF_LANES_TOP) $(CF_LANES_SRCS); \
	    synth_ecp5 -top $(CF_LANES_TOP) -nowidelut -json $@; stat"

# two seeds side by side, each must meet the target on its own
corefront-ooc: $(CF_BUILD)/ooc/$(CF_LANES_TOP).json
	@for seed in $(CF_OOC_SEEDS); do \
	    echo "corefront-ooc: seed $$seed at $(CF_OOC_FREQ) MHz"; \
	    nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 \
	        --json $< --freq $(CF_OOC_FREQ) --seed $$seed \
	        --report $(CF_BUILD)/ooc/report$$seed.json \
	        --log $(CF_BUILD)/ooc/pnr$$seed.log > /dev/null 2>&1 & \
	done; wait
	@status=0; for seed in $(CF_OOC_SEEDS); do \
	    line=$$(grep "Max frequency for clock" $(CF_BUILD)/ooc/pnr$$seed.log | tail -1); \
	    if [ -z "$$line" ]; then echo "corefront-ooc: seed $$seed has no timing result"; status=1; continue; fi; \
	    echo "corefront-ooc: seed $$seed $$line"; \
	    echo "$$line" | grep -q "(PASS at" || status=1; \
	done; exit $$status
