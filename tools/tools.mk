# Tools of the flow and their command lines

# Synthesis
SYNTHESIS = gatesyn
SYNTH_RUN = $(SYNTHESIS) tools/synth.tcl
# Stepping B0: the first run with clock gates, then the logic built anew around the flip-flops; make
# sends the second run's output to the synthesis log.
SYNTH_B0_RUN = $(SYNTHESIS) tools/synth_b0.tcl gates > $(SYNTH_DIR)/gates.log 2>&1 && $(SYNTHESIS) tools/synth_b0.tcl cells

# Synthesis of a metal-only ECO's patch block onto the spare cells' kinds (flow/spare_map.py)
SPARE_SYNTH_RUN = $(SYNTHESIS) tools/spare_remap.tcl

# Layout: OpenROAD scripts under flow/
LAYOUT = laypnr
LAYOUT_RUN = $(LAYOUT) -threads $(THREADS) -no_splash -exit

# Simulation
SIMULATOR = poppy

# One bench run of the derivative's bench-32 and spacing-fault targets (l40/bench.mk): {top} and
# {files} are filled in, and the run's plusargs follow.
BENCH_SIM = $(SIMULATOR) sim --top {top} --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -f {files}

# Equivalence
# The reference is the RTL as read, and the stages of synthesis guide the search.
EQUIVALENCE = eqcheck
EQUIV_THREADS = 4
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
# Stepping B0's final netlist holds SLVT clock cells (EQUIV_VTS in its settings).
EQUIV_VTS ?= RVT LVT
EQUIV_LIBS = $(foreach vt,$(EQUIV_VTS),$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib)) $(foreach macro,$(MACRO_NAMES),$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_REFERENCE ?= $(RTL_FILES)
EQUIV_ARGS = --synthesis $(SYNTHESIS) --equivalence $(EQUIVALENCE) --top $(DESIGN_TOP) --lib $(EQUIV_LIBS) \
	--remove-port scan_out --threads $(EQUIV_THREADS) --budget 600
EQUIV = $(PYTHON) tools/equiv.py $(EQUIV_ARGS) --rtl $(EQUIV_REFERENCE) --stages $(SYNTH_DIR)/stages
# EQUIV_NETLIST is the placed netlist, or the ECO's final one, and EQUIV_WORK its folder.
EQUIV_RUN = $(EQUIV) --netlist $(EQUIV_NETLIST) --work $(BUILD)/equiv/$(EQUIV_WORK)
# Stepping B0: the RTL against the netlist of the first synthesis run, with that run's stages
EQUIV_GATES_RUN = $(PYTHON) tools/equiv.py $(EQUIV_ARGS) --rtl $(RTL_FILES) --stages $(SYNTH_DIR)/gates/stages \
	--netlist $(SYNTH_DIR)/gates/$(DESIGN_TOP).v --work $(BUILD)/equiv/gates

# The driver of cn_tvalid is complemented in a copy of the placed netlist, and the check has to
# find it.
EQUIV_FAULT_RUN = $(EQUIV) --netlist $(FLOW_DIR)/8_place.v --work $(BUILD)/equiv/fault --plant-fault cn_tvalid

# Sign-off
SIGNOFF = signoff
PYTHON = python3

# Own checks
# The layout checks run the layout tool, the scan and reset checks the simulator, each with the
# file list that their script writes.
CHECK_THREADS ?= 4
CHECK_LAYOUT_RUN = $(LAYOUT) -threads $(CHECK_THREADS) -no_splash -exit
SCAN_SIM = $(SIMULATOR) sim -nospecify --top scan_shift_tb --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	-f $(SCAN_DIR)/run.f
SCAN_RESET_SIM = $(SIMULATOR) sim -nospecify --top scan_reset_tb --threads $(CHECK_THREADS) \
	--build-threads $(CHECK_THREADS) -f $(SCAN_RESET_DIR)/run.f
XCHECK_SIM = $(SIMULATOR) sim --top xcheck_tb --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	-f $(XCHECK_DIR)/run.f
XCHECK_SIM_RANDOM = $(XCHECK_SIM) --two-state=random:{seed} --two-state-module $(DESIGN_TOP)
