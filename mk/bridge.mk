# Speed bridge: Murphi models, lint, out-of-context place and route

BRIDGE_BUILD     := $(BUILD)/bridge
BRIDGE_MURPHI    := model/murphi/check.sh
BRIDGE_RING      := model/murphi/slot_ring.m
BRIDGE_PIPE      := model/murphi/sdram_pipe.m
BRIDGE_OOC_FREQ  ?= 190
BRIDGE_OOC_SEED  ?= 1
BRIDGE_SRCS      := rtl/core/prach_pkg.sv rtl/lib/lib_sync2.sv rtl/lib/lib_ram_1clk.sv \
                    rtl/bridge/bridge_ctrl.sv rtl/bridge/bridge_top.sv
BRIDGE_CELLS     := rtl/tech/ecp5/lib_io_out_reg.sv rtl/tech/ecp5/lib_io_bidir_reg.sv
BRIDGE_CELL_SIMS := rtl/lib/sim/OFS1P3DX.sv rtl/lib/sim/IFS1P3DX.sv rtl/lib/sim/OB.sv rtl/lib/sim/BB.sv

export MURPHI_BUILD := $(BRIDGE_BUILD)/murphi

.PHONY: model-murphi model-murphi-plant model-murphi-liveness bridge-lint bridge-ooc bridge-ooc-seeds bridge-io-map bridge-io-map-plant bridge-reset-plant

# The message model runs in three configurations, so each one finishes in time.
model-murphi:
	$(BRIDGE_MURPHI) $(BRIDGE_RING) ring_mode pass \
	    -e 's/^  RADIO_FAULTS: 1;/  RADIO_FAULTS: 0;/'
	$(BRIDGE_MURPHI) $(BRIDGE_RING) ring_radio pass \
	    -e 's/^  RING: 3;/  RING: 2;/' -e 's/^  CHANGES: 1;/  CHANGES: 0;/'
	$(BRIDGE_MURPHI) $(BRIDGE_RING) ring_resets pass \
	    -e 's/^  RADIO_FAULTS: 1;/  RADIO_FAULTS: 0;/' -e 's/^  RESETS: 0;/  RESETS: 1;/' \
	    -e 's/^  CHANGES: 1;/  CHANGES: 0;/'
	$(BRIDGE_MURPHI) $(BRIDGE_PIPE) pipe pass
	@echo "model-murphi: every model passed"

# Liveness (the ring can always drain) on the three message configurations, with
# a planted fault that never frees an entry
model-murphi-liveness:
	$(BRIDGE_MURPHI) $(BRIDGE_RING) live_mode pass -e 's/^-- liveness /liveness /' \
	    -e 's/^  RADIO_FAULTS: 1;/  RADIO_FAULTS: 0;/'
	$(BRIDGE_MURPHI) $(BRIDGE_RING) live_radio pass -e 's/^-- liveness /liveness /' \
	    -e 's/^  RING: 3;/  RING: 2;/' -e 's/^  CHANGES: 1;/  CHANGES: 0;/'
	$(BRIDGE_MURPHI) $(BRIDGE_RING) live_resets pass -e 's/^-- liveness /liveness /' \
	    -e 's/^  RADIO_FAULTS: 1;/  RADIO_FAULTS: 0;/' -e 's/^  RESETS: 0;/  RESETS: 1;/' \
	    -e 's/^  CHANGES: 1;/  CHANGES: 0;/'
	$(BRIDGE_MURPHI) $(BRIDGE_RING) plant_no_release 'liveness property "the ring can drain" violated' \
	    -e 's/^-- liveness /liveness /' -e 's/^  RADIO_FAULTS: 1;/  RADIO_FAULTS: 0;/' \
	    -e 's/^  CHANGES: 1;/  CHANGES: 0;/' -e 's/^  do_release(rel_index);/  release_errors := release_errors;/'
	@echo "model-murphi-liveness: every run passed and the planted fault was caught"

# Each planted fault removes one guard or corrupts one step, and its model must
# report the named error. plant_join is the writer's earlier close rule, in
# which a lane that never joined takes its next SOF into the open slot.
model-murphi-plant:
	$(BRIDGE_MURPHI) $(BRIDGE_RING) plant_rewind "release of a slot that the core never finished" \
	    -e 's/^  RADIO_FAULTS: 1;/  RADIO_FAULTS: 0;/' -e 's/^  RESETS: 0;/  RESETS: 1;/' \
	    -e 's/^  CHANGES: 1;/  CHANGES: 0;/' \
	    -e 's/replay_hold & !core_reset & link_state = N_IDLE & !rel_req & !rel_ack/replay_hold \& !core_reset/'
	$(BRIDGE_MURPHI) $(BRIDGE_PIPE) plant_header "replay words out of order" \
	    -e 's/& inflight_seen = 0 & fifo_seen < FIFO/\& fifo_seen < FIFO/'
	$(BRIDGE_MURPHI) $(BRIDGE_RING) plant_join "slot damaged without a fault in its radio slot" \
	    -e 's/^  RING: 3;/  RING: 2;/' -e 's/^  CHANGES: 1;/  CHANGES: 0;/' \
	    -e 's/elsif lane_state\[l\] = L_IDLE & !slot_ended() & !end_held() then/elsif lane_state[l] = L_IDLE then/'
	$(BRIDGE_MURPHI) $(BRIDGE_RING) plant_damaged_word "word of a damaged slot from another frame" \
	    -e 's/^  RING: 3;/  RING: 2;/' -e 's/^  CHANGES: 1;/  CHANGES: 0;/' \
	    -e 's/mem\[write_entry()\]\[l\]\[lane_word\[l\]\] := m.value;/mem[write_entry()][l][lane_word[l]] := (cur_damaged ? (m.value + 1) % STALE : m.value);/'
	@echo "model-murphi-plant: every planted fault was caught"

bridge-lint:
	@echo "bridge-lint: verilator"
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module bridge_top \
	    $(BRIDGE_SRCS) $(BRIDGE_CELLS) $(BRIDGE_CELL_SIMS)
	@echo "bridge-lint: icarus"
	@mkdir -p $(BRIDGE_BUILD)
	iverilog -g2012 -o $(BRIDGE_BUILD)/bridge.vvp -s bridge_top \
	    $(BRIDGE_SRCS) $(BRIDGE_CELLS) $(BRIDGE_CELL_SIMS)
	@echo "bridge-lint: yosys"
	yosys -q -p "read_slang -D SYNTHESIS --top bridge_ctrl $(BRIDGE_SRCS)"
	@echo "bridge-lint: clean"

# The I/O cells stay out of the out-of-context run, so bridge_ctrl is the top.
# The metadata RAM's DP16KD blocks must keep their output register.
BRIDGE_OOC_RAMS  := select -assert-count 2 t:DP16KD r:REGMODE_A=OUTREG %i r:REGMODE_B=OUTREG %i

$(BRIDGE_BUILD)/ooc/bridge_ctrl.json: $(BRIDGE_SRCS)
	@mkdir -p $(BRIDGE_BUILD)/ooc
	yosys -q -l $(BRIDGE_BUILD)/ooc/synth.log -p "read_slang -D SYNTHESIS --top bridge_ctrl $(BRIDGE_SRCS); \
	    synth_ecp5 -top bridge_ctrl -nowidelut -json $@; tee -o $(BRIDGE_BUILD)/ooc/bridge_ctrl.stat stat; \
	    $(BRIDGE_OOC_RAMS)"
	@echo "bridge-ooc: both metadata DP16KD blocks have REGMODE OUTREG"

# BRIDGE_OOC_OUTPUTS adds nextpnr outputs, for example --sdf for a path listing.
BRIDGE_OOC_OUTPUTS ?=
BRIDGE_OOC_PNR      = nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 \
                      --json $(abspath $(BRIDGE_BUILD))/ooc/bridge_ctrl.json --freq $(BRIDGE_OOC_FREQ) --threads 1
BRIDGE_OOC_CHECK    = $(PYTHON) -c "import json, sys; r = json.load(open(sys.argv[1])); \
                      f = [v['achieved'] for v in r['fmax'].values()]; print(sys.argv[2], 'fmax', f); \
                      sys.exit(0 if f and min(f) >= $(BRIDGE_OOC_FREQ) else 1)"

bridge-ooc: $(BRIDGE_BUILD)/ooc/bridge_ctrl.json
	@rm -f $(BRIDGE_BUILD)/ooc/report.json $(BRIDGE_BUILD)/ooc/pnr.log
	@$(BRIDGE_OOC_PNR) --seed $(BRIDGE_OOC_SEED) $(BRIDGE_OOC_OUTPUTS) \
	    --report $(BRIDGE_BUILD)/ooc/report.json --detailed-timing-report \
	    --log $(BRIDGE_BUILD)/ooc/pnr.log > /dev/null 2>&1 || true
	@grep -E "Max frequency for clock|Info: +(TRELLIS_COMB|TRELLIS_FF|DP16KD):" $(BRIDGE_BUILD)/ooc/pnr.log | tail -6
	@$(BRIDGE_OOC_CHECK) $(BRIDGE_BUILD)/ooc/report.json "bridge-ooc: seed $(BRIDGE_OOC_SEED)"

# the same on several seeds side by side, one core each
BRIDGE_OOC_SEEDS ?= 1 2 3

bridge-ooc-seeds: $(BRIDGE_BUILD)/ooc/bridge_ctrl.json
	@for seed in $(BRIDGE_OOC_SEEDS); do \
	    dir=$(BRIDGE_BUILD)/ooc/seed$$seed; \
	    mkdir -p $$dir && rm -f $$dir/report.json $$dir/pnr.log; \
	    echo "bridge-ooc-seeds: seed $$seed started"; \
	    ( cd $$dir && $(BRIDGE_OOC_PNR) --seed $$seed $(BRIDGE_OOC_OUTPUTS) \
	        --report report.json --detailed-timing-report --log pnr.log > /dev/null 2>&1 ) & \
	done; wait
	@status=0; for seed in $(BRIDGE_OOC_SEEDS); do \
	    grep -E "Critical path report|clk-to-q|Max frequency for clock" $(BRIDGE_BUILD)/ooc/seed$$seed/pnr.log | tail -3; \
	    $(BRIDGE_OOC_CHECK) $(BRIDGE_BUILD)/ooc/seed$$seed/report.json "bridge-ooc-seeds: seed $$seed" || status=1; \
	done; exit $$status

# The metadata RAM's synthesized netlist, on the DP16KD model of the gate-level
# runs, must give every read word on the same edge as lib_ram_1clk's model. The
# planted netlist is built without the output register and must fail.
BRIDGE_RAM_DIR   := $(BRIDGE_BUILD)/ram
BRIDGE_RAM_SYNTH  = read_slang -D SYNTHESIS --top lib_ram_1clk -G W=46 -G AW=9 -G READ_OLD=0 \
                    -G OUTPUT_REG=$(1) rtl/lib/lib_ram_1clk.sv; synth_ecp5 -top lib_ram_1clk; \
                    rename lib_ram_1clk lib_ram_1clk_netlist; write_verilog -noattr $(2)
BRIDGE_RAM_SIM    = iverilog -g2012 -s tb_meta_ram -o $(2) tb/bridge/tb_meta_ram.sv rtl/lib/lib_ram_1clk.sv \
                    $(1) tb/signoff/DP16KD.sv

.PHONY: bridge-ram-check

bridge-ram-check:
	@mkdir -p $(BRIDGE_RAM_DIR)
	@echo "bridge-ram-check: synthesizing lib_ram_1clk with OUTPUT_REG"
	yosys -q -l $(BRIDGE_RAM_DIR)/synth.log -p "$(call BRIDGE_RAM_SYNTH,1,$(BRIDGE_RAM_DIR)/netlist.v); \
	    select -assert-count 2 t:DP16KD r:REGMODE_A=OUTREG %i r:REGMODE_B=OUTREG %i"
	$(call BRIDGE_RAM_SIM,$(BRIDGE_RAM_DIR)/netlist.v,$(BRIDGE_RAM_DIR)/tb.vvp)
	vvp -n $(BRIDGE_RAM_DIR)/tb.vvp | tee $(BRIDGE_RAM_DIR)/tb.log
	@grep -q "^PASS tb_meta_ram" $(BRIDGE_RAM_DIR)/tb.log
	@echo "bridge-ram-check: planted netlist without the output register"
	yosys -q -l $(BRIDGE_RAM_DIR)/plant_synth.log -p "$(call BRIDGE_RAM_SYNTH,0,$(BRIDGE_RAM_DIR)/plant_netlist.v); \
	    select -assert-count 2 t:DP16KD r:REGMODE_B=NOREG %i"
	$(call BRIDGE_RAM_SIM,$(BRIDGE_RAM_DIR)/plant_netlist.v,$(BRIDGE_RAM_DIR)/plant_tb.vvp)
	@if vvp -n $(BRIDGE_RAM_DIR)/plant_tb.vvp > $(BRIDGE_RAM_DIR)/plant_tb.log 2>&1; then \
	    echo "bridge-ram-check: missing output register NOT caught"; exit 1; fi
	@grep -m1 "^FAIL tb_meta_ram" $(BRIDGE_RAM_DIR)/plant_tb.log | sed 's/^/bridge-ram-check: caught: /' | grep . || \
	    { echo "bridge-ram-check: the planted run failed without the expected message"; exit 1; }
	@echo "bridge-ram-check: passed"

# The dq pins keep their input register in the I/O cell on clk_in, and their
# output and enable registers in fabric on clk.
BRIDGE_IO_CELLS  := read_verilog -lib +/ecp5/cells_sim.v; \
                    read_slang --empty-blackboxes -v $(shell yosys-config --datdir)/ecp5/cells_bb.v
BRIDGE_IO_ASSERT := select -assert-count 1 w:clk_in %co:+[CLK] t:TRELLIS_FF %i a:syn_useioff %i; \
                    select -assert-count 2 w:clk %co:+[CLK] t:TRELLIS_FF %i; \
                    select -assert-none w:clk %co:+[CLK] t:TRELLIS_FF %i a:syn_useioff %i; \
                    select -assert-count 1 t:TRELLIS_IO

BRIDGE_IO_BUS_ASSERT := select -assert-count 8 w:clk %co:+[CLK] t:TRELLIS_FF %i

bridge-io-map:
	@mkdir -p $(BRIDGE_BUILD)
	@echo "bridge-io-map: lib_io_bidir_in_reg needs one I/O cell flop on clk_in and two fabric flops on clk"
	yosys -q -l $(BRIDGE_BUILD)/io_map.log -p "$(BRIDGE_IO_CELLS) rtl/tech/ecp5/lib_io_bidir_reg.sv \
	    --top lib_io_bidir_in_reg; synth_ecp5 -top lib_io_bidir_in_reg; $(BRIDGE_IO_ASSERT)"
	@echo "bridge-io-map: four pins with one enable keep eight fabric flops, one pair beside each pin"
	yosys -q -l $(BRIDGE_BUILD)/io_bus.log -p "$(BRIDGE_IO_CELLS) rtl/tech/ecp5/lib_io_bidir_reg.sv \
	    tests/cases/bridge_io_bus.sv --top bridge_io_bus; synth_ecp5 -top bridge_io_bus; $(BRIDGE_IO_BUS_ASSERT)"
	@echo "bridge-io-map: passed"

# The same check on a copy whose input register is a fabric flop must fail.
bridge-io-map-plant:
	@mkdir -p $(BRIDGE_BUILD)/plant
	sed 's/IFS1P3DX u_in (.D(in_bit), .SP(1.b1), .SCLK(clk_in), .CD(1.b0), .Q(q\[i\]));/always_ff @(posedge clk_in) q[i] <= in_bit;/' \
	    rtl/tech/ecp5/lib_io_bidir_reg.sv > $(BRIDGE_BUILD)/plant/lib_io_bidir_reg.sv
	@! cmp -s rtl/tech/ecp5/lib_io_bidir_reg.sv $(BRIDGE_BUILD)/plant/lib_io_bidir_reg.sv || \
	    { echo "bridge-io-map-plant: input register line not found"; exit 1; }
	@if yosys -q -l $(BRIDGE_BUILD)/plant/io_map.log -p "$(BRIDGE_IO_CELLS) $(BRIDGE_BUILD)/plant/lib_io_bidir_reg.sv \
	    --top lib_io_bidir_in_reg; synth_ecp5 -top lib_io_bidir_in_reg; $(BRIDGE_IO_ASSERT)" > /dev/null 2>&1; then \
	    echo "bridge-io-map-plant: fabric input register NOT caught"; exit 1; \
	else echo "bridge-io-map-plant: fabric input register caught: $$(grep -m1 'Assertion failed' $(BRIDGE_BUILD)/plant/io_map.log)"; fi
	sed 's/^    (\* keep \*)$$//' rtl/tech/ecp5/lib_io_bidir_reg.sv > $(BRIDGE_BUILD)/plant/lib_io_bidir_nokeep.sv
	@! cmp -s rtl/tech/ecp5/lib_io_bidir_reg.sv $(BRIDGE_BUILD)/plant/lib_io_bidir_nokeep.sv || \
	    { echo "bridge-io-map-plant: keep line not found"; exit 1; }
	@if yosys -q -l $(BRIDGE_BUILD)/plant/io_bus.log -p "$(BRIDGE_IO_CELLS) $(BRIDGE_BUILD)/plant/lib_io_bidir_nokeep.sv \
	    tests/cases/bridge_io_bus.sv --top bridge_io_bus; synth_ecp5 -top bridge_io_bus; $(BRIDGE_IO_BUS_ASSERT)" > /dev/null 2>&1; then \
	    echo "bridge-io-map-plant: merged enable flops NOT caught"; exit 1; \
	else echo "bridge-io-map-plant: merged enable flops caught: $$(grep -m1 'Assertion failed' $(BRIDGE_BUILD)/plant/io_bus.log)"; fi

# The SDRAM reset test of the top-level suite on a copy without the burst
# terminate during reset and the early PRECHARGE ALL must report violations.
BRIDGE_PLANT_RESET := $(BRIDGE_BUILD)/plant_reset

bridge-reset-plant:
	@mkdir -p $(BRIDGE_PLANT_RESET)
	sed -e 's/  assign sd_cmd  = running ? cmd_code : (sdram_started ? CMD_TERMINATE : CMD_NOP);/  assign sd_cmd  = running ? cmd_code : CMD_NOP;/' \
	    -e "s/              if (!sdram_started) init_step <= INIT_WAIT;/              if (1'b1) init_step <= INIT_WAIT;/" \
	    rtl/bridge/bridge_ctrl.sv > $(BRIDGE_PLANT_RESET)/bridge_ctrl.sv
	@[ $$(diff rtl/bridge/bridge_ctrl.sv $(BRIDGE_PLANT_RESET)/bridge_ctrl.sv | grep -c '^>') -eq 2 ] || \
	    { echo "bridge-reset-plant: reset lines not found"; exit 1; }
	@if $(MAKE) --no-print-directory BUILD=$(BRIDGE_PLANT_RESET) TBTOP_JOBS=1 TBTOP_ONLY=top_reset_sdram \
	    TBTOP_TOP_SRCS="$(subst rtl/bridge/bridge_ctrl.sv,$(BRIDGE_PLANT_RESET)/bridge_ctrl.sv,$(TBTOP_TOP_SRCS))" \
	    tb-top-short > $(BRIDGE_PLANT_RESET)/suite.log 2>&1; then \
	    echo "bridge-reset-plant: SDRAM reset without terminate NOT caught"; exit 1; fi
	@grep -h "sdram_model: \(write\|read\) burst wrapped\|tRAS max" $(BRIDGE_PLANT_RESET)/tbtop/top/logs/top_reset_sdram.log \
	    | sed 's/.*sdram_model: /bridge-reset-plant: caught: /' | grep . || \
	    { echo "bridge-reset-plant: the test failed without the expected SDRAM violation"; exit 1; }
