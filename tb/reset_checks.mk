# Reset and STATUS.BUSY checks of the designs that carry the mends (revision 4 and the derivative L40)
# reset-fault runs the reset and BUSY steps of the design's bench on a copy without the mends, where
# each must fail with its own message: the csr readies fall between clk_csr edges, a write and a
# read that the master saw taken are never answered (with the edge monitor off), and BUSY reads 0
# while a window's first packet is part-way in. For revision 4 that copy is revision 3's RTL as it
# stands, which the target compares file by file, with revision 3's ID in the bench. A second copy
# keeps the mends but leaves the readies open through rst_n, which the port rule must find.
# reset-reach reads the design's RTL into Yosys as a flat netlist, with test_mode tied to 0 as in
# functional mode, and flow/check_reset_reach.py follows each reset port to the registers and
# outputs that it can change between clock edges: rst_n must reach no AXI4-Lite output, no clk_csr
# register and no event counter, and rst_csr_n only the AXI4-Lite port's own registers and outputs
# and its synchronizers. reset-reach-fault runs the same on the copy without the mends, and passes
# only if the check fails there on the faults that the mends remove.
.PHONY: reset-fault reset-reach reset-reach-fault rev3-sources

ifneq ($(RESET_MENDS),)
RESET_FAULT_DIR = $(BUILD)/reset_fault
RESET_REACH_DIR = $(BUILD)/reset_reach
RESET_REACH_FAULT_DIR = $(BUILD)/reset_reach_fault
RESET_FAULT_RUN = $(PYTHON) tb/bench_runs.py --design $(DESIGN_JSON) --config signoff/$(CONFIG_NAME).toml \
	--prefix $(ECO_SOURCES) --cells-dir $(CELL_MODELS) --assertion "row availability:" --run "$(BENCH_SIM)"
# The mends' patches, and for revision 4 its ID, in the order in which they are taken back
ifeq ($(LANES),40)
RESET_FAULT_CASES = +hold +stall +cases=tests/cases/l40
RESET_MEND_UNDO = eco/rev4/busy.patch eco/rev4/reset.patch
RESET_MEND_BEFORE =
else
RESET_FAULT_CASES = +hold +stall
RESET_MEND_UNDO = eco/rev4/tb.patch eco/rev4/rtl.patch eco/rev4/busy.patch eco/rev4/reset.patch
RESET_MEND_BEFORE = $(BUILD_ROOT)/rev3/src
endif
# The clock gate cell is read from the kit's Liberty as a black box, with its pin directions.
RESET_REACH_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

rev3-sources:
	@$(MAKE) --no-print-directory STEPPING= LANES=32 ECO=rev3 eco-sources

# Copy of the design's folders $(2) without the mends, in folder $(1)
define reset_mend_undo
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r $(addprefix $(ECO_SOURCES)/,$(2)) $(1)/
	@for patch in $(if $(filter tb,$(2)),$(RESET_MEND_UNDO),$(filter-out %/tb.patch,$(RESET_MEND_UNDO))); do \
		patch -R -p1 -s --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
	done
	$(if $(RESET_MEND_BEFORE),@diff -r $(RESET_MEND_BEFORE)/rtl $(1)/rtl > /dev/null || \
		{ echo "the copy without the mends is not revision 3's RTL as it stands"; exit 1; })
endef

reset-fault: $(ECO_SOURCES)/applied $(if $(RESET_MEND_BEFORE),rev3-sources)
	@test -n "$(BENCH_SIM)" || { echo "BENCH_SIM, the simulator's bench command, is not set in tools/tools.mk"; exit 1; }
	$(call reset_mend_undo,$(RESET_FAULT_DIR)/before/src,rtl tb)
	@rm -rf $(RESET_FAULT_DIR)/open
	@mkdir -p $(RESET_FAULT_DIR)/open/src
	@cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(RESET_FAULT_DIR)/open/src/
	@grep -q '^  assign port_open = rst_csr_n & core_reset_csr_n;$$' $(RESET_FAULT_DIR)/open/src/rtl/poa_csr.sv || \
		{ echo "no port_open line in poa_csr.sv"; exit 1; }
	@sed -i 's/^  assign port_open = rst_csr_n & core_reset_csr_n;$$/  assign port_open = rst_csr_n;/' \
		$(RESET_FAULT_DIR)/open/src/rtl/poa_csr.sv
	$(RESET_FAULT_RUN) --sources $(RESET_FAULT_DIR)/before/src --out $(RESET_FAULT_DIR)/before/runs \
		--expect "+test=reset_core $(RESET_FAULT_CASES)" "csr readies changed between clk_csr edges" \
		--expect "+test=reset_core $(RESET_FAULT_CASES) +no_ready_edge_check" "expected exactly one OKAY of each" \
		--expect "+test=registers $(RESET_FAULT_CASES)" "with a window's first header and two base beats taken"
	$(RESET_FAULT_RUN) --sources $(RESET_FAULT_DIR)/open/src --out $(RESET_FAULT_DIR)/open/runs \
		--expect "+test=reset_core $(RESET_FAULT_CASES)" "of rst_n and"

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

reset-reach-fault: $(ECO_SOURCES)/applied $(if $(RESET_MEND_BEFORE),rev3-sources)
	$(call reset_mend_undo,$(RESET_REACH_FAULT_DIR)/src,rtl)
	$(call reset_reach_netlist,$(RESET_REACH_FAULT_DIR),$(RESET_REACH_FAULT_DIR)/src)
	@$(PYTHON) flow/check_reset_reach.py $(RESET_REACH_FAULT_DIR)/rtl.json > $(RESET_REACH_FAULT_DIR)/check.txt; \
	status=$$?; cat $(RESET_REACH_FAULT_DIR)/check.txt; \
	if [ $$status -ne 1 ]; then echo "reset-reach-fault: the check exited $$status on the RTL without the mends, expected 1"; exit 1; fi; \
	for name in u_csr.scoring u_csr.input_hold u_csr.clear_counters_level u_counters.counts "output csr_arready"; do \
		grep -q "$$name" $(RESET_REACH_FAULT_DIR)/check.txt || { echo "reset-reach-fault: the check did not name $$name"; exit 1; }; \
	done; echo "reset-reach-fault: the check fails on the RTL without the mends, as it should"
else
reset-fault reset-reach reset-reach-fault:
	@echo "$@ runs with ECO=rev4 or LANES=40"; exit 1
endif
