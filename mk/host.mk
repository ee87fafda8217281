# Host port, register bus, report link and trace: lint and out-of-context runs

HOST_DIR  := $(BUILD)/host
HOST_LIB  := rtl/core/prach_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
HOST_SIM  := $(sort $(wildcard rtl/tech/ecp5/*.sv rtl/lib/sim/*.sv))
HOST_VLT  := --lint-only -Wall --timescale 1ns/1ps rtl/host/lint.vlt
HOST_NEXTPNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
HOST_PNR  := $(HOST_NEXTPNR) --seed 1

.PHONY: host-lint host-ooc

host-lint:
	@echo "host-lint: rb_target, host_top, report_link, core_trace"
	verilator $(HOST_VLT) $(HOST_LIB) $(HOST_SIM) rtl/host/rb_target.sv --top-module rb_target
	verilator $(HOST_VLT) $(HOST_LIB) $(HOST_SIM) rtl/host/host_top.sv --top-module host_top
	verilator $(HOST_VLT) $(HOST_LIB) $(HOST_SIM) rtl/host/report_link.sv --top-module report_link
	verilator $(HOST_VLT) $(HOST_LIB) $(HOST_SIM) rtl/host/trace_event_sender.sv rtl/core/core_trace.sv \
	  --top-module core_trace
	@echo "host-lint: clean"

# synthesize one unit with fabric stand-ins for its I/O cells
HOST_OOC_SRCS := $(HOST_LIB) rtl/host/ooc/io_standin.sv rtl/host/host_top.sv rtl/host/report_link.sv \
                 rtl/host/trace_event_sender.sv rtl/core/core_trace.sv

$(HOST_DIR)/ooc/%.json: $(HOST_OOC_SRCS)
	@mkdir -p $(HOST_DIR)/ooc
	yosys -q -l $(HOST_DIR)/ooc/$*_synth.log -p "read_slang -D SYNTHESIS --top $* $(HOST_OOC_SRCS); \
	  hierarchy -top $*; synth_ecp5 -top $* -nowidelut -json $@; stat"

# Place and route a third above each unit's clock. nextpnr exits with an
# error when a clock misses its target, which fails the target.
host-ooc: $(HOST_DIR)/ooc/host_top.json $(HOST_DIR)/ooc/report_link.json $(HOST_DIR)/ooc/core_trace.json
	@echo "host-ooc: host_top at 133 MHz"
	$(HOST_PNR) --json $(HOST_DIR)/ooc/host_top.json --freq 133 \
	  --report $(HOST_DIR)/ooc/host_top_report.json --log $(HOST_DIR)/ooc/host_top_pnr.log > /dev/null 2>&1 \
	  || { tail -3 $(HOST_DIR)/ooc/host_top_pnr.log; exit 1; }
	@echo "host-ooc: report_link at 200 MHz"
	$(HOST_PNR) --json $(HOST_DIR)/ooc/report_link.json --freq 200 \
	  --report $(HOST_DIR)/ooc/report_link_report.json --log $(HOST_DIR)/ooc/report_link_pnr.log > /dev/null 2>&1 \
	  || { tail -3 $(HOST_DIR)/ooc/report_link_pnr.log; exit 1; }
	@echo "host-ooc: core_trace at 66.7, 190.5 and 200 MHz"
	$(HOST_PNR) --json $(HOST_DIR)/ooc/core_trace.json --pre-pack rtl/host/ooc/core_trace_clocks.py \
	  --report $(HOST_DIR)/ooc/core_trace_report.json --log $(HOST_DIR)/ooc/core_trace_pnr.log > /dev/null 2>&1 \
	  || { tail -3 $(HOST_DIR)/ooc/core_trace_pnr.log; exit 1; }
	@for unit in host_top report_link core_trace; do \
	  sed -n '/Routing complete/,$$p' $(HOST_DIR)/ooc/$${unit}_pnr.log | grep "Max frequency" \
	    || { echo "host-ooc: no routed timing for $$unit"; exit 1; }; \
	done

# host_top and report_link on several seeds, three side by side, one core each
HOST_OOC_SEEDS ?= 1 2 3
HOST_OOC_CHECK  = $(PYTHON) -c "import json, sys; r = json.load(open(sys.argv[1])); \
                  f = [v['achieved'] for v in r['fmax'].values()]; print(sys.argv[2], 'fmax', f); \
                  sys.exit(0 if f and min(f) >= float(sys.argv[3]) else 1)"

.PHONY: host-ooc-seeds host-depth host-depth-full

host-ooc-seeds: $(HOST_DIR)/ooc/host_top.json $(HOST_DIR)/ooc/report_link.json
	@status=0; for unit in report_link:200 host_top:133; do \
	  name=$${unit%%:*}; freq=$${unit##*:}; \
	  for seed in $(HOST_OOC_SEEDS); do \
	    dir=$(HOST_DIR)/ooc/$$name-seed$$seed; \
	    mkdir -p $$dir && rm -f $$dir/report.json $$dir/pnr.log; \
	    echo "host-ooc-seeds: $$name at $$freq MHz, seed $$seed started"; \
	    ( $(HOST_NEXTPNR) --seed $$seed --threads 1 --json $(HOST_DIR)/ooc/$$name.json --freq $$freq \
	        --report $$dir/report.json --detailed-timing-report --log $$dir/pnr.log > /dev/null 2>&1 ) & \
	  done; wait; \
	  for seed in $(HOST_OOC_SEEDS); do \
	    dir=$(HOST_DIR)/ooc/$$name-seed$$seed; \
	    grep -E "Max frequency for clock" $$dir/pnr.log | tail -1 || echo "host-ooc-seeds: no timing in $$dir/pnr.log"; \
	    $(HOST_OOC_CHECK) $$dir/report.json "host-ooc-seeds: $$name seed $$seed" $$freq || status=1; \
	  done; \
	done; exit $$status

# LUT levels between registers of each clock, out of context and in the whole
# design's netlist (make synth). A cone deeper than the limit fails.
host-depth: $(HOST_DIR)/ooc/host_top.json $(HOST_DIR)/ooc/report_link.json
	$(PYTHON) flow/logic_depth.py $(HOST_DIR)/ooc/report_link.json --clock clk_rpt --max 4 --paths 5 --fail-over
	$(PYTHON) flow/logic_depth.py $(HOST_DIR)/ooc/host_top.json --clock clk_host --max 4 --paths 5 --fail-over

host-depth-full: $(FLOW_DIR)/$(TOP).json
	$(PYTHON) flow/logic_depth.py $< --clock clk_rpt --clock usb_clk --max 5 --paths 10 --fail-over
