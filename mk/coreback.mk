# Core back end: lint, out-of-context place and route

CB_BUILD     := build/coreback
CB_OOC_FREQ  ?= 67
CB_OOC_SEEDS ?= 1 2
CB_TOP       := core_back
CB_SRCS      := rtl/core/prach_pkg.sv rtl/lib/lib_ram_1clk.sv rtl/lib/lib_rom.sv \
                rtl/lib/lib_divider.sv rtl/core/core_back_bf.sv rtl/core/core_back_twiddle.sv \
                rtl/core/core_ifft.sv rtl/core/core_power.sv rtl/core/core_peak.sv \
                rtl/core/core_profile.sv rtl/core/core_merge_frac.sv rtl/core/core_merge.sv rtl/core/core_back.sv

.PHONY: coreback-lint coreback-ooc coreback-ooc-synth

# The package serves every core unit, so the back end leaves most of it unused.
coreback-lint:
	@echo "coreback-lint: verilator"
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $(CB_TOP) $(CB_SRCS)
	@echo "coreback-lint: icarus"
	@mkdir -p $(CB_BUILD)
	iverilog -g2012 -o $(CB_BUILD)/back.vvp -s $(CB_TOP) $(CB_SRCS)
	@echo "coreback-lint: yosys"
	yosys -q -p "read_slang -D SYNTHESIS --top $(CB_TOP) $(CB_SRCS)"
	@echo "coreback-lint: clean"

coreback-ooc-synth: $(CB_BUILD)/ooc/$(CB_TOP).json

$(CB_BUILD)/ooc/$(CB_TOP).json: $(CB_SRCS) rtl/gen/fft_twiddle.hex
	@mkdir -p $(CB_BUILD)/ooc
	yosys -q -l $(CB_BUILD)/ooc/synth.log -p "read_slang -D SYNTHESIS --top $(CB_TOP) $(CB_SRCS); \
	    synth_ecp5 -top $(CB_TOP) -nowidelut -json $@; stat"

# each seed must meet the target on its own
coreback-ooc: $(CB_BUILD)/ooc/$(CB_TOP).json
	@for seed in $(CB_OOC_SEEDS); do \
	    echo "coreback-ooc: seed $$seed at $(CB_OOC_FREQ) MHz"; \
	    nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 \
	        --json $< --freq $(CB_OOC_FREQ) --seed $$seed --threads 1 \
	        --report $(CB_BUILD)/ooc/report$$seed.json --detailed-timing-report \
	        --log $(CB_BUILD)/ooc/pnr$$seed.log > /dev/null 2>&1 & \
	done; wait
	@status=0; for seed in $(CB_OOC_SEEDS); do \
	    line=$$(grep "Max frequency for clock 'clk'" $(CB_BUILD)/ooc/pnr$$seed.log | tail -1); \
	    if [ -z "$$line" ]; then echo "coreback-ooc: seed $$seed has no timing result"; status=1; continue; fi; \
	    echo "coreback-ooc: seed $$seed $$line"; \
	    echo "$$line" | grep -q "(PASS at" || status=1; \
	done; \
	grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):" $(CB_BUILD)/ooc/pnr$(firstword $(CB_OOC_SEEDS)).log | tail -4; \
	exit $$status
