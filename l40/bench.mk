# Derivative L40: B0's bench at 32 lanes and the row availability assertion
# bench-32 runs every run of B0's bench and of B0's extra benches on the derivative's sources with
# LANES set back to 32, so the ID is B0's, and with B0's bench (l40/tb.patch taken back). Each run
# must end in BENCH PASS with no failed assertion. spacing-fault runs the same on a copy with one
# pipeline stage added before the row write, and passes only if the row availability assertion fails.
.PHONY: bench-32 spacing-fault

ifeq ($(LANES),40)
BENCH32_DIR = $(BUILD)/bench32
SPACING_FAULT_DIR = $(BUILD)/spacing_fault
SPACING_FAULT_PATCH = tests/cases/l40_spacing_stage.patch
SPACING_ASSERTION = row availability:
# BENCH_SIM (tools/tools.mk) runs one bench: {top} and {files} are filled in, plusargs follow.
BENCH32_RUNS = $(PYTHON) tb/bench_runs.py --design design_rev3.json --config signoff/brayer_poa_b0.toml \
	--prefix build/rev3/src --cells-dir $(CELL_MODELS) --assertion "$(SPACING_ASSERTION)" --run "$(BENCH_SIM)"

# Copy of the derivative's sources at 32 lanes with B0's bench, in folder $(1)
define bench32_sources
	@test -n "$(BENCH_SIM)" || { echo "BENCH_SIM, the simulator's bench command, is not set in tools/tools.mk"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)/src
	@cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(1)/src/
	@grep -q '^  localparam int LANES = 40;$$' $(1)/src/rtl/poa_pkg.sv || { echo "no LANES = 40 line in $(1)/src/rtl/poa_pkg.sv"; exit 1; }
	@sed -i 's/^  localparam int LANES = 40;$$/  localparam int LANES = 32;/' $(1)/src/rtl/poa_pkg.sv
	@patch -R -p1 -s -d $(1)/src < l40/tb.patch
	@grep -q "$(SPACING_ASSERTION)" $(1)/src/rtl/brayer_poa.sv || { echo "no row availability assertion: l40/spacing.patch not applied"; exit 1; }
endef

bench-32: $(ECO_SOURCES)/applied
	$(call bench32_sources,$(BENCH32_DIR))
	$(BENCH32_RUNS) --sources $(BENCH32_DIR)/src --out $(BENCH32_DIR)/runs

spacing-fault: $(ECO_SOURCES)/applied $(SPACING_FAULT_PATCH)
	$(call bench32_sources,$(SPACING_FAULT_DIR))
	@patch -p1 -s -d $(SPACING_FAULT_DIR)/src < $(SPACING_FAULT_PATCH)
	$(BENCH32_RUNS) --sources $(SPACING_FAULT_DIR)/src --out $(SPACING_FAULT_DIR)/runs --fault

else
bench-32 spacing-fault:
	@echo "$@ runs with LANES=40"; exit 1
endif
