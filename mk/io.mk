# Library cells, fronthaul receiver

IO_BUILD        := build/io

# Technology-independent cells, ECP5 wrappers, and primitive models
LIB_SYN_SRCS    := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/tech/ecp5/*.sv))
LIB_SIM_SRCS    := $(LIB_SYN_SRCS) $(sort $(wildcard rtl/lib/sim/*.sv))

# Yosys sees the ECP5 primitives through these two reads (see doc/units/lib.rst)
LIB_YOSYS_CELLS := read_verilog -lib +/ecp5/cells_sim.v
LIB_SLANG_CELLS := --empty-blackboxes -v $(shell yosys-config --datdir)/ecp5/cells_bb.v

# The primitive models carry their own time units
LIB_VERILATOR_FLAGS := --timing --timescale 1ps/1ps

# wrapper, then the Yosys selection that must hold at least one cell
LIB_MAP_CHECKS := \
    lib_ram_1clk:t:DP16KD \
    lib_ram_2clk:t:DP16KD \
    lib_rom:t:DP16KD \
    lib_async_fifo:t:DP16KD \
    lib_pll_a:t:EHXPLLL \
    lib_pll_b:t:EHXPLLL \
    lib_eclk_sync:t:ECLKSYNCB \
    lib_clk_div2:t:CLKDIVF \
    lib_delay:t:DELAYF \
    lib_iddr_x2:t:IDDRX2F \
    lib_oddr_x1:t:ODDRX1F \
    lib_lvds_in:t:TRELLIS_IO \
    lib_lvds_out:t:TRELLIS_IO \
    lib_io_in_reg:t:TRELLIS_FF+a:syn_useioff+%i \
    lib_io_out_reg:t:TRELLIS_FF+a:syn_useioff+%i

.PHONY: lib-check lib-lint lib-map lib-fifo-test lib-fifo-plant lib-ram-2clk-check

lib-check: lib-lint lib-map lib-fifo-test lib-ram-2clk-check bridge-io-map bridge-io-map-plant
	@echo "lib-check: passed"

lib-lint:
	@for top in $(notdir $(basename $(LIB_SIM_SRCS))); do \
	    echo "lib-lint: $$top"; \
	    verilator --lint-only --quiet -Wall $(LIB_VERILATOR_FLAGS) --top-module $$top $(LIB_SIM_SRCS) || exit 1; \
	done
	@mkdir -p $(IO_BUILD)
	@echo "lib-lint: icarus"
	iverilog -g2012 -o $(IO_BUILD)/lib_all.vvp $(LIB_SIM_SRCS)

$(IO_BUILD)/lib_rom_check.hex:
	@mkdir -p $(IO_BUILD)
	$(PYTHON) -c "print('\n'.join('%06x' % (i * 40503 & 0xffffff) for i in range(1024)))" > $@

lib-map: $(IO_BUILD)/lib_rom_check.hex
	@for check in $(LIB_MAP_CHECKS); do \
	    top=$${check%%:*}; select=$$(echo $${check#*:} | tr "+" " "); \
	    echo "lib-map: $$top needs $$select"; \
	    yosys -q -l $(IO_BUILD)/map_$$top.log -p "$(LIB_YOSYS_CELLS); \
	        read_slang $(LIB_SLANG_CELLS) $(LIB_SYN_SRCS) --top $$top -G FILE=\"$(IO_BUILD)/lib_rom_check.hex\"; \
	        synth_ecp5 -top $$top; tee -q -o $(IO_BUILD)/map_$$top.stat stat; \
	        select -assert-min 1 $$select" || exit 1; \
	    grep -E "^ +[0-9]+ +[A-Z]" $(IO_BUILD)/map_$$top.stat | tr -s ' ' | paste -sd ',' | sed 's/^/    /'; \
	done
	@echo "lib-map: lib_io_bidir_reg needs three I/O cell flops"
	@yosys -q -l $(IO_BUILD)/map_lib_io_bidir_reg.log -p "$(LIB_YOSYS_CELLS); \
	    read_slang $(LIB_SLANG_CELLS) $(LIB_SYN_SRCS) --top lib_io_bidir_reg; \
	    synth_ecp5 -top lib_io_bidir_reg; select -assert-count 3 t:TRELLIS_FF a:syn_useioff %i; \
	    select -assert-count 1 t:TRELLIS_IO"

# Async FIFO: three clock ratios with and without the RAM output register,
# then planted faults that the bench must catch
LIB_FIFO_TB    := tb/lib/tb_lib_async_fifo.sv
LIB_FIFO_DEPS  := rtl/lib/lib_sync2.sv rtl/lib/lib_ram_2clk.sv rtl/lib/lib_reset_sync.sv
LIB_FIFO_REGS  := 0 1
LIB_FIFO_RUNS  := +wr_period=6667+rd_period=7000+seed=1 \
                  +wr_period=20000+rd_period=6667+seed=2 \
                  +wr_period=6667+rd_period=20000+seed=3 \
                  +wr_period=6667+rd_period=20000+seed=4+wr_busy=10
LIB_FIFO_BUILD  = iverilog -g2012 -DLIB_SYNC2_SKEW -Ptb_lib_async_fifo.OUTPUT_REG=$(1) -o $(2) $(LIB_FIFO_TB) $(3) $(LIB_FIFO_DEPS)

# each fault: a line of lib_async_fifo.sv and its faulty replacement. Faults 9
# and 10 clear a crossing pointer before the other side holds, and fault 11
# leaves the pop out of rd_count. A fault counts as caught only when a check
# reports it, never by the bench's time-out.
LIB_FIFO_FAULTS := \
    's/else if (rd_flags_w == R_RUN) wr_state_next = W_RUN;/else wr_state_next = W_RUN;/' \
    's/assign stage_flush = rd_state != R_RUN || wr_hold_r;/assign stage_flush = 1 == 0;/' \
    's/assign wr_room  = pushed ? room_if_push : room_if_idle;/assign wr_room  = room_if_idle;/' \
    's/if (shift) out_word\[i\] <= out_word\[(i + 1) % STAGE\];/if (shift) out_word[i] <= ram_word;/' \
    's/!rd_empty \&\& stage_room/!rd_empty/' \
    's/        landing <= rd_pop;/        landing <= rd_pop \&\& rd_empty;/' \
    's/.OUTPUT_REG(OUTPUT_REG)) u_ram/.OUTPUT_REG(0)) u_ram/' \
    's/(rd_ready \&\& out_count != 2.d0 ?/(rd_ready ?/' \
    's/if (rd_flags_w\[0\]) begin/if (1) begin/' \
    's/end else if (wr_hold_r) begin/end else begin/' \
    's/assign rd_count_pop  = stored + (AW + 1).(staged - 2.d1);/assign rd_count_pop  = rd_count_idle;/'

lib-fifo-test: lib-fifo-plant
	@mkdir -p $(IO_BUILD)
	@for reg in $(LIB_FIFO_REGS); do \
	    $(call LIB_FIFO_BUILD,$$reg,$(IO_BUILD)/tb_fifo_$$reg.vvp,rtl/lib/lib_async_fifo.sv) || exit 1; \
	    for run in $(LIB_FIFO_RUNS); do \
	        vvp -n $(IO_BUILD)/tb_fifo_$$reg.vvp $$(echo $$run | tr '+' ' ' | sed 's/ / +/g') > $(IO_BUILD)/tb_fifo.log 2>&1; \
	        grep "^tb_lib_async_fifo" $(IO_BUILD)/tb_fifo.log; \
	        grep -q "tb_lib_async_fifo: PASS" $(IO_BUILD)/tb_fifo.log || exit 1; \
	    done; \
	done

lib-fifo-plant:
	@mkdir -p $(IO_BUILD)/plant
	@number=0; for fault in $(LIB_FIFO_FAULTS); do \
	    number=$$((number + 1)); copy=$(IO_BUILD)/plant/fifo_$$number.sv; \
	    sed "$$fault" rtl/lib/lib_async_fifo.sv > $$copy; \
	    if cmp -s $$copy rtl/lib/lib_async_fifo.sv; then echo "lib-fifo-plant: fault $$number matches no line"; exit 1; fi; \
	    caught=0; for reg in $(LIB_FIFO_REGS); do \
	        vvp=$(IO_BUILD)/plant/fifo_$${number}_$$reg.vvp; log=$(IO_BUILD)/plant/fifo_$$number.log; \
	        $(call LIB_FIFO_BUILD,$$reg,$$vvp,$$copy) 2> /dev/null || exit 1; \
	        for run in $(LIB_FIFO_RUNS); do \
	            if ! vvp -n $$vvp $$(echo $$run | tr '+' ' ' | sed 's/ / +/g') > $$log 2>&1 || ! grep -q "PASS" $$log; then \
	                grep -q "^ERROR" $$log && caught=1; break; fi; \
	        done; \
	        if [ $$caught = 1 ]; then echo "lib-fifo-plant: fault $$number caught with OUTPUT_REG $$reg: $$(grep -m1 -E 'ERROR|FAIL' $$log)"; break; fi; \
	    done; \
	    if [ $$caught = 0 ]; then echo "lib-fifo-plant: fault $$number NOT caught"; exit 1; fi; \
	done

# The dual-clock RAM with OUTPUT_REG must map to a DP16KD with REGMODE_B
# OUTREG, alone and in the lane FIFO, and its netlist on the DP16KD model of
# the gate-level runs must give every word on the same edge as the RTL model.
# The planted netlist is built without the output register and must fail.
LIB_RAM2_DIR    := $(IO_BUILD)/ram_2clk
LIB_RAM2_SYNTH   = read_slang -D SYNTHESIS --top $(1) -G W=34 -G AW=9 -G OUTPUT_REG=$(2) \
                   rtl/lib/lib_ram_2clk.sv rtl/lib/lib_ram_1clk.sv rtl/lib/lib_async_fifo.sv rtl/lib/lib_sync2.sv; \
                   synth_ecp5 -top $(1)
LIB_RAM2_OUTREG := select -assert-count 1 t:DP16KD r:REGMODE_A=OUTREG %i r:REGMODE_B=OUTREG %i
LIB_RAM2_SIM     = iverilog -g2012 -s tb_ram_2clk -o $(2) tb/lib/tb_ram_2clk.sv rtl/lib/lib_ram_2clk.sv \
                   $(1) tb/signoff/DP16KD.sv

lib-ram-2clk-check:
	@mkdir -p $(LIB_RAM2_DIR)
	@echo "lib-ram-2clk-check: lib_ram_2clk and lib_async_fifo with OUTPUT_REG need REGMODE_B OUTREG"
	TMPDIR=/tmp yosys -q -l $(LIB_RAM2_DIR)/fifo.log -p "$(call LIB_RAM2_SYNTH,lib_async_fifo,1); $(LIB_RAM2_OUTREG)"
	TMPDIR=/tmp yosys -q -l $(LIB_RAM2_DIR)/synth.log -p "$(call LIB_RAM2_SYNTH,lib_ram_2clk,1); $(LIB_RAM2_OUTREG); \
	    rename lib_ram_2clk lib_ram_2clk_netlist; write_verilog -noattr $(LIB_RAM2_DIR)/netlist.v"
	$(call LIB_RAM2_SIM,$(LIB_RAM2_DIR)/netlist.v,$(LIB_RAM2_DIR)/tb.vvp)
	vvp -n $(LIB_RAM2_DIR)/tb.vvp | tee $(LIB_RAM2_DIR)/tb.log
	@grep -q "^PASS tb_ram_2clk" $(LIB_RAM2_DIR)/tb.log
	@echo "lib-ram-2clk-check: planted netlist without the output register"
	@if TMPDIR=/tmp yosys -q -l $(LIB_RAM2_DIR)/plant_map.log -p "$(call LIB_RAM2_SYNTH,lib_ram_2clk,0); $(LIB_RAM2_OUTREG)" \
	    > /dev/null 2>&1; then echo "lib-ram-2clk-check: REGMODE NOREG NOT caught"; exit 1; fi
	@echo "lib-ram-2clk-check: caught: the REGMODE selection fails on the planted netlist"
	TMPDIR=/tmp yosys -q -l $(LIB_RAM2_DIR)/plant_synth.log -p "$(call LIB_RAM2_SYNTH,lib_ram_2clk,0); \
	    rename lib_ram_2clk lib_ram_2clk_netlist; write_verilog -noattr $(LIB_RAM2_DIR)/plant_netlist.v"
	$(call LIB_RAM2_SIM,$(LIB_RAM2_DIR)/plant_netlist.v,$(LIB_RAM2_DIR)/plant_tb.vvp)
	@if vvp -n $(LIB_RAM2_DIR)/plant_tb.vvp > $(LIB_RAM2_DIR)/plant_tb.log 2>&1; then \
	    echo "lib-ram-2clk-check: missing output register NOT caught"; exit 1; fi
	@grep -m1 "^FAIL tb_ram_2clk" $(LIB_RAM2_DIR)/plant_tb.log | sed 's/^/lib-ram-2clk-check: caught: /' | grep . || \
	    { echo "lib-ram-2clk-check: the planted run failed without the expected message"; exit 1; }
	@echo "lib-ram-2clk-check: passed"

# Fronthaul receiver: lint, out-of-context place and route of the logic behind the gearing
FH_SRCS       := $(sort $(wildcard rtl/fh/*.sv))
FH_CORE_SRCS  := rtl/fh/fh_lane.sv rtl/fh/fh_trainer.sv rtl/fh/fh_rx_core.sv
FH_OOC_FREQ   ?= 200
FH_OOC_SEED   ?= 1

.PHONY: fh-lint fh-ooc

fh-lint:
	@for top in fh_rx fh_rx_core fh_lane fh_trainer fh_clocking rx_ctrl; do \
	    echo "fh-lint: $$top"; \
	    verilator --lint-only --quiet -Wall $(LIB_VERILATOR_FLAGS) --top-module $$top $(FH_SRCS) $(LIB_SIM_SRCS) || exit 1; \
	done
	@mkdir -p $(IO_BUILD)
	@echo "fh-lint: icarus"
	iverilog -g2012 -o $(IO_BUILD)/fh_all.vvp $(FH_SRCS) $(LIB_SIM_SRCS)

$(IO_BUILD)/ooc/fh_rx_core.json: $(FH_CORE_SRCS)
	@mkdir -p $(IO_BUILD)/ooc
	yosys -q -l $(IO_BUILD)/ooc/synth.log -p "read_slang --top fh_rx_core $(FH_CORE_SRCS); \
	    synth_ecp5 -top fh_rx_core -json $@; tee -o $(IO_BUILD)/ooc/fh_rx_core.stat stat"

fh-ooc: $(IO_BUILD)/ooc/fh_rx_core.json
	nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --json $< \
	    --freq $(FH_OOC_FREQ) --seed $(FH_OOC_SEED) --threads 1 \
	    --report $(IO_BUILD)/ooc/report.json --log $(IO_BUILD)/ooc/pnr.log
	@grep -E "Max frequency for clock|Info: +(TRELLIS_COMB|TRELLIS_FF|DP16KD):" $(IO_BUILD)/ooc/pnr.log | tail -6
	@$(PYTHON) -c "import json,sys; r=json.load(open('$(IO_BUILD)/ooc/report.json')); \
	    f=[v['achieved'] for k,v in r['fmax'].items()]; print('fh-ooc: fmax', f); \
	    sys.exit(0 if f and min(f) >= $(FH_OOC_FREQ) else 1)"

.PHONY: fh-check
fh-check: fh-lint fh-ooc
	@echo "fh-check: passed"

# Receiver control out of context: three seeds side by side, one core each,
# judged against 190 MHz (a third above clk_sdram), and no cone over five LUTs
RX_CTRL_OOC_DIR   := $(IO_BUILD)/ooc_rx_ctrl
RX_CTRL_OOC_FREQ  ?= 190
RX_CTRL_OOC_SEEDS ?= 1 2 3
RX_CTRL_SRCS      := rtl/lib/lib_sync2.sv rtl/fh/rx_ctrl.sv

.PHONY: rx-ctrl-ooc-seeds

$(RX_CTRL_OOC_DIR)/rx_ctrl.json: $(RX_CTRL_SRCS)
	@mkdir -p $(RX_CTRL_OOC_DIR)
	yosys -q -l $(RX_CTRL_OOC_DIR)/synth.log -p "read_slang --top rx_ctrl $(RX_CTRL_SRCS); \
	    synth_ecp5 -top rx_ctrl -nowidelut -json $@; tee -o $(RX_CTRL_OOC_DIR)/rx_ctrl.stat stat"

rx-ctrl-ooc-seeds: $(RX_CTRL_OOC_DIR)/rx_ctrl.json
	$(PYTHON) flow/logic_depth.py $< --clock clk_sdram --paths 3 --fail-over
	@for seed in $(RX_CTRL_OOC_SEEDS); do \
	    dir=$(RX_CTRL_OOC_DIR)/seed$$seed; \
	    mkdir -p $$dir && rm -f $$dir/report.json $$dir/pnr.log; \
	    echo "rx-ctrl-ooc-seeds: seed $$seed started"; \
	    nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --json $(abspath $<) \
	        --freq $(RX_CTRL_OOC_FREQ) --seed $$seed --threads 1 \
	        --report $$dir/report.json --log $$dir/pnr.log > /dev/null 2>&1 & \
	done; wait
	@status=0; for seed in $(RX_CTRL_OOC_SEEDS); do \
	    grep -E "Max frequency for clock|Info: +(TRELLIS_COMB|TRELLIS_FF):" $(RX_CTRL_OOC_DIR)/seed$$seed/pnr.log | tail -3; \
	    $(PYTHON) -c "import json, sys; r = json.load(open(sys.argv[1])); \
	        f = [v['achieved'] for v in r['fmax'].values()]; print('rx-ctrl-ooc-seeds: seed', sys.argv[2], 'fmax', f); \
	        sys.exit(0 if f and min(f) >= $(RX_CTRL_OOC_FREQ) else 1)" $(RX_CTRL_OOC_DIR)/seed$$seed/report.json $$seed || status=1; \
	done; exit $$status
