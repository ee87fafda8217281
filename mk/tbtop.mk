# Testbench models, core and top-level testbenches

TBTOP_DIR := $(BUILD)/tbtop

# Behavioural models assign with '=' in clocked processes, keep initialised state
# and take their delays from run-time values.
TBTOP_VL_FLAGS := -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-ZERODLY

.PHONY: tb-models

# model tests, each check also seen to fail on a planted fault
tb-models:
	$(PYTHON) tb/tools/run_suite.py tb/top/suite_models.json --build $(TBTOP_DIR)/models \
	  --set vl_tb_flags="$(TBTOP_VL_FLAGS)"
