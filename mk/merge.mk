# Beam merge unit: lint, development bench, planted faults, utilisation, out of context

MERGE_BUILD    := build/merge
MERGE_TOP      := core_merge
MERGE_SRCS     := rtl/core/prach_pkg.sv rtl/lib/lib_ram_1clk.sv rtl/core/core_merge_frac.sv rtl/core/core_merge.sv
MERGE_TB       := tb/merge/tb_merge.sv
MERGE_OOC_FREQ ?= 67
MERGE_OOC_SEEDS ?= 1 2

# runs of the bench: case, seed, rec_ready percentage, candidate jitter, budget checked
MERGE_RUNS ?= random:1:100:0:budget random:2:60:1:- random:3:10:1:- \
              ties:4:100:0:budget ties:5:35:1:- wrap:6:100:1:budget \
              window_edge:7:100:0:budget window_edge:8:50:1:- suppress:15:100:0:budget suppress:16:40:1:- \
              worst:9:100:0:budget worst:10:25:1:- pairing:11:100:0:budget pairing:12:20:1:- \
              table_clear:13:100:0:budget table_clear:14:100:1:- parabola:17:100:0:budget parabola:18:45:1:-

# each fault: a file and a sed expression that must change exactly that file
MERGE_FAULTS := \
    'rtl/core/core_merge.sv|s/(neighbour_left ? rd_power >= self_power : rd_power > self_power)/(rd_power > self_power)/' \
    'rtl/core/core_merge.sv|s/assign near     = distance <= {4.d0, window};/assign near     = distance < {4'"'"'d0, window};/' \
    'rtl/core/core_merge.sv|s/if (hit_pending \&\& rd_power > strongest)/if (rd_power > strongest)/' \
    'rtl/core/core_merge.sv|s/table_wr = !cand_valid \&\& (!old_valid || self_power > rd_power);/table_wr = !cand_valid \&\& !old_valid;/' \
    'rtl/core/core_merge_frac.sv|s/else if (result\[7\])/else if (result[7] \&\& result[6])/' \
    'rtl/core/core_merge_frac.sv|s/flat     <= zero || den <= 27.sd0;/flat     <= zero || den < 27'"'"'sd0;/' \
    'rtl/core/core_merge.sv|s/          if (!cand_valid) begin/          if (1) begin/' \
    'rtl/core/core_merge.sv|s/        table_wr = !cand_valid \&\& (!old_valid || self_power > rd_power);/        begin table_wr = !cand_valid \&\& (!old_valid || self_power > rd_power); store_rd_en = table_wr; store_rd_addr = {1'"'"'b1, self_cell}; end/' \
    'rtl/core/core_merge.sv|s/if (!survive\[entry\] || !rd_report) begin/if (!survive[entry]) begin/' \
    'rtl/core/core_merge.sv|s/n_cands    <= n_cands + {7.d0, rd_report};/n_cands    <= n_cands + 8'"'"'d1;/'

.PHONY: merge-lint tb-merge tb-merge-frac tb-merge-icarus tb-merge-plant merge-units merge-ooc

merge-lint:
	@echo "merge-lint: verilator"
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $(MERGE_TOP) $(MERGE_SRCS)
	@echo "merge-lint: icarus"
	@mkdir -p $(MERGE_BUILD)
	iverilog -g2012 -o $(MERGE_BUILD)/merge.vvp -s $(MERGE_TOP) $(MERGE_SRCS)
	@echo "merge-lint: yosys"
	yosys -q -p "read_slang -D SYNTHESIS --top $(MERGE_TOP) $(MERGE_SRCS)"
	@echo "merge-lint: clean"

# build the bench from MERGE_RTL_DIR (the tree's own RTL unless a fault copy is given)
MERGE_RTL_DIR ?= rtl
MERGE_RUN_DIR ?= $(MERGE_BUILD)/bench

MERGE_SIM ?= verilator
ifeq ($(MERGE_SIM),icarus)
MERGE_EXEC = vvp -n $(MERGE_RUN_DIR)/tb_merge.vvp
else
MERGE_EXEC = $(MERGE_RUN_DIR)/vl/tb_merge
endif

tb-merge:
	@mkdir -p $(MERGE_RUN_DIR)
	@echo "tb-merge: $(MERGE_SIM) build in $(MERGE_RUN_DIR)"
	@if [ "$(MERGE_SIM)" = icarus ]; then \
	    iverilog -g2012 -o $(MERGE_RUN_DIR)/tb_merge.vvp -s tb_merge \
	        $(subst rtl/,$(MERGE_RTL_DIR)/,$(MERGE_SRCS)) $(MERGE_TB) > $(MERGE_RUN_DIR)/build.log 2>&1; \
	else \
	    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-lint -Wno-style --top-module tb_merge \
	        -Mdir $(MERGE_RUN_DIR)/vl -o tb_merge $(subst rtl/,$(MERGE_RTL_DIR)/,$(MERGE_SRCS)) $(MERGE_TB) \
	        > $(MERGE_RUN_DIR)/build.log 2>&1; \
	fi || { tail -20 $(MERGE_RUN_DIR)/build.log; exit 1; }
	@passed=0; failed=0; for run in $(MERGE_RUNS); do \
	    IFS=: read -r name seed ready jitter budget <<< "$$run"; \
	    dir=$(MERGE_RUN_DIR)/$$name-$$seed; \
	    $(PYTHON) tb/merge/merge_cases.py write --case $$name --seed $$seed --out $$dir || { failed=$$((failed + 1)); continue; }; \
	    timeout 600 $(MERGE_EXEC) +stim=$$dir/stim.txt +profiles=$$dir/profiles.hex +out=$$dir/got.txt \
	        +ready_pct=$$ready +jitter=$$jitter +seed=$$seed > $$dir/run.log 2>&1; \
	    grep -E "^tb_merge: ERROR|%Error" $$dir/run.log | head -5; \
	    if $(PYTHON) tb/merge/merge_cases.py check --dir $$dir --log $$dir/run.log \
	        $$([ "$$budget" = budget ] && echo --budget) > $$dir/check.log 2>&1; then \
	        passed=$$((passed + 1)); result=pass; else failed=$$((failed + 1)); result=FAIL; fi; \
	    echo "tb-merge: $$name seed $$seed rec_ready $$ready % jitter $$jitter: $$result"; sed 's/^/    /' $$dir/check.log; \
	done; \
	echo "tb-merge: $$passed passed, $$failed failed"; [ $$failed = 0 ] && [ $$passed != 0 ]

# the fraction unit alone against the specification's formula
tb-merge-frac:
	@mkdir -p $(MERGE_RUN_DIR)/frac
	@echo "tb-merge-frac: verilator build in $(MERGE_RUN_DIR)/frac"
	@verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-lint -Wno-style --top-module tb_merge_frac \
	    -Mdir $(MERGE_RUN_DIR)/frac/vl -o tb_merge_frac $(MERGE_RTL_DIR)/core/core_merge_frac.sv tb/merge/tb_merge_frac.sv \
	    > $(MERGE_RUN_DIR)/frac/build.log 2>&1 || { tail -20 $(MERGE_RUN_DIR)/frac/build.log; exit 1; }
	@timeout 600 $(MERGE_RUN_DIR)/frac/vl/tb_merge_frac > $(MERGE_RUN_DIR)/frac/run.log 2>&1; \
	grep "^tb_merge_frac:" $(MERGE_RUN_DIR)/frac/run.log | head -12; \
	grep -q "^tb_merge_frac: PASS" $(MERGE_RUN_DIR)/frac/run.log

# four-state runs: an unknown record word differs from the model's
tb-merge-icarus:
	@$(MAKE) --no-print-directory tb-merge MERGE_SIM=icarus MERGE_RUN_DIR=$(MERGE_BUILD)/icarus \
	    MERGE_RUNS="random:1:70:1:- worst:9:100:0:budget table_clear:13:100:0:budget pairing:12:20:1:- suppress:16:40:1:-"

# each planted fault must make at least one run fail
tb-merge-plant:
	@mkdir -p $(MERGE_BUILD)/plant
	@number=0; missed=0; for fault in $(MERGE_FAULTS); do \
	    number=$$((number + 1)); caught=1; file=$${fault%%|*}; expr=$${fault#*|}; \
	    copy=$(MERGE_BUILD)/plant/$$number/rtl; rm -rf $$copy; mkdir -p $$copy/core $$copy/lib; \
	    cp rtl/core/prach_pkg.sv rtl/core/core_merge.sv rtl/core/core_merge_frac.sv $$copy/core; \
	    cp rtl/lib/lib_ram_1clk.sv $$copy/lib; \
	    sed -i "$$expr" $$copy/$${file#rtl/}; \
	    if cmp -s $$copy/$${file#rtl/} $$file; then echo "tb-merge-plant: fault $$number matches no line of $$file"; missed=$$((missed + 1)); continue; fi; \
	    if [ "$$file" = rtl/core/core_merge_frac.sv ]; then \
	        if $(MAKE) --no-print-directory tb-merge-frac MERGE_RTL_DIR=$$copy MERGE_RUN_DIR=$(MERGE_BUILD)/plant/$$number/bench \
	            > $(MERGE_BUILD)/plant/$$number/frac.log 2>&1; then \
	            echo "tb-merge-plant: fault $$number NOT caught by tb-merge-frac"; caught=0; \
	        elif ! grep -q '^tb_merge_frac: FAIL' $(MERGE_BUILD)/plant/$$number/frac.log; then \
	            echo "tb-merge-plant: fault $$number stops tb-merge-frac before its result"; caught=0; \
	        else echo "tb-merge-plant: fault $$number caught by tb-merge-frac"; fi; \
	    fi; \
	    if $(MAKE) --no-print-directory tb-merge MERGE_RTL_DIR=$$copy MERGE_RUN_DIR=$(MERGE_BUILD)/plant/$$number/bench \
	        > $(MERGE_BUILD)/plant/$$number/bench.log 2>&1; then \
	        echo "tb-merge-plant: fault $$number NOT caught: $$file $$expr"; caught=0; \
	    elif ! grep -q ': FAIL$$' $(MERGE_BUILD)/plant/$$number/bench.log; then \
	        echo "tb-merge-plant: fault $$number stops the bench before any run: $$file $$expr"; caught=0; \
	    else \
	        echo "tb-merge-plant: fault $$number caught ($$(grep -c ': FAIL$$' $(MERGE_BUILD)/plant/$$number/bench.log) runs failed): $$file $$expr"; \
	    fi; \
	    [ $$caught = 1 ] || missed=$$((missed + 1)); \
	done; \
	echo "tb-merge-plant: $$((number - missed)) caught, $$missed missed"; [ $$missed = 0 ]

# utilisation with the hierarchy kept, as flow/synth_units.tcl does for the whole design
merge-units:
	@mkdir -p $(MERGE_BUILD)/units
	SRCS="$(abspath $(MERGE_SRCS))" TOP=$(MERGE_TOP) OUT=$(abspath $(MERGE_BUILD)/units) \
	    yosys -q -l $(MERGE_BUILD)/units/synth_units.log -c flow/synth_units.tcl
	@awk '/=== design hierarchy ===/ { n++ } n == 2' $(MERGE_BUILD)/units/synth_units.log \
	    | grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD|MULT18X18D)$$" \
	    | awk '{ count[$$2] = $$1; print "merge-units: " $$2 " " $$1 } \
	           END { if (!("LUT4" in count)) exit 1; \
	                 print "merge-units: LUT4 equivalents " count["LUT4"] + 2 * count["CCU2C"] + 4 * count["TRELLIS_DPR16X4"] }'

$(MERGE_BUILD)/ooc/$(MERGE_TOP).json: $(MERGE_SRCS)
	@mkdir -p $(MERGE_BUILD)/ooc
	yosys -q -l $(MERGE_BUILD)/ooc/synth.log -p "read_slang -D SYNTHESIS --top $(MERGE_TOP) $(MERGE_SRCS); \
	    synth_ecp5 -top $(MERGE_TOP) -nowidelut -json $@; stat"

# each seed must meet the target on its own
merge-ooc: $(MERGE_BUILD)/ooc/$(MERGE_TOP).json
	@for seed in $(MERGE_OOC_SEEDS); do \
	    echo "merge-ooc: seed $$seed at $(MERGE_OOC_FREQ) MHz"; \
	    nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 \
	        --json $< --freq $(MERGE_OOC_FREQ) --seed $$seed --threads 1 \
	        --report $(MERGE_BUILD)/ooc/report$$seed.json --detailed-timing-report \
	        --log $(MERGE_BUILD)/ooc/pnr$$seed.log > /dev/null 2>&1 & \
	done; wait
	@status=0; for seed in $(MERGE_OOC_SEEDS); do \
	    line=$$(grep "Max frequency for clock 'clk'" $(MERGE_BUILD)/ooc/pnr$$seed.log | tail -1); \
	    if [ -z "$$line" ]; then echo "merge-ooc: seed $$seed has no timing result"; status=1; continue; fi; \
	    echo "merge-ooc: seed $$seed $$line"; \
	    echo "$$line" | grep -q "(PASS at" || status=1; \
	    awk "/Critical path report for clock 'clk'/ { path = 1 } path && /Source/ && !first { first = \$$0 } \
	         path && /Sink/ { last = \$$0 } path && /ns logic/ { print first; print last; print; exit }" \
	        $(MERGE_BUILD)/ooc/pnr$$seed.log | sed 's/^Info: */    /'; \
	done; \
	grep -E "^Info:[[:space:]]+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D):" $(MERGE_BUILD)/ooc/pnr$(firstword $(MERGE_OOC_SEEDS)).log | tail -4; \
	exit $$status
