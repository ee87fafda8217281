# LUT levels of the whole-design netlist

DEPTH_NETLIST := $(BUILD)/flow/$(TOP).json
DEPTH_REPORT  := $(BUILD)/flow/logic_depth.txt

.PHONY: logic-depth

# The full report goes to a file; the clk_sdram counts are printed with and
# without bridge_ctrl.
logic-depth: $(DEPTH_NETLIST)
	$(PYTHON) flow/logic_depth.py $< --paths 20 > $(DEPTH_REPORT)
	@echo "logic-depth: full report in $(DEPTH_REPORT)"
	@grep "endpoints over" $(DEPTH_REPORT)
	@$(PYTHON) flow/logic_depth.py $< --clock clk_sdram --paths 0 --exclude bridge_ctrl.sv --exclude "instance u_bridge.u_ctrl" \
	    | grep "endpoints over" | sed 's/levels:/levels outside bridge_ctrl:/'
