# Derivative L40: reset reach of the RTL
# reset-reach reads the derivative's RTL into Yosys as a flat netlist, with test_mode tied to 0 as
# in functional mode, and flow/check_reset_reach.py follows each reset port to the registers and
# outputs that it can change between clock edges: rst_n must reach no AXI4-Lite output, no clk_csr
# register and no event counter, and rst_csr_n only the AXI4-Lite port's own registers and outputs
# and its synchronizers. reset-reach-fault runs the same on a copy without l40/reset.patch, and
# passes only if the check fails there on the faults that the patch mends.
.PHONY: reset-reach reset-reach-fault

ifeq ($(LANES),40)
RESET_REACH_DIR = $(BUILD)/reset_reach
RESET_REACH_FAULT_DIR = $(BUILD)/reset_reach_fault
# The clock gate cell is read from the kit's Liberty as a black box, with its pin directions.
RESET_REACH_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

# Flat netlist of the RTL in folder $(2)/rtl, as JSON in $(1)/rtl.json
define reset_reach_netlist
	@mkdir -p $(1)
	@test -f $(RESET_REACH_LIBERTY) || { echo "no Liberty $(RESET_REACH_LIBERTY)"; exit 1; }
	@printf '%s\n' \
		'read_liberty -lib $(RESET_REACH_LIBERTY)' \
		'read_slang --ignore-assertions --top $(DESIGN_TOP) $(addprefix $(2)/,$(BASE_RTL_FILES)) $(MACRO_MODELS)' \
		'hierarchy -top $(DESIGN_TOP)' 'proc' 'flatten' \
		'delete -port $(DESIGN_TOP)/test_mode' "connect -set test_mode 1'b0" \
		'opt_clean' 'opt_expr -full' 'opt_clean' 'opt_expr -full' 'opt_clean' \
		'write_json $(1)/rtl.json' > $(1)/reset_reach.ys
	@TMPDIR=/tmp yosys -q -l $(1)/yosys.log $(1)/reset_reach.ys || { tail -20 $(1)/yosys.log; exit 1; }
endef

reset-reach: $(ECO_SOURCES)/applied
	$(call reset_reach_netlist,$(RESET_REACH_DIR),$(ECO_SOURCES))
	$(PYTHON) flow/check_reset_reach.py $(RESET_REACH_DIR)/rtl.json

reset-reach-fault: $(ECO_SOURCES)/applied
	@rm -rf $(RESET_REACH_FAULT_DIR)
	@mkdir -p $(RESET_REACH_FAULT_DIR)/src
	@cp -r $(ECO_SOURCES)/rtl $(RESET_REACH_FAULT_DIR)/src/
	@patch -R -p1 -s -d $(RESET_REACH_FAULT_DIR)/src < l40/busy.patch
	@patch -R -p1 -s -d $(RESET_REACH_FAULT_DIR)/src < l40/reset.patch
	$(call reset_reach_netlist,$(RESET_REACH_FAULT_DIR),$(RESET_REACH_FAULT_DIR)/src)
	@$(PYTHON) flow/check_reset_reach.py $(RESET_REACH_FAULT_DIR)/rtl.json > $(RESET_REACH_FAULT_DIR)/check.txt; \
	status=$$?; cat $(RESET_REACH_FAULT_DIR)/check.txt; \
	if [ $$status -ne 1 ]; then echo "reset-reach-fault: the check exited $$status on the RTL without the mend, expected 1"; exit 1; fi; \
	for name in u_csr.scoring u_csr.input_hold u_csr.clear_counters_level u_counters.counts "output csr_arready"; do \
		grep -q "$$name" $(RESET_REACH_FAULT_DIR)/check.txt || { echo "reset-reach-fault: the check did not name $$name"; exit 1; }; \
	done; echo "reset-reach-fault: the check fails on the RTL without the mend, as it should"
else
reset-reach reset-reach-fault:
	@echo "$@ runs with LANES=40"; exit 1
endif
