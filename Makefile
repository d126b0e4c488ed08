# Build of brayer_poa from RTL to the placed database
include tools/tools.mk
include flow/config.mk

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

# Outline
# OUTLINE=frozen (the default) builds release 1.0's block on the outline fixed at the RTL freeze;
# OUTLINE=compact builds the compact derivative of release 1.1 from the same synthesized netlist,
# in a build folder of its own, with the settings of flow/compact/config.mk over flow/config.mk and
# the stage scripts of flow/compact/ where that folder has one.
# GRADE=800 (the default) builds the 800 MHz designs; GRADE=900 builds the 900 MHz speed grade of
# release 1.2, brayer_poa_900, on the frozen outline: its own synthesis at the grade's clock, the
# settings of flow/900/config.mk over flow/config.mk and the stage scripts that file names, in a
# build folder of its own.
OUTLINE ?= frozen
GRADE ?= 800
BUILD_ROOT ?= build
FUNC_SDC = constraints/func.sdc
DESIGN_JSON = design.json
ifeq ($(GRADE),900)
ifneq ($(OUTLINE),frozen)
$(error GRADE=900 is built on the frozen outline only)
endif
include flow/900/config.mk
BUILD = $(BUILD_ROOT)/900
SYNTH_ROOT = $(BUILD)
CONFIG_NAME = brayer_poa_900
export HANDOFF_NAME = brayer_poa_900
OUTLINE_SETTINGS = flow/900/config.mk
VIEWS_COMMITTED = views_900
PICTURE = doc/layout-900.png
FUNC_SDC = constraints/func_900.sdc
DESIGN_JSON = design_900.json
else ifneq ($(GRADE),800)
$(error GRADE is 800 or 900, not $(GRADE))
else ifeq ($(OUTLINE),frozen)
BUILD = $(BUILD_ROOT)
CONFIG_NAME = brayer_poa
export HANDOFF_NAME = brayer_poa
OUTLINE_SETTINGS =
STAGE_SCRIPT_DIR =
VIEWS_COMMITTED = views
PICTURE = doc/layout.png
else ifeq ($(OUTLINE),compact)
include flow/compact/config.mk
BUILD = $(BUILD_ROOT)/compact
CONFIG_NAME = brayer_poa_compact
export HANDOFF_NAME = brayer_poa_compact
OUTLINE_SETTINGS = flow/compact/config.mk
STAGE_SCRIPT_DIR = flow/compact
VIEWS_COMMITTED = views_compact
PICTURE = doc/layout-compact.png
else
$(error OUTLINE is frozen or compact, not $(OUTLINE))
endif

# Functional ECO
# ECO=rev2 builds revision 2 of release 1.3, an ECO on release 1.0.1's final database. The patches
# of eco/ are applied to copies of the sources in the ECO's build folder, whose synthesis and bench
# read the copies; the stages of flow/rev2/ then edit release 1.0.1's database, which make builds
# first, as it is. The views keep the block's name.
ECO ?=
CLOSED_DB = $(FLOW_DIR)/final.odb
FINAL_STAGE = 13_drc_eco
BASE_RTL_FILES = rtl/poa_pkg.sv $(filter-out rtl/poa_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ifeq ($(ECO),rev2)
ifneq ($(GRADE)-$(OUTLINE),800-frozen)
$(error ECO=rev2 is an ECO of release 1.0.1: GRADE=800 and OUTLINE=frozen only)
endif
include flow/rev2/config.mk
BASE_FLOW_DIR = $(BUILD_ROOT)/flow
BASE_NETLIST = $(BUILD_ROOT)/synth/$(DESIGN_TOP).v
BUILD = $(BUILD_ROOT)/rev2
SYNTH_ROOT = $(BUILD)
CONFIG_NAME = brayer_poa_rev2
OUTLINE_SETTINGS = flow/rev2/config.mk
VIEWS_COMMITTED = views_rev2
PICTURE = doc/layout-rev2.png
DESIGN_JSON = design_rev2.json
ECO_SOURCES = $(BUILD)/src
export ECO_START_DB = $(BASE_FLOW_DIR)/13_drc_eco.odb
export ECO_PLAN = $(FLOW_DIR)/eco_plan.txt
CLOSED_DB = $(FLOW_DIR)/eco_5_timing.odb
FINAL_STAGE = eco_7_v1
# ECO=spare builds the spare-cell base of release 1.4: revision 2's final database, which make
# builds first, with spare cells in free sites. The function and its sources are revision 2's.
else ifeq ($(ECO),spare)
ifneq ($(GRADE)-$(OUTLINE),800-frozen)
$(error ECO=spare is built on revision 2: GRADE=800 and OUTLINE=frozen only)
endif
include flow/spare/config.mk
BASE_FLOW_DIR = $(BUILD_ROOT)/rev2/flow
BUILD = $(BUILD_ROOT)/spare
SYNTH_ROOT = $(BUILD_ROOT)/rev2
ECO_RTL_DIR = $(BUILD_ROOT)/rev2/src
CONFIG_NAME = brayer_poa_rev2_spare
OUTLINE_SETTINGS = flow/spare/config.mk
VIEWS_COMMITTED = views_spare
PICTURE = doc/layout-spare.png
DESIGN_JSON = design_rev2.json
export ECO_START_DB = $(BASE_FLOW_DIR)/eco_7_v1.odb
CLOSED_DB = $(FLOW_DIR)/spare_3_v1.odb
FINAL_STAGE = spare_3_v1
# ECO=rev3 builds revision 3 of release 1.4 as a metal-only ECO on the spare-cell base, which make
# builds first. Its patches apply after revision 2's.
else ifeq ($(ECO),rev3)
ifneq ($(GRADE)-$(OUTLINE),800-frozen)
$(error ECO=rev3 is built on the spare-cell base: GRADE=800 and OUTLINE=frozen only)
endif
include flow/rev3/config.mk
BASE_FLOW_DIR = $(BUILD_ROOT)/spare/flow
BUILD = $(BUILD_ROOT)/rev3
SYNTH_ROOT = $(BUILD)
CONFIG_NAME = brayer_poa_rev3
OUTLINE_SETTINGS = flow/rev3/config.mk
VIEWS_COMMITTED = views_rev3
PICTURE = doc/layout-rev3.png
DESIGN_JSON = design_rev3.json
ECO_SOURCES = $(BUILD)/src
ECO_MORE_PATCHES = eco/rev3/rtl.patch eco/rev3/model.patch eco/rev3/tb.patch
export ECO_START_DB = $(BASE_FLOW_DIR)/spare_3_v1.odb
export ECO_PLAN = $(FLOW_DIR)/eco_plan.txt
CLOSED_DB = $(FLOW_DIR)/metal_4_timing.odb
FINAL_STAGE = metal_5_v1
# ECO=rev4 builds revision 4 of release 1.6: revision 3's function with the reset and STATUS.BUSY
# mends of eco/rev4/, whose patches apply after revision 3's. Stepping B0's synthesis and flow lay
# it out as a new full-layer database on B0's outline, pins and pin order; the settings that differ
# from B0's stand below B0's.
else ifeq ($(ECO),rev4)
ifneq ($(GRADE)-$(OUTLINE),800-frozen)
$(error ECO=rev4 is built by stepping B0's flow: GRADE=800 and OUTLINE=frozen only)
endif
override STEPPING = b0
else ifneq ($(ECO),)
$(error ECO is empty, rev2, spare, rev3 or rev4, not $(ECO))
endif

# Derivative L40
# LANES=40 builds the 40-lane derivative of release 1.6, brayer_poa_l40: stepping B0's function,
# synthesis and flow, with the lane count and ID of the derivative's patches (l40/), which apply
# after revision 3's to copies of the sources in its build folder. Its outline, floorplan and the
# settings that differ from B0's stand in flow/l40/. The views keep the block's name.
LANES ?= 32
ifeq ($(LANES),40)
ifneq ($(GRADE)-$(OUTLINE)-$(ECO)-$(STEPPING),800-frozen--)
$(error LANES=40 is built at 800 MHz on its own outline from B0's flow, with no OUTLINE, ECO or STEPPING)
endif
override STEPPING = b0
else ifneq ($(LANES),32)
$(error LANES is 32 or 40, not $(LANES))
endif

# Stepping B0
# STEPPING=b0 builds stepping B0 of release 1.5: revision 3's function, from the sources that make
# ECO=rev3 patches, synthesized again in two runs (tools/synth_b0.tcl: clock gates for the enables,
# then the logic built anew around the QN-only flip-flops) and laid out by the full flow on the
# frozen outline, with release 1.2's pin order and the spare cells of release 1.4's plan. The views
# keep the block's name.
STEPPING ?=
SYNTH_SCRIPT = tools/synth.tcl
ifeq ($(STEPPING),b0)
ifneq ($(GRADE)-$(OUTLINE)-$(filter-out rev4,$(ECO)),800-frozen-)
$(error STEPPING=b0 is built on the frozen outline at 800 MHz, with no ECO)
endif
include flow/b0/config.mk
BUILD = $(BUILD_ROOT)/b0
SYNTH_ROOT = $(BUILD)
ECO_RTL_DIR = $(BUILD_ROOT)/rev3/src
CONFIG_NAME = brayer_poa_b0
OUTLINE_SETTINGS = flow/b0/config.mk
VIEWS_COMMITTED = views_b0
PICTURE = doc/layout-b0.png
DESIGN_JSON = design_rev3.json
SYNTH_SCRIPT = tools/synth_b0.tcl
SYNTH_RUN = $(SYNTH_B0_RUN)
# The equivalence check proves the RTL against the first run's netlist, and that netlist against
# the one checked, with the stages of each run.
EQUIV_REFERENCE = $(SYNTH_DIR)/gates/$(DESIGN_TOP).v
SPARE_STAGES = b0
export ECO_START_DB = $(FLOW_DIR)/13_drc_eco.odb
# The clock stage orders each scan chain again by clock leaf, and writes the chains' report.
SCAN_ORDER_SCRIPT = flow/scan_leaf_order.tcl
SCAN_CHAIN_REPORT = $(FLOW_DIR)/9_clock_scan_chains.txt
# After the spare cells, a scripted ECO on the routed database takes the clock cells on the paths of
# the registers later than CLOCK_INSERTION_TARGET (ps at SS, derated, in the stage's terms: about
# 344 ps by the project's check) to their SLVT twins, which keep every
# footprint and wire (flow/b0/clock_vt.tcl): release 1.0.1's insertion limit is 350 ps by the
# project's clock check, which B0's first layout with its chains ordered by leaf missed by 1.4 ps.
STAGE_SCRIPT_DIR += flow/b0
export CLOCK_INSERTION_TARGET = 355
EQUIV_VTS = RVT LVT SLVT
FINAL_STAGE = clock_vt
else ifneq ($(STEPPING),)
$(error STEPPING is empty or b0, not $(STEPPING))
endif
ifeq ($(LANES),40)
include flow/l40/config.mk
BUILD = $(BUILD_ROOT)/l40
SYNTH_ROOT = $(BUILD)
ECO_SOURCES = $(BUILD)/src
ECO_RTL_DIR = $(ECO_SOURCES)
ECO_MORE_PATCHES = eco/rev3/rtl.patch eco/rev3/model.patch eco/rev3/tb.patch l40/spacing.patch l40/rtl.patch l40/tb.patch eco/rev4/reset.patch eco/rev4/busy.patch eco/rev4/reset_tb.patch
CONFIG_NAME = brayer_poa_l40
OUTLINE_SETTINGS = flow/b0/config.mk flow/l40/config.mk
VIEWS_COMMITTED = views_l40
PICTURE = doc/layout-l40.png
PLACEMENT_PICTURE = doc/layout-l40-placement.png
DESIGN_JSON = design_l40.json
STAGE_SCRIPT_DIR := flow/l40 $(STAGE_SCRIPT_DIR)
DRC_ECO_SECOND = 1
# The hand-off parasitics come from the routed database written and read back, as the sign-off
# extracts its own (flow/handoff_parasitics.tcl), since the DEF as read can number a net's nodes
# otherwise. A hand-off setting, so it stands here and not among the layout settings.
HANDOFF_PARASITICS_REREAD = 1
RESET_MENDS = 1
endif
ifeq ($(ECO),rev4)
include flow/rev4/config.mk
BUILD = $(BUILD_ROOT)/rev4
SYNTH_ROOT = $(BUILD)
ECO_SOURCES = $(BUILD)/src
ECO_RTL_DIR = $(ECO_SOURCES)
ECO_MORE_PATCHES = eco/rev3/rtl.patch eco/rev3/model.patch eco/rev3/tb.patch eco/rev4/reset.patch eco/rev4/busy.patch \
	eco/rev4/reset_tb.patch eco/rev4/rtl.patch eco/rev4/model.patch eco/rev4/tb.patch
CONFIG_NAME = brayer_poa_rev4
OUTLINE_SETTINGS = flow/b0/config.mk flow/rev4/config.mk
VIEWS_COMMITTED = views_rev4
PICTURE = doc/layout-rev4.png
DESIGN_JSON = design_rev4.json
HANDOFF_PARASITICS_REREAD = 1
RESET_MENDS = 1
# The pins are stepping B0's, read from its final DEF, which make builds first.
STAGE_SCRIPT_DIR := flow/rev4 $(STAGE_SCRIPT_DIR)
PIN_SOURCE_DEF = $(BUILD_ROOT)/b0/flow/clock_vt.def
STAMP_INPUTS_2_pins = $(FLOW_DIR)/1_floorplan.odb flow/rev4/2_pins.tcl $(LAYOUT_COMMON) $(PIN_SOURCE_DEF)
endif
ECO_RTL_DIR ?= $(ECO_SOURCES)
export OUTLINE GRADE CONFIG_NAME
STAMP_DIR = $(BUILD)/stamps
# Both 800 MHz outlines take the netlist of the build root; the speed grade has its own.
SYNTH_ROOT ?= $(BUILD_ROOT)
# Script of a layout stage: the first of the outline's or grade's folders that has one, else flow/
stage_script = $(firstword $(foreach dir,$(STAGE_SCRIPT_DIR),$(wildcard $(dir)/$(1).tcl)) flow/$(1).tcl)

export THREADS
export DESIGN_TOP = brayer_poa
export SYNTH_DIR = $(SYNTH_ROOT)/synth
export FLOW_DIR = $(BUILD)/flow
export FLOW_SCRIPTS = flow
export FUNC_SDC
export SHIFT_SDC = constraints/shift.sdc
export SIGNOFF_SDC_DIR = /opt/signoff
export NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
export RTL_FILES = $(if $(ECO_RTL_DIR),$(addprefix $(ECO_RTL_DIR)/,$(BASE_RTL_FILES)),$(BASE_RTL_FILES))

STAGES = 1_floorplan 2_pins 3_tapcell 4_pdn 5_scan_swap 6_global_place 7_scan_stitch 8_place
LAYOUT_COMMON = flow/libraries.tcl flow/open.tcl flow/constraints.tcl flow/wires.tcl $(FUNC_SDC) flow/config.mk $(OUTLINE_SETTINGS)

.PHONY: signoff all model-test flow-test synth placement-picture floorplan pins tapcell pdn scan-swap global-place scan-stitch place \
	clock route finish gds picture layout ci-flow equiv equiv-gates equiv-fault equiv-test equiv-synth early clean FORCE
all: place

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone when the
# content of its inputs changes and not their dates.
$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS_$*) | sed 's/ .*//' | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
FORCE:

# Reference model
model-test: $(if $(ECO_SOURCES),$(ECO_SOURCES)/applied)
	$(PYTHON) -m pytest -q $(if $(ECO_SOURCES),$(ECO_SOURCES)/)tests/model

# Flow checks
flow-test:
	$(PYTHON) -m pytest -q tests/flow

# Sources of the ECO
# The patches apply in order to fresh copies of the frozen sources.
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch $(ECO_MORE_PATCHES)
ECO_SOURCE_DIRS = rtl model tb tests/model tests/cases
STAMP_INPUTS_sources = $(ECO_PATCHES) $(sort $(foreach dir,$(ECO_SOURCE_DIRS),$(wildcard $(dir)/*.sv $(dir)/*.py $(dir)/*.hex)))
$(ECO_SOURCES)/applied: $(STAMP_DIR)/sources.sha
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	@for dir in $(ECO_SOURCE_DIRS); do mkdir -p $(ECO_SOURCES)/$$dir && cp -r $$dir/. $(ECO_SOURCES)/$$dir/ || exit 1; done
	@for patch in $(ECO_PATCHES); do echo "Applying $$patch"; patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch || exit 1; done
	@touch $@
eco-sources: $(if $(ECO_SOURCES),$(ECO_SOURCES)/applied)

# Synthesis
# Both outlines take the netlist of the build root, whose stamp stays there too; the speed grade
# and the ECO synthesize into their own folders.
SYNTH_STAMP = $(SYNTH_ROOT)/stamps/synth.sha
$(SYNTH_STAMP): $(if $(ECO_SOURCES),$(ECO_SOURCES)/applied)
STAMP_INPUTS_synth = $(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) flow/config.mk $(if $(filter 900,$(GRADE)),$(OUTLINE_SETTINGS))
$(SYNTH_STAMP): FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_INPUTS_synth) | sed 's/ .*//' | sha256sum > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
ifeq ($(STEPPING)-$(LANES)-$(ECO),b0-32-)
$(SYNTH_STAMP): b0-sources
b0-sources:
	@$(MAKE) --no-print-directory STEPPING= ECO=rev3 eco-sources
.PHONY: b0-sources
endif
$(NETLIST): $(SYNTH_STAMP)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells_by_unit.txt
synth: $(NETLIST)

# Layout stages
# Each stage reads the database of the one before and writes its own.
STAMP_INPUTS_1_floorplan = $(NETLIST) $(call stage_script,1_floorplan) $(LAYOUT_COMMON)
$(STAMP_DIR)/1_floorplan.sha: $(NETLIST)
define stage_rule
STAMP_INPUTS_$(2) ?= $(FLOW_DIR)/$(1).odb $(call stage_script,$(2)) $(LAYOUT_COMMON)
$(STAMP_DIR)/$(2).sha: $(FLOW_DIR)/$(1).odb
endef
$(eval $(call stage_rule,1_floorplan,2_pins))
ifeq ($(ECO),rev4)
$(STAMP_DIR)/2_pins.sha: signoff-layout-b0
$(FLOW_DIR)/2_pins.odb: export PIN_SOURCE_DEF := $(PIN_SOURCE_DEF)
endif
$(eval $(call stage_rule,2_pins,3_tapcell))
$(eval $(call stage_rule,3_tapcell,4_pdn))
$(eval $(call stage_rule,4_pdn,5_scan_swap))
$(eval $(call stage_rule,5_scan_swap,6_global_place))
$(eval $(call stage_rule,6_global_place,7_scan_stitch))
STAMP_INPUTS_8_place = $(FLOW_DIR)/7_scan_stitch.odb flow/8_place.tcl flow/checks.tcl $(LAYOUT_COMMON)
$(eval $(call stage_rule,7_scan_stitch,8_place))

$(FLOW_DIR)/%.odb: $(STAMP_DIR)/%.sha
	@mkdir -p $(FLOW_DIR)
	$(LAYOUT_RUN) $(call stage_script,$*) > $(FLOW_DIR)/$*.log 2>&1 || (tail -30 $(FLOW_DIR)/$*.log; exit 1)

# Clock tree, routing and finish, kept out of CI
# These stages load the slow and the fast corner together, and routing and finish the shift mode too.
LAYOUT_CORNERS = flow/corners.tcl flow/open_corners.tcl flow/reports.tcl
LAYOUT_SHIFT = flow/shift_mode.tcl $(SHIFT_SDC)
STAMP_INPUTS_9_clock = $(FLOW_DIR)/8_place.odb flow/9_clock.tcl $(LAYOUT_COMMON) $(LAYOUT_CORNERS) $(SCAN_ORDER_SCRIPT)
$(eval $(call stage_rule,8_place,9_clock))
STAMP_INPUTS_10_route = $(FLOW_DIR)/9_clock.odb flow/10_route.tcl $(LAYOUT_COMMON) $(LAYOUT_CORNERS) $(LAYOUT_SHIFT)
$(eval $(call stage_rule,9_clock,10_route))
STAMP_INPUTS_11_finish = $(FLOW_DIR)/10_route.odb flow/11_finish.tcl $(LAYOUT_COMMON) $(LAYOUT_CORNERS) $(LAYOUT_SHIFT)
$(STAMP_DIR)/11_finish.sha: $(FLOW_DIR)/10_route.odb
$(FLOW_DIR)/final.def: $(STAMP_DIR)/11_finish.sha
	$(LAYOUT_RUN) flow/11_finish.tcl > $(FLOW_DIR)/11_finish.log 2>&1 || (tail -30 $(FLOW_DIR)/11_finish.log; exit 1)

# GDS from the final DEF and the kit's cell layouts
# The memories have no layout in the kit and stay empty cells.
STAMP_INPUTS_gds = $(FLOW_DIR)/final.def flow/merge_gds.py flow/config.mk
$(STAMP_DIR)/gds.sha: $(FLOW_DIR)/final.def
$(FLOW_DIR)/final.gds: $(STAMP_DIR)/gds.sha
	$(PYTHON) flow/merge_gds.py --def $(FLOW_DIR)/final.def --top $(DESIGN_TOP) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
			$(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef) \
		--gds $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) \
		--allow-empty $(MACRO_NAMES) --out $@ > $(FLOW_DIR)/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/gds.log; exit 1)
	@tail -1 $(FLOW_DIR)/gds.log

# Layout picture for the README
PICTURE_LEFS = $(foreach flavour,R L SL SRAM,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
# The ECO's picture marks its cells.
PICTURE_WIDTH ?= 800
PICTURE_MARKS = $(strip $(if $(ECO_MARKED),--mark $(ECO_MARKED)) $(if $(ECO_CLUSTERS),--clusters $(ECO_CLUSTERS)) \
	$(if $(filter-out 800,$(PICTURE_WIDTH)),--width $(PICTURE_WIDTH)))
$(PICTURE): $(FLOW_DIR)/$(FINAL_STAGE).def flow/picture.py
	$(PYTHON) flow/picture.py --def $(FLOW_DIR)/$(FINAL_STAGE).def --lef $(PICTURE_LEFS)$(if $(PICTURE_MARKS), $(PICTURE_MARKS)) --out $@

# Picture of the placement alone, where the settings name one: the derivative L40's floorplan review
ifneq ($(PLACEMENT_PICTURE),)
$(PLACEMENT_PICTURE): $(FLOW_DIR)/8_place.def flow/picture.py
	$(PYTHON) flow/picture.py --def $(FLOW_DIR)/8_place.def --lef $(PICTURE_LEFS) --out $@
placement-picture: $(PLACEMENT_PICTURE)
endif

floorplan: $(FLOW_DIR)/1_floorplan.odb
pins: $(FLOW_DIR)/2_pins.odb
tapcell: $(FLOW_DIR)/3_tapcell.odb
pdn: $(FLOW_DIR)/4_pdn.odb
scan-swap: $(FLOW_DIR)/5_scan_swap.odb
global-place: $(FLOW_DIR)/6_global_place.odb
scan-stitch: $(FLOW_DIR)/7_scan_stitch.odb
clock: $(FLOW_DIR)/9_clock.odb
	@grep -E "^Macro clock|^Design area|^wns|^tns|^worst slack" $(FLOW_DIR)/9_clock.log
route: $(FLOW_DIR)/10_route.odb
	@grep -E "^Global route|^Detailed route|^Design area|^wns|^tns|^worst slack" $(FLOW_DIR)/10_route.log
finish: $(FLOW_DIR)/final.def
	@grep -E "^Fill|^Design area|^wns|^tns|^worst slack" $(FLOW_DIR)/11_finish.log
gds: $(FLOW_DIR)/final.gds
picture: $(PICTURE)
layout: route finish gds
place: $(FLOW_DIR)/8_place.odb
	@grep -E "^Floorplan: cells|^Scan|^Design area|^wns|^tns|^Checks" $(foreach stage,$(STAGES),$(FLOW_DIR)/$(stage).log) | sed 's/^[^:]*://'

# Vt recovery and hand-off views, kept out of CI
# The recovery swaps cells of the routed database for their higher-Vt twins. The twins keep every
# footprint, so the routing stands and only the GDS is streamed again, from the new DEF.
export SHIFT_SDC = constraints/shift.sdc
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.def ;
STAMP_INPUTS_12_vt_recovery = $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef flow/12_vt_recovery.tcl flow/wires.tcl \
	$(FUNC_SDC) $(SHIFT_SDC) flow/config.mk $(OUTLINE_SETTINGS)
$(STAMP_DIR)/12_vt_recovery.sha: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef
$(FLOW_DIR)/12_vt_recovery.def: $(FLOW_DIR)/12_vt_recovery.odb ;

MERGE_GDS_VIEWS = --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
		$(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef) \
	--gds $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) --allow-empty $(MACRO_NAMES)
STAMP_INPUTS_12_vt_recovery_gds = $(FLOW_DIR)/12_vt_recovery.def flow/merge_gds.py flow/config.mk
$(STAMP_DIR)/12_vt_recovery_gds.sha: $(FLOW_DIR)/12_vt_recovery.def
$(FLOW_DIR)/12_vt_recovery.gds: $(STAMP_DIR)/12_vt_recovery_gds.sha
	$(PYTHON) flow/merge_gds.py --def $(FLOW_DIR)/12_vt_recovery.def --top $(DESIGN_TOP) $(MERGE_GDS_VIEWS) \
		--out $@ > $(FLOW_DIR)/12_vt_recovery_gds.log 2>&1 || (tail -20 $(FLOW_DIR)/12_vt_recovery_gds.log; exit 1)
	@tail -1 $(FLOW_DIR)/12_vt_recovery_gds.log

# V1 spacing ECO on the routed database at the final Vt mix
# The router does not know the deck's end-cap dependent V1 corner spacing, and the sign-off deck
# samples the die, so the V1 rules of the platform's deck run over all of it. The cells under a
# marker move one row and their nets are routed again; the ECO's GDS must then have none, apart
# from those that the kit's own layout of DFFASRHQNx1 makes (two an instance). The derivative L40's
# timed reset synchronizers are plain DFFHQNx1 flip-flops, whose own layout makes one an instance
# (as the spare cells' below), so every V1 check of the derivative lists those apart too, the
# second round's included.
V1_CHECK = $(PYTHON) flow/via_markers.py --deck $(PLATFORM_DIR)/drc/asap7.lydrc --threads $(THREADS) \
	--kit-cells 'DFFASRHQNx1_*'$(if $(filter 40,$(LANES)), 'DFFHQNx1_*')
STAMP_INPUTS_12_vt_recovery_v1 = $(FLOW_DIR)/12_vt_recovery.gds flow/via_markers.py
$(STAMP_DIR)/12_vt_recovery_v1.sha: $(FLOW_DIR)/12_vt_recovery.gds
$(FLOW_DIR)/12_vt_recovery_v1.txt: $(STAMP_DIR)/12_vt_recovery_v1.sha
	@status=0; $(V1_CHECK) --gds $(FLOW_DIR)/12_vt_recovery.gds --work $(FLOW_DIR)/v1_12 --out $@ || status=$$?; \
		test $$status -le 1
STAMP_INPUTS_13_drc_eco = $(FLOW_DIR)/12_vt_recovery.odb $(FLOW_DIR)/12_vt_recovery_v1.txt flow/13_drc_eco.tcl \
	$(LAYOUT_COMMON) $(LAYOUT_CORNERS) $(LAYOUT_SHIFT)
$(STAMP_DIR)/13_drc_eco.sha: $(FLOW_DIR)/12_vt_recovery.odb $(FLOW_DIR)/12_vt_recovery_v1.txt
$(FLOW_DIR)/13_drc_eco.odb: export ECO_MARKERS = $(FLOW_DIR)/12_vt_recovery_v1.txt
$(FLOW_DIR)/13_drc_eco.def: $(FLOW_DIR)/13_drc_eco.odb ;
STAMP_INPUTS_13_drc_eco_gds = $(FLOW_DIR)/13_drc_eco.def flow/merge_gds.py flow/config.mk
$(STAMP_DIR)/13_drc_eco_gds.sha: $(FLOW_DIR)/13_drc_eco.def
$(FLOW_DIR)/13_drc_eco.gds: $(STAMP_DIR)/13_drc_eco_gds.sha
	$(PYTHON) flow/merge_gds.py --def $(FLOW_DIR)/13_drc_eco.def --top $(DESIGN_TOP) $(MERGE_GDS_VIEWS) \
		--out $@ > $(FLOW_DIR)/13_drc_eco_gds.log 2>&1 || (tail -20 $(FLOW_DIR)/13_drc_eco_gds.log; exit 1)
	@tail -1 $(FLOW_DIR)/13_drc_eco_gds.log
	$(if $(DRC_ECO_SECOND),@status=0; $(V1_CHECK) --gds $@ --work $(FLOW_DIR)/v1_13 --out $(FLOW_DIR)/13_drc_eco_v1.txt || \
		status=$$?; test $$status -le 1,$(V1_CHECK) --gds $@ --work $(FLOW_DIR)/v1_13 --out $(FLOW_DIR)/13_drc_eco_v1.txt || \
		{ rm -f $@; exit 1; })
eco: $(FLOW_DIR)/13_drc_eco.gds
	@grep -E "^DRC ECO|^Detailed route|^wns|^tns|^worst slack" $(FLOW_DIR)/13_drc_eco.log

# Functional ECO stages on release 1.0.1's final database
# The plan lists the cones whose function changed, from both synthesized netlists; each stage then
# edits the database of the one before and saves its own. The last one is checked for V1 markers
# as release 1.0.1's is.
ifeq ($(ECO),rev2)
ECO_MARKED = $(FLOW_DIR)/eco_1_netlist_added.txt $(FLOW_DIR)/eco_5_timing_added.txt
ECO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
ECO_PLAN_LIBS = $(filter-out %_FAKE.lib,$(foreach vt,RVT LVT SLVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_*.lib*))) \
	$(foreach macro,$(MACRO_NAMES),$(ECO_LIB_DIR)/$(macro).lib)
base-layout:
	@$(MAKE) --no-print-directory ECO= eco
STAMP_INPUTS_eco_plan = $(BASE_NETLIST) $(NETLIST) $(BASE_FLOW_DIR)/13_drc_eco.v flow/eco_cones.py $(OUTLINE_SETTINGS)
$(STAMP_DIR)/eco_plan.sha: base-layout $(NETLIST)
$(FLOW_DIR)/eco_plan.txt: $(STAMP_DIR)/eco_plan.sha
	@mkdir -p $(FLOW_DIR)
	$(PYTHON) flow/eco_cones.py --old $(BASE_NETLIST) --new $(NETLIST) --database $(BASE_FLOW_DIR)/13_drc_eco.v \
		--lib $(ECO_PLAN_LIBS) --units $(foreach unit,$(ECO_UNITS),'$(unit)') --prefix $(ECO_PREFIX) --plan $@ \
		--report $(FLOW_DIR)/eco_cones.txt > $(FLOW_DIR)/eco_plan.log 2>&1 || { cat $(FLOW_DIR)/eco_plan.log; rm -f $@; exit 1; }
	@cat $(FLOW_DIR)/eco_plan.log
ECO_STAGE_COMMON = $(LAYOUT_COMMON) $(LAYOUT_CORNERS) $(LAYOUT_SHIFT) flow/rev2/eco.tcl
STAMP_INPUTS_eco_1_netlist = $(BASE_FLOW_DIR)/13_drc_eco.odb $(FLOW_DIR)/eco_plan.txt flow/rev2/eco_1_netlist.tcl $(ECO_STAGE_COMMON)
$(STAMP_DIR)/eco_1_netlist.sha: $(FLOW_DIR)/eco_plan.txt
STAMP_INPUTS_eco_2_place = $(FLOW_DIR)/eco_1_netlist.odb flow/rev2/eco_2_place.tcl $(ECO_STAGE_COMMON)
$(eval $(call stage_rule,eco_1_netlist,eco_2_place))
STAMP_INPUTS_eco_3_scan = $(FLOW_DIR)/eco_2_place.odb $(FLOW_DIR)/eco_start_cells.txt flow/rev2/eco_3_scan.tcl $(ECO_STAGE_COMMON)
$(eval $(call stage_rule,eco_2_place,eco_3_scan))
ECO_LISTS = $(FLOW_DIR)/eco_start_cells.txt $(FLOW_DIR)/eco_1_netlist_added.txt $(foreach stage,eco_1_netlist eco_2_place eco_3_scan,$(FLOW_DIR)/$(stage)_touched.txt)
STAMP_INPUTS_eco_4_route = $(FLOW_DIR)/eco_3_scan.odb $(ECO_LISTS) flow/rev2/eco_4_route.tcl $(ECO_STAGE_COMMON)
$(eval $(call stage_rule,eco_3_scan,eco_4_route))
STAMP_INPUTS_eco_5_timing = $(FLOW_DIR)/eco_4_route.odb $(ECO_LISTS) flow/rev2/eco_5_timing.tcl $(ECO_STAGE_COMMON)
$(eval $(call stage_rule,eco_4_route,eco_5_timing))
STAMP_INPUTS_eco_6_finish = $(FLOW_DIR)/eco_5_timing.odb $(ECO_LISTS) $(FLOW_DIR)/eco_5_timing_added.txt flow/rev2/eco_6_finish.tcl \
	$(ECO_STAGE_COMMON)
$(eval $(call stage_rule,eco_5_timing,eco_6_finish))
$(FLOW_DIR)/eco_6_finish.def: $(FLOW_DIR)/eco_6_finish.odb ;
STAMP_INPUTS_eco_6_finish_gds = $(FLOW_DIR)/eco_6_finish.def flow/merge_gds.py flow/config.mk
$(STAMP_DIR)/eco_6_finish_gds.sha: $(FLOW_DIR)/eco_6_finish.def
$(FLOW_DIR)/eco_6_finish.gds: $(STAMP_DIR)/eco_6_finish_gds.sha
	$(PYTHON) flow/merge_gds.py --def $(FLOW_DIR)/eco_6_finish.def --top $(DESIGN_TOP) $(MERGE_GDS_VIEWS) \
		--out $@ > $(FLOW_DIR)/eco_6_finish_gds.log 2>&1 || (tail -20 $(FLOW_DIR)/eco_6_finish_gds.log; exit 1)
	@tail -1 $(FLOW_DIR)/eco_6_finish_gds.log
STAMP_INPUTS_eco_6_finish_v1 = $(FLOW_DIR)/eco_6_finish.gds flow/via_markers.py
$(STAMP_DIR)/eco_6_finish_v1.sha: $(FLOW_DIR)/eco_6_finish.gds
$(FLOW_DIR)/eco_6_finish_v1.txt: $(STAMP_DIR)/eco_6_finish_v1.sha
	@status=0; $(V1_CHECK) --gds $(FLOW_DIR)/eco_6_finish.gds --work $(FLOW_DIR)/v1_eco_6 --out $@ || status=$$?; \
		test $$status -le 1
STAMP_INPUTS_eco_7_v1 = $(FLOW_DIR)/eco_6_finish.odb $(FLOW_DIR)/eco_6_finish_v1.txt $(ECO_LISTS) $(FLOW_DIR)/eco_5_timing_added.txt \
	flow/rev2/eco_7_v1.tcl $(ECO_STAGE_COMMON)
$(STAMP_DIR)/eco_7_v1.sha: $(FLOW_DIR)/eco_6_finish.odb $(FLOW_DIR)/eco_6_finish_v1.txt
$(FLOW_DIR)/eco_7_v1.odb: export ECO_MARKERS = $(FLOW_DIR)/eco_6_finish_v1.txt
$(FLOW_DIR)/eco_7_v1.def: $(FLOW_DIR)/eco_7_v1.odb ;
STAMP_INPUTS_eco_7_v1_gds = $(FLOW_DIR)/eco_7_v1.def flow/merge_gds.py flow/config.mk
$(STAMP_DIR)/eco_7_v1_gds.sha: $(FLOW_DIR)/eco_7_v1.def
$(FLOW_DIR)/eco_7_v1.gds: $(STAMP_DIR)/eco_7_v1_gds.sha
	$(PYTHON) flow/merge_gds.py --def $(FLOW_DIR)/eco_7_v1.def --top $(DESIGN_TOP) $(MERGE_GDS_VIEWS) \
		--out $@ > $(FLOW_DIR)/eco_7_v1_gds.log 2>&1 || (tail -20 $(FLOW_DIR)/eco_7_v1_gds.log; exit 1)
	@tail -1 $(FLOW_DIR)/eco_7_v1_gds.log
	$(V1_CHECK) --gds $@ --work $(FLOW_DIR)/v1_eco_7 --out $(FLOW_DIR)/eco_7_v1_v1.txt || { rm -f $@; exit 1; }
$(FLOW_DIR)/eco_7_v1.v: $(FLOW_DIR)/eco_7_v1.odb ;
eco-plan: $(FLOW_DIR)/eco_plan.txt
eco-layout: $(FLOW_DIR)/eco_7_v1.gds
	@grep -hE "^ECO|^Detailed route|^wns|^tns|^worst slack" $(foreach stage,$(ECO_STAGES),$(FLOW_DIR)/$(stage).log)
ECO_STAGES = eco_1_netlist eco_2_place eco_3_scan eco_4_route eco_5_timing eco_6_finish eco_7_v1
endif

# GDS of a stage's database, and the V1 check of it
# A V1 marker of a stage that a later stage mends is only counted (the check's exit code 1); in the
# last stage's GDS it fails the target.
define gds_rule
$(FLOW_DIR)/$(1).def $(FLOW_DIR)/$(1).v: $(FLOW_DIR)/$(1).odb ;
STAMP_INPUTS_$(1)_gds = $(FLOW_DIR)/$(1).def flow/merge_gds.py flow/config.mk
$(STAMP_DIR)/$(1)_gds.sha: $(FLOW_DIR)/$(1).def
$(FLOW_DIR)/$(1).gds: $(STAMP_DIR)/$(1)_gds.sha
	$(PYTHON) flow/merge_gds.py --def $(FLOW_DIR)/$(1).def --top $(DESIGN_TOP) $(MERGE_GDS_VIEWS) \
		--out $$@ > $(FLOW_DIR)/$(1)_gds.log 2>&1 || (tail -20 $(FLOW_DIR)/$(1)_gds.log; exit 1)
	@tail -1 $(FLOW_DIR)/$(1)_gds.log
	$(if $(2),@status=0; $(V1_CHECK) --gds $$@ --work $(FLOW_DIR)/v1_$(1) --out $(FLOW_DIR)/$(1)_v1.txt || status=$$$$?; \
		test $$$$status -le 1,$(V1_CHECK) --gds $$@ --work $(FLOW_DIR)/v1_$(1) --out $(FLOW_DIR)/$(1)_v1.txt || { rm -f $$@; exit 1; })
$(FLOW_DIR)/$(1)_v1.txt: $(FLOW_DIR)/$(1).gds ;
endef

# Second round of the V1 spacing ECO, where the settings ask for one (DRC_ECO_SECOND): a cell that
# the first round moved can meet a marker in its new row. The first round's markers are then only
# counted, and the second round's GDS must have none.
ifneq ($(DRC_ECO_SECOND),)
STAMP_INPUTS_13_drc_eco_2 = $(FLOW_DIR)/13_drc_eco.odb $(FLOW_DIR)/13_drc_eco_v1.txt flow/13_drc_eco.tcl \
	$(call stage_script,13_drc_eco_2) $(LAYOUT_COMMON) $(LAYOUT_CORNERS) $(LAYOUT_SHIFT)
$(STAMP_DIR)/13_drc_eco_2.sha: $(FLOW_DIR)/13_drc_eco.gds
$(FLOW_DIR)/13_drc_eco_v1.txt: $(FLOW_DIR)/13_drc_eco.gds ;
$(FLOW_DIR)/13_drc_eco_2.odb: export ECO_MARKERS = $(FLOW_DIR)/13_drc_eco_v1.txt
$(eval $(call gds_rule,13_drc_eco_2))
export ECO_START_DB = $(FLOW_DIR)/13_drc_eco_2.odb
endif

# Spare-cell base on revision 2's final database
# The first stage puts the spare clusters into free sites, with fill taken out only under them and
# put back around them, and ties their inputs; the second routes the tie nets; the third mends any
# V1 marker of that GDS at a spare cell. Every start cell stays where it is.
# Stepping B0 takes the same stages on its own V1-mended database.
ifeq ($(ECO),spare)
SPARE_STAGES = base
endif
ifneq ($(SPARE_STAGES),)
ECO_CLUSTERS = $(FLOW_DIR)/spare_1_place_added.txt
STRIP_OUT = $(BUILD)/checks/without_spares
STRIP_USED =
# The kit's own layout of DFFHQNx1 makes one V1.S.4 marker an instance, as DFFASRHQNx1's makes two.
ifneq ($(LANES),40)
V1_CHECK += 'DFFHQNx1_*'
endif
ifeq ($(SPARE_STAGES),base)
# The spares join no chain: the chains are revision 2's.
SCAN_CHAIN_REPORT = $(BASE_FLOW_DIR)/scan_chains.txt
base-layout:
	@$(MAKE) --no-print-directory ECO=rev2 eco-layout
else
base-layout: $(FLOW_DIR)/$(if $(DRC_ECO_SECOND),13_drc_eco_2,13_drc_eco).gds
endif
SPARE_STAGE_COMMON = $(LAYOUT_COMMON) $(LAYOUT_CORNERS) $(LAYOUT_SHIFT) flow/spare/spare.tcl
STAMP_INPUTS_spare_1_place = $(ECO_START_DB) flow/spare/spare_1_place.tcl $(SPARE_STAGE_COMMON)
$(STAMP_DIR)/spare_1_place.sha: base-layout
$(FLOW_DIR)/spare_1_place_added.txt: $(FLOW_DIR)/spare_1_place.odb ;
STAMP_INPUTS_spare_2_route = $(FLOW_DIR)/spare_1_place.odb $(FLOW_DIR)/spare_1_place_added.txt flow/spare/spare_2_route.tcl \
	$(SPARE_STAGE_COMMON)
$(eval $(call stage_rule,spare_1_place,spare_2_route))
$(eval $(call gds_rule,spare_2_route,counted))
STAMP_INPUTS_spare_3_v1 = $(FLOW_DIR)/spare_2_route.odb $(FLOW_DIR)/spare_2_route_v1.txt $(FLOW_DIR)/spare_1_place_added.txt \
	flow/spare/spare_3_v1.tcl $(SPARE_STAGE_COMMON)
$(STAMP_DIR)/spare_3_v1.sha: $(FLOW_DIR)/spare_2_route.odb $(FLOW_DIR)/spare_2_route_v1.txt
$(FLOW_DIR)/spare_3_v1.odb: export ECO_MARKERS = $(FLOW_DIR)/spare_2_route_v1.txt
$(eval $(call gds_rule,spare_3_v1))
ECO_STAGES = spare_1_place spare_2_route spare_3_v1
eco-layout: $(FLOW_DIR)/spare_3_v1.gds
	@grep -hE "^Spare|^Clock VT|^Detailed route|^wns|^tns|^worst slack" $(foreach stage,$(ECO_STAGES),$(FLOW_DIR)/$(stage).log)
endif

# Stepping B0's clock insertion ECO after the spare cells
ifeq ($(STEPPING),b0)
STAMP_INPUTS_clock_vt = $(FLOW_DIR)/spare_3_v1.odb flow/b0/clock_vt.tcl $(LAYOUT_COMMON) $(LAYOUT_CORNERS) $(LAYOUT_SHIFT)
$(eval $(call stage_rule,spare_3_v1,clock_vt))
$(eval $(call gds_rule,clock_vt))
ECO_STAGES += clock_vt
eco-layout: $(FLOW_DIR)/clock_vt.gds
endif

# Revision 3 as a metal-only ECO on the spare-cell base
# The plan lists the cones whose function changed, from revision 2's and revision 3's synthesized
# netlists; the map puts the plan's logic onto the spare cells nearest to its fan-in. The stages then
# wire the spares, join each used spare flop to its clock, its scan chain and scan enable, route the
# touched nets, repair timing with spare cells only, and check the GDS. No cell is added, removed or
# moved, so only metal and via layers change.
ifeq ($(ECO),rev3)
# The README's picture: the spare clusters of the base, and the spares that revision 3 uses
ECO_MARKED = $(FLOW_DIR)/metal_1_map_used.txt
ECO_CLUSTERS = $(BASE_FLOW_DIR)/spare_1_place_added.txt
PICTURE_WIDTH = 560
STRIP_OUT = $(BUILD)/checks/without_spares
STRIP_USED = $(FLOW_DIR)/metal_1_map_used.txt
# The used spare flops keep their names; the reset-capture check finds each one's reset value under
# the register that it takes.
RESET_VALUES = $(BUILD)/checks/scan_reset/reset_values_spares.txt
$(RESET_VALUES): $(BUILD)/checks/scan_reset/reset_values.txt $(FLOW_DIR)/spare_map.txt flow/spare/reset_names.py
	$(PYTHON) flow/spare/reset_names.py --values $< --map $(FLOW_DIR)/spare_map.txt --out $@
# The spare-cell base holds DFFHQNx1 spares, whose kit layout makes one V1.S.4 marker an instance.
V1_CHECK += 'DFFHQNx1_*'
ECO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
ECO_PLAN_LIBS = $(filter-out %_FAKE.lib,$(foreach vt,RVT LVT SLVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_*.lib*))) \
	$(foreach macro,$(MACRO_NAMES),$(ECO_LIB_DIR)/$(macro).lib)
base-layout:
	@$(MAKE) --no-print-directory ECO=spare eco-layout
# The old netlist is the start database's own: it holds revision 2's ECO, whose cells the
# synthesized netlist of revision 2 lacks. The scan enable is held low, as in functional mode, and
# the scan lockup latches and the spare cells are left out of the comparison of registers. A patch
# point that only gains or loses ones keeps its old cone behind one or two gates (--rectify).
STAMP_INPUTS_eco_plan = $(NETLIST) $(BASE_FLOW_DIR)/spare_3_v1.v flow/eco_cones.py $(OUTLINE_SETTINGS)
$(STAMP_DIR)/eco_plan.sha: base-layout $(NETLIST)
$(FLOW_DIR)/eco_plan.txt: $(STAMP_DIR)/eco_plan.sha
	@mkdir -p $(FLOW_DIR)
	$(PYTHON) flow/eco_cones.py --old $(BASE_FLOW_DIR)/spare_3_v1.v --new $(NETLIST) --database $(BASE_FLOW_DIR)/spare_3_v1.v \
		--hold scan_en=0 --inserted 'scan_lockup_*' 'spare_*' --rectify \
		--lib $(ECO_PLAN_LIBS) --units $(foreach unit,$(ECO_UNITS),'$(unit)') --prefix $(ECO_PREFIX) --plan $@ \
		--report $(FLOW_DIR)/eco_cones.txt > $(FLOW_DIR)/eco_plan.log 2>&1 || { cat $(FLOW_DIR)/eco_plan.log; rm -f $@; exit 1; }
	@cat $(FLOW_DIR)/eco_plan.log
STAMP_INPUTS_spare_map = $(FLOW_DIR)/eco_plan.txt $(BASE_FLOW_DIR)/spare_3_v1.def $(BASE_FLOW_DIR)/spare_1_place_added.txt \
	flow/spare_map.py tools/spare_remap.tcl $(OUTLINE_SETTINGS)
$(STAMP_DIR)/spare_map.sha: $(FLOW_DIR)/eco_plan.txt
$(FLOW_DIR)/spare_map.txt: $(STAMP_DIR)/spare_map.sha
	$(PYTHON) flow/spare_map.py --plan $(FLOW_DIR)/eco_plan.txt --netlist $(BASE_FLOW_DIR)/spare_3_v1.v \
		--def $(BASE_FLOW_DIR)/spare_3_v1.def --spares $(BASE_FLOW_DIR)/spare_1_place_added.txt --lib $(ECO_PLAN_LIBS) \
		--synthesize "$(SPARE_SYNTH_RUN)" --scan-flop $(ECO_SCAN_FLOP) --repeater $(ECO_REPEATER) \
		--repeat-length $(ECO_REPEAT_LENGTH) --repeat-segment $(ECO_REPEAT_SEGMENT) --reach $(ECO_SPARE_REACH) --prefix $(ECO_PREFIX)map_ \
		--work $(FLOW_DIR)/spare_map --out $@ --report $(FLOW_DIR)/spare_map_report.txt > $(FLOW_DIR)/spare_map.log 2>&1 || \
		{ cat $(FLOW_DIR)/spare_map.log; rm -f $@; exit 1; }
	@grep -E "^Spare map" $(FLOW_DIR)/spare_map.log
METAL_STAGE_COMMON = $(LAYOUT_COMMON) $(LAYOUT_CORNERS) $(LAYOUT_SHIFT) flow/rev3/metal.tcl
STAMP_INPUTS_metal_1_map = $(ECO_START_DB) $(FLOW_DIR)/spare_map.txt flow/rev3/metal_1_map.tcl $(METAL_STAGE_COMMON)
$(STAMP_DIR)/metal_1_map.sha: $(FLOW_DIR)/spare_map.txt
$(FLOW_DIR)/metal_1_map_used.txt: $(FLOW_DIR)/metal_1_map.odb ;
STAMP_INPUTS_metal_2_scan = $(FLOW_DIR)/metal_1_map.odb $(FLOW_DIR)/metal_1_map_used.txt flow/rev3/metal_2_scan.tcl $(METAL_STAGE_COMMON)
$(eval $(call stage_rule,metal_1_map,metal_2_scan))
METAL_LISTS = $(FLOW_DIR)/metal_1_map_used.txt $(foreach stage,metal_1_map metal_2_scan,$(FLOW_DIR)/$(stage)_touched.txt \
	$(FLOW_DIR)/$(stage)_moves.txt)
$(FLOW_DIR)/metal_2_scan_touched.txt $(FLOW_DIR)/metal_2_scan_moves.txt: $(FLOW_DIR)/metal_2_scan.odb ;
$(FLOW_DIR)/metal_1_map_touched.txt $(FLOW_DIR)/metal_1_map_moves.txt: $(FLOW_DIR)/metal_1_map.odb ;
STAMP_INPUTS_metal_3_route = $(FLOW_DIR)/metal_2_scan.odb $(METAL_LISTS) flow/rev3/metal_3_route.tcl $(METAL_STAGE_COMMON)
$(eval $(call stage_rule,metal_2_scan,metal_3_route))
STAMP_INPUTS_metal_4_timing = $(FLOW_DIR)/metal_3_route.odb $(METAL_LISTS) flow/rev3/metal_4_timing.tcl $(METAL_STAGE_COMMON)
$(eval $(call stage_rule,metal_3_route,metal_4_timing))
$(eval $(call gds_rule,metal_4_timing,counted))
STAMP_INPUTS_metal_5_v1 = $(FLOW_DIR)/metal_4_timing.odb $(FLOW_DIR)/metal_4_timing_v1.txt $(METAL_LISTS) \
	flow/rev3/metal_5_v1.tcl $(METAL_STAGE_COMMON)
$(STAMP_DIR)/metal_5_v1.sha: $(FLOW_DIR)/metal_4_timing.odb $(FLOW_DIR)/metal_4_timing_v1.txt
$(FLOW_DIR)/metal_5_v1.odb: export ECO_MARKERS = $(FLOW_DIR)/metal_4_timing_v1.txt
$(eval $(call gds_rule,metal_5_v1))
ECO_STAGES = metal_1_map metal_2_scan metal_3_route metal_4_timing metal_5_v1
# The base's files, which base-layout builds
$(BASE_FLOW_DIR)/spare_3_v1.gds $(BASE_FLOW_DIR)/spare_3_v1.def $(BASE_FLOW_DIR)/spare_3_v1.v: ;
eco-plan: $(FLOW_DIR)/eco_plan.txt
spare-map: $(FLOW_DIR)/spare_map.txt
# Masks that the ECO changed: every cell in place and only the listed metal and via layers changed
$(FLOW_DIR)/masks.txt: $(FLOW_DIR)/metal_5_v1.gds $(BASE_FLOW_DIR)/spare_3_v1.gds flow/mask_diff.py $(OUTLINE_SETTINGS)
	$(PYTHON) flow/mask_diff.py --start $(BASE_FLOW_DIR)/spare_3_v1.gds --final $(FLOW_DIR)/metal_5_v1.gds --top $(DESIGN_TOP) \
		--lyp $(PLATFORM_DIR)/KLayout/asap7.lyp --allowed $(foreach mask,$(ECO_MASKS),'$(mask) drawing') --out $@.new \
		> $(FLOW_DIR)/masks.log 2>&1 || { cat $(FLOW_DIR)/masks.log; exit 1; }
	@mv $@.new $@
	@tail -2 $(FLOW_DIR)/masks.log
# Wires that the ECO changed: the touched nets, and the wire length and vias added and removed by layer
$(FLOW_DIR)/eco_wires.txt: $(FLOW_DIR)/metal_5_v1.gds $(BASE_FLOW_DIR)/spare_3_v1.def flow/eco_wires.py
	$(PYTHON) flow/eco_wires.py --start $(BASE_FLOW_DIR)/spare_3_v1.def --final $(FLOW_DIR)/metal_5_v1.def --out $@.new
	@mv $@.new $@
eco-layout: $(FLOW_DIR)/metal_5_v1.gds $(FLOW_DIR)/masks.txt $(FLOW_DIR)/eco_wires.txt
	@grep -hE "^Metal ECO|^Detailed route|^wns|^tns|^worst slack" $(foreach stage,$(ECO_STAGES),$(FLOW_DIR)/$(stage).log)
endif
.PHONY: base-layout eco-sources eco-plan eco-layout ci-eco spare-map

# Slack, Vt mix and limits before and after, then the TT leakage of both databases in the record
vt-recovery: $(FLOW_DIR)/12_vt_recovery.odb $(FLOW_DIR)/12_vt_recovery.gds
	@grep -E "^Vt recovery" $(FLOW_DIR)/12_vt_recovery.log
	@status=0; \
	for database in $(FLOW_DIR)/final.odb $(FLOW_DIR)/12_vt_recovery.odb; do \
		$(MAKE) --no-print-directory check-vt CHECK_DB=$$database || status=1; \
	done; \
	exit $$status

# Hand-off views of HANDOFF_STAGE, the database after the V1 spacing ECO by default. Each corner's Liberty and
# SPEF, and each mode's constraints at each corner, come from a session of their own. The leakage
# record holds the closed design and the one handed off. Every view is written to HANDOFF_DIR,
# and the check then holds every view to the netlist and the die. The text views are copied to
# VIEWS_DIR too; `make views` puts them into views/, which is committed. make handoff leaves views/
# as it is, so that the sign-off's rebuilt check compares the committed views with a fresh build.
HANDOFF_STAGE ?= $(FINAL_STAGE)
export HANDOFF_DIR = $(BUILD)/handoff
export HANDOFF_WORK = $(BUILD)/handoff_work
export HANDOFF_DB = $(FLOW_DIR)/$(HANDOFF_STAGE).odb
export HANDOFF_GDS = $(FLOW_DIR)/$(HANDOFF_STAGE).gds
export HANDOFF_MODES = func shift
export HANDOFF_CORNERS = ss tt ff
export VIEWS_DIR = $(BUILD)/views
export HANDOFF_DEF = $(FLOW_DIR)/$(HANDOFF_STAGE).def
# The hand-off parasitics come from the open timer's extractor, as the sign-off's do (see
# flow/handoff_parasitics.tcl); the layout tool writes every other view.
HANDOFF_EXTRACT_RUN = openroad -no_init -threads 1 -no_splash -exit
# Cells of the kit's integrated clock gates, whose pins the hand-off constraints keep free of constants
export CLOCK_GATE_CELLS = ICGx*
HANDOFF_LEAKAGE_DBS = $(CLOSED_DB) $(filter-out $(CLOSED_DB),$(HANDOFF_DB))

handoff: $(HANDOFF_LEAKAGE_DBS) $(HANDOFF_GDS) $(HANDOFF_DEF)
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@for database in $(HANDOFF_LEAKAGE_DBS); do \
		$(PYTHON) flow/check_vt.py --db $$database --sdc $(FUNC_SDC) --run "$(CHECK_LAYOUT_RUN)" --out-dir $(HANDOFF_WORK)/vt \
			--record $(HANDOFF_WORK)/leakage_rows.txt --macros $(MACRO_NAMES) --slvt-max 25 --rvt-min 35 || exit 1; \
	done
	@$(PYTHON) flow/leakage_record.py --rows $(HANDOFF_WORK)/leakage_rows.txt --closed $(CLOSED_DB) \
		--final $(HANDOFF_DB) --out $(HANDOFF_DIR)/leakage.txt
	@$(if $(HANDOFF_PARASITICS_REREAD),HANDOFF_PARASITICS_STEP=db $(HANDOFF_EXTRACT_RUN) flow/handoff_parasitics.tcl \
		> $(HANDOFF_WORK)/parasitics_db.log 2>&1 || { tail -20 $(HANDOFF_WORK)/parasitics_db.log; exit 1; }; \
		HANDOFF_PARASITICS_STEP=extract )$(HANDOFF_EXTRACT_RUN) flow/handoff_parasitics.tcl > $(HANDOFF_WORK)/parasitics.log 2>&1 || \
		{ tail -20 $(HANDOFF_WORK)/parasitics.log; exit 1; }
	@grep "^Handoff" $(HANDOFF_WORK)/parasitics.log
	@for step in $(HANDOFF_CORNERS) block; do \
		HANDOFF_STEP=$$step $(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/$$step.log 2>&1 || \
			{ tail -20 $(HANDOFF_WORK)/$$step.log; exit 1; }; \
		grep "^Handoff" $(HANDOFF_WORK)/$$step.log; \
	done
	@for mode in $(HANDOFF_MODES); do \
		for corner in $(HANDOFF_CORNERS); do \
			log=$(HANDOFF_WORK)/sdc_$${mode}_$$corner.log; \
			HANDOFF_STEP=sdc HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(LAYOUT_RUN) flow/handoff.tcl > $$log 2>&1 || \
				{ tail -20 $$log; exit 1; }; \
			grep "^Handoff" $$log; \
		done; \
	done
	@HANDOFF_STEP=views $(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/views.log 2>&1 || \
		{ tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	@grep -A20 "^Handoff" $(HANDOFF_WORK)/views.log
	@$(if $(filter-out $(DESIGN_TOP),$(HANDOFF_NAME)),$(PYTHON) flow/rename_gds.py --gds $(HANDOFF_DIR)/$(HANDOFF_NAME).gds \
		--top $(DESIGN_TOP) --name $(HANDOFF_NAME),true)
	@$(PYTHON) flow/pin_table.py --def $(HANDOFF_DEF) --out $(HANDOFF_DIR)/pins.txt
	@cp $(HANDOFF_DIR)/pins.txt $(VIEWS_DIR)/pins.txt
	@cd $(HANDOFF_DIR) && sha256sum $$(ls | grep -vx SHA256SUMS) > SHA256SUMS
	$(PYTHON) flow/check_views.py --dir $(HANDOFF_DIR) --top $(HANDOFF_NAME) --def $(HANDOFF_DEF) \
		--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

views: handoff
	rm -rf $(VIEWS_COMMITTED)
	cp -r $(VIEWS_DIR) $(VIEWS_COMMITTED)

.PHONY: vt-recovery eco handoff views

# Continuous integration
# Synthesis through placement, whose stages stop on a constraint that names nothing, an
# unconstrained endpoint, an illegal macro or an open supply pin, then the floorplan and scan targets.
ci-flow: place
	$(PYTHON) flow/check_floorplan.py --settings flow/config.mk $(OUTLINE_SETTINGS) --floorplan $(FLOW_DIR)/5_scan_swap.def \
		--placed $(FLOW_DIR)/8_place.def --lef-dir $(PLATFORM_DIR)/lef

# Equivalence
# The placed netlist against the RTL, and a copy of it with one gate changed, which has to fail.
$(FLOW_DIR)/8_place.v: $(FLOW_DIR)/8_place.odb ;
EQUIV_NETLIST ?= $(if $(ECO)$(STEPPING),$(FLOW_DIR)/$(FINAL_STAGE).v,$(FLOW_DIR)/8_place.v)
EQUIV_WORK = $(if $(ECO)$(STEPPING),$(if $(filter $(FLOW_DIR)/8_place.v,$(EQUIV_NETLIST)),placed,eco),placed)
equiv: $(EQUIV_NETLIST) $(if $(STEPPING),equiv-gates)
	$(EQUIV_RUN)
# Stepping B0's first synthesis run against the RTL
equiv-gates: $(NETLIST)
	$(EQUIV_GATES_RUN)
equiv-fault: $(FLOW_DIR)/8_place.v
	$(EQUIV_FAULT_RUN)
# The synthesized netlist against the RTL, for a revision whose layout CI does not build
equiv-synth: EQUIV_NETLIST = $(NETLIST)
equiv-synth: EQUIV_WORK = synth
equiv-synth: $(NETLIST)
	$(EQUIV_RUN)
equiv-test:
	$(PYTHON) -m pytest -q tests/equiv

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run signoff/$(CONFIG_NAME).toml --early $(FLOW_DIR)/8_place.def --out $(BUILD)/signoff/early$(if $(CI_SERIAL), -j $(THREADS))

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(STAMP_DIR)

# Own checks
# What sign-off does not measure. check-clocks, check-vt and check-utilization need the routed
# database (CHECK_DB, CHECK_DEF); give them another, such as the clock tree stage's, to look ahead.
# check-scan reads the stitched netlist, check-scan-reset that netlist and the RTL, and check-xstate
# the RTL. None of them builds its input.
CHECK_DIR = $(BUILD)/checks
REPORT_DIR = $(BUILD)/reports
CHECK_DEF ?= $(FLOW_DIR)/final.def
CHECK_DB ?= $(firstword $(wildcard $(FLOW_DIR)/final.odb) $(CHECK_DEF))
CHECK_SDC ?= $(FUNC_SDC)
CHECK_SPEF_DIR ?=
MACRO_MODELS = $(sort $(wildcard tb/models/*.sv))
# The ECO's own checks run on its copy of the benches.
BENCH_DIR = $(if $(ECO_RTL_DIR),$(ECO_RTL_DIR)/tb,tb)
CHECK_DESIGN_JSON = $(if $(ECO_RTL_DIR),$(DESIGN_JSON),design.json)
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
SCAN_NETLIST ?= $(FLOW_DIR)/8_place.v
SCAN_CHAIN_REPORT ?= $(FLOW_DIR)/scan_chains.txt
SCAN_DIR ?= $(CHECK_DIR)/scan
SCAN_RESET_DIR ?= $(CHECK_DIR)/scan_reset
RESET_VALUES ?= $(SCAN_RESET_DIR)/reset_values.txt
RESET_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
	$(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
RESET_NETS = u_clocking.core_reset_n u_clocking.csr_reset_n u_clocking.core_reset_csr_n
# The timed resets of the counters and of SCORING, INPUT.HOLD and the command levels (eco/rev4/reset.patch)
ifneq ($(RESET_MENDS),)
RESET_NETS += u_clocking.core_reset_timed_n u_clocking.csr_reset_timed_n
endif
XCHECK_DIR ?= $(CHECK_DIR)/xcheck
# A database with spare cells is checked for clocks and scan without its unused spares, which drive
# nothing and whose inputs and clock pins tie cells hold (flow/spare/strip_spares.tcl checks each
# before it leaves it out); every other check reads the whole database.
STRIP_OUT ?=
CLOCK_CHECK_DB = $(if $(STRIP_OUT),$(STRIP_OUT).odb,$(CHECK_DB))
SCAN_CHECK_NETLIST = $(if $(STRIP_OUT),$(STRIP_OUT).v,$(SCAN_NETLIST))
# The hand-off SDC check reads the hand-off netlist with its spares, whose clock pins tie cells
# hold: a timer counts each as an unclocked register pin. It passes where that is all it found, in
# the exact number of tied spare flops (flow/spare/check_spare_handoff.py).
SPARE_HANDOFF_CHECK = $(PYTHON) flow/spare/check_spare_handoff.py --report $(REPORT_DIR)/handoff_sdc.txt --status $$status \
	--netlist $(HANDOFF_DIR)/$(HANDOFF_NAME).v
ifneq ($(STRIP_OUT),)
$(STRIP_OUT).v: $(STRIP_OUT).odb ;
$(STRIP_OUT).odb: $(CHECK_DB) flow/spare/strip_spares.tcl $(STRIP_USED)
	@mkdir -p $(@D)
	STRIP_DB=$(CHECK_DB) STRIP_USED=$(STRIP_USED) STRIP_OUT=$(STRIP_OUT) $(CHECK_LAYOUT_RUN) flow/spare/strip_spares.tcl \
		> $(STRIP_OUT).log 2>&1 || { tail -20 $(STRIP_OUT).log; exit 1; }
	@grep "^Strip" $(STRIP_OUT).log
endif
XCHECK_REPLACE ?=

.PHONY: check-clocks clock-budget check-vt check-utilization check-scan check-scan-reset check-xstate check-own checks-test worst-paths check-handoff-sdc

# Insertion delay and skew of clk and clk_csr at SS, TT and FF, from CHECK_SPEF_DIR/CORNER.spef
# where given, else from placement estimates
check-clocks: $(if $(STRIP_OUT),$(STRIP_OUT).odb)
	$(PYTHON) flow/check_clocks.py --db $(CLOCK_CHECK_DB) --sdc $(CHECK_SDC) $(if $(CHECK_SPEF_DIR),--spef-dir $(CHECK_SPEF_DIR)) \
		--insertion clk=350 clk_csr=420 --skew 80 --run "$(CHECK_LAYOUT_RUN)" --log-dir $(CHECK_DIR)/clocks \
		--report $(REPORT_DIR)/clocks.txt

# Insertion of the latest registers of clk and clk_csr by segment (pin to trunk, trunk, gate, leaf)
# at SS, from CHECK_SPEF_DIR/CORNER.spef where given, else from placement estimates
clock-budget: $(if $(STRIP_OUT),$(STRIP_OUT).odb)
	$(PYTHON) flow/clock_budget.py --db $(CLOCK_CHECK_DB) --sdc $(CHECK_SDC) $(if $(CHECK_SPEF_DIR),--spef-dir $(CHECK_SPEF_DIR)) \
		--insertion clk=350 clk_csr=420 --run "$(CHECK_LAYOUT_RUN)" --log-dir $(CHECK_DIR)/clock_budget \
		--report $(REPORT_DIR)/clock_budget.txt

# Vt mix of the cells, and the TT leakage record
check-vt:
	$(PYTHON) flow/check_vt.py --db $(CHECK_DB) --sdc $(CHECK_SDC) --run "$(CHECK_LAYOUT_RUN)" --out-dir $(CHECK_DIR)/vt \
		--record $(REPORT_DIR)/leakage.txt --macros $(MACRO_NAMES) --slvt-max 25 --rvt-min 35

check-utilization:
	$(PYTHON) flow/check_floorplan.py --final $(CHECK_DEF) --lef-dir $(PLATFORM_DIR)/lef

# Shift through every chain of the stitched netlist
check-scan: $(if $(STRIP_OUT),$(STRIP_OUT).v)
	$(PYTHON) tb/scan_shift.py --netlist $(SCAN_CHECK_NETLIST) --chains $(SCAN_CHAIN_REPORT) --count $(SCAN_CHAINS) \
		--cells-dir $(CELL_MODELS) --models $(MACRO_MODELS) --bench tb/scan_shift_tb.sv --file-list $(SCAN_DIR)/run.f \
		--run "$(SCAN_SIM)"

# Reset capture through every chain of the stitched netlist, in reset and just after the release,
# against each register's values in the RTL
$(SCAN_RESET_DIR)/reset_values.txt: $(CHECK_DESIGN_JSON) $(RTL_FILES) tb/reset_values.py
	$(PYTHON) tb/reset_values.py --design $(CHECK_DESIGN_JSON) --lib $(RESET_LIBS) --reset-nets $(RESET_NETS) \
		--hold test_mode=1 scan_en=0 --exclude 'u_clocking.u_*_reset*.*' --out $@
check-scan-reset: $(RESET_VALUES) $(if $(STRIP_OUT),$(STRIP_OUT).v)
	$(PYTHON) tb/scan_reset.py --netlist $(SCAN_CHECK_NETLIST) --reset-values $(RESET_VALUES) \
		$(if $(SCAN_CHAIN_REPORT),--chains $(SCAN_CHAIN_REPORT)) --count $(SCAN_CHAINS) --cells-dir $(CELL_MODELS) \
		--models $(MACRO_MODELS) --bench tb/scan_reset_tb.sv --file-list $(SCAN_RESET_DIR)/run.f --run "$(SCAN_RESET_SIM)"

# Control outputs after both resets, from all X and from random two-state starts
check-xstate:
	$(PYTHON) tb/xcheck.py --design $(CHECK_DESIGN_JSON) $(if $(XCHECK_REPLACE),--replace $(XCHECK_REPLACE)) \
		--cells-dir $(CELL_MODELS) --models $(MACRO_MODELS) --bench $(BENCH_DIR)/xcheck_tb.sv --file-list $(XCHECK_DIR)/run.f \
		--run "$(XCHECK_SIM)" --run-random "$(XCHECK_SIM_RANDOM)"

# Every check runs, and the target fails if one did
check-own:
	@status=0; \
	for check in check-xstate check-scan check-scan-reset check-clocks check-vt check-utilization; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Worst setup and hold paths of the last whole sign-off, as an excerpt for its run record. The
# timing sessions read the sign-off run's own database, parasitics, Liberty and constraints with
# the timer that the sign-off runs, and fail unless they reproduce its figures.
SIGNOFF_TIMER_RUN = openroad -no_init -threads $(CHECK_THREADS) -no_splash -exit
WORST_PATHS_RUN ?= $(BUILD)/signoff/$(CONFIG_NAME)
worst-paths:
	$(PYTHON) flow/worst_paths.py --signoff-dir $(WORST_PATHS_RUN) --run "$(SIGNOFF_TIMER_RUN)" \
		--work $(BUILD)/worstpaths --out $(REPORT_DIR)/worst_paths.rst

# Hand-off constraints read in a fresh timer with the hand-off netlist, SPEF and the kit's Liberty
# alone, against the whole sign-off run of the same database: setup at SS and hold at FF within 2 ps,
# no register unclocked and no endpoint unconstrained in any mode and corner, each port group and
# each of sign-off's port paths at most 2 ps more optimistic than at sign-off, and the SPEF equal to
# the sign-off's parasitics.
HANDOFF_SDC_TIMER_RUN = sta -threads $(CHECK_THREADS) -no_splash -exit
HANDOFF_PORT_GROUPS = --port-group 'sr=sr_*' --port-group 'cn=cn_*' --port-group 'csr=csr_*' \
	--port-group clk_csr_en=clk_csr_en --port-group 'shift=scan_*,test_mode' --port-group reset=rst_n,rst_csr_n
check-handoff-sdc:
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) flow/check_handoff_sdc.py --sdc-dir $(HANDOFF_DIR) --top $(HANDOFF_NAME) --source func=$(FUNC_SDC) \
		shift=$(SHIFT_SDC) --netlist $(HANDOFF_DIR)/$(HANDOFF_NAME).v --spef-dir $(HANDOFF_DIR) \
		--signoff-dir $(BUILD)/signoff/$(CONFIG_NAME) --signoff-spef-dir $(BUILD)/signoff/$(CONFIG_NAME)/parasitics \
		--def $(HANDOFF_DEF) --lib-dir $(PLATFORM_DIR)/lib/NLDM --macros $(MACRO_NAMES) \
		--physical-cells TAPCELL_ASAP7_75t_R $(HANDOFF_PORT_GROUPS) --run "$(HANDOFF_SDC_TIMER_RUN)" \
		--work $(CHECK_DIR)/handoff_sdc > $(REPORT_DIR)/handoff_sdc.txt; status=$$?; \
		grep -E "^Handoff SDC check|^FAIL" $(REPORT_DIR)/handoff_sdc.txt | tail -20; $(if $(STRIP_OUT),$(SPARE_HANDOFF_CHECK),exit $$status)

checks-test:
	$(PYTHON) -m pytest -q tests/checks

# Test command of the README, run by CI
# make ci runs its parts CI_JOBS at a time, and each part runs its tools with CI_THREADS threads, so
# that CI takes 12 threads at most. The parts on the longest paths start first. Each part prints its
# output in one piece when it ends. A failed part stops only the parts that wait for it, and make ci
# then fails.
# Release 1.0.1 runs its bench, coverage and mutants on the RTL, its flow through placement with the
# floorplan check, signoff --early, the placed netlist's equivalence with the RTL and the planted
# fault. The compact outline and the speed grade each run their flow through placement, the
# floorplan check and the placed netlist's equivalence; the speed grade's bench runs at its own clock.
# Each revision in CI_ECOS runs as ci-eco. The layouts of the revisions are built only by make signoff.
# Revision 4 also proves its first synthesis run against the RTL and runs the reset checks with
# their fault runs on revision 3 as it stands.
# Stepping B0 runs both synthesis runs, its flow through placement with the floorplan check, signoff
# --early and both equivalence proofs of the placed netlist; its bench is revision 3's. Revision 3's
# and the derivative L40's sources are patched before the parts start, since several parts read them.
CI_JOBS = 4
CI_THREADS = 3
CI_ECOS = rev4 rev2 rev3
ci:
	@$(MAKE) --no-print-directory ECO=rev3 eco-sources
	@$(MAKE) --no-print-directory LANES=40 eco-sources
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --keep-going --output-sync=recurse THREADS=$(CI_THREADS) ci-parts

# A part runs its steps one at a time, so that it takes no second job from the other parts.
CI_PART = --no-print-directory CI_SERIAL=1
ifdef CI_SERIAL
.NOTPARALLEL:
endif
ci-parts: ci-frozen ci-l40-rtl ci-l40 ci-rtl $(addprefix ci-eco-,$(CI_ECOS)) ci-b0 ci-900 ci-equiv ci-compact ci-tests
# Release 1.0.1's flow and signoff --early, the longest path, in one part
ci-frozen:
	$(MAKE) $(CI_PART) ci-flow early
ci-equiv: ci-frozen
	$(MAKE) $(CI_PART) equiv equiv-test
# The compact outline takes release 1.0.1's synthesized netlist.
ci-compact: ci-frozen
	$(MAKE) $(CI_PART) OUTLINE=compact ci-flow equiv
ci-900:
	$(MAKE) $(CI_PART) GRADE=900 ci-flow equiv ci-rtl CI_RTL_CHECKS=lock,design,bench
$(addprefix ci-eco-,$(CI_ECOS)): ci-eco-%:
	$(MAKE) $(CI_PART) ECO=$* ci-eco
ci-tests:
	$(MAKE) $(CI_PART) model-test flow-test checks-test
ci-b0:
	$(MAKE) $(CI_PART) STEPPING=b0 ci-flow early equiv EQUIV_NETLIST=$(BUILD_ROOT)/b0/flow/8_place.v
# The derivative L40 runs as B0 does, through placement with the floorplan check, signoff --early and
# both proofs of the placed netlist; in a second part, B0's bench at 32 lanes on its sources, the row
# availability assertion on the copy with one stage added, and its own bench, coverage and mutants.
ci-l40:
	$(MAKE) $(CI_PART) LANES=40 ci-flow early equiv EQUIV_NETLIST=$(BUILD_ROOT)/l40/flow/8_place.v
ci-l40-rtl:
	$(MAKE) $(CI_PART) LANES=40 bench-32 spacing-fault reset-fault reset-reach reset-reach-fault ci-rtl

# The bench, coverage and mutants on the RTL; mutants joined once the bench passed, and coverage at
# RTL freeze
CI_RTL_CHECKS = lock,design,bench,mutants,coverage
ci-rtl: $(if $(ECO_SOURCES),$(ECO_SOURCES)/applied)
	$(SIGNOFF) run signoff/$(CONFIG_NAME).toml --only $(CI_RTL_CHECKS) --out $(BUILD)/signoff/ci -j $(THREADS)

# A revision in CI: the patched model's tests, the revision's synthesized netlist proved equal to its
# patched RTL, and its bench, coverage and mutants. The layout of the revision, and the equivalence
# of its final netlist with the patched RTL, are left to make signoff.
ci-eco: model-test equiv-synth ci-rtl $(if $(RESET_MENDS),equiv-gates reset-reach reset-reach-fault reset-fault)

.PHONY: ci ci-parts ci-frozen ci-equiv ci-compact ci-900 ci-tests ci-b0 ci-l40 ci-l40-rtl ci-rtl $(addprefix ci-eco-,$(CI_ECOS))

# Sign-off of the database at the final Vt mix, then the project's own checks on it
SIGNOFF_JOBS ?= 4
# SIGNOFF_FLAGS takes --record or --release. The project's own checks, the hand-off constraints
# and the worst paths are then held to the run's database; each runs, and the target fails if one
# did.
SIGNOFF_FLAGS ?=
# make signoff of release 1.0.1 also signs off each design built on its database: revision 2, the
# spare-cell base and revision 3, each on its own database, and stepping B0, which is built from
# revision 3's sources. The layouts are built first: the revisions one after the other, since each
# starts from the one before, and B0 beside them. The five sign-offs then run in two streams side
# by side (1.0.1, the spare-cell base, then B0; revision 2 then revision 3), each stream one
# sign-off at a time, which fits the machine's 15 cores and 48 GB. Every sign-off runs whatever
# another failed.
SIGNOFF_LAYOUT = $(if $(ECO)$(STEPPING),eco-layout,vt-recovery eco)
SIGNOFF_ECOS = $(if $(filter 800-frozen--,$(GRADE)-$(OUTLINE)-$(ECO)-$(STEPPING)),rev2 spare rev3)
# The final netlist of a design built on release 1.0.1's database (a revision, or the spare-cell base),
# and that of B0, is also proved equal to its RTL here, and not in CI.
SIGNOFF_EQUIV = $(if $(ECO)$(STEPPING), equiv)
ifeq ($(SIGNOFF_ECOS),)
signoff: signoff-design
else
signoff:
	$(MAKE) --no-print-directory ECO=rev3 eco-sources
	$(MAKE) --no-print-directory -j 2 signoff-layout-revisions signoff-layout-b0
	$(MAKE) --no-print-directory -j 2 signoff-stream-a signoff-stream-b
endif
signoff-layout-revisions:
	$(MAKE) --no-print-directory ECO=rev3 eco-layout
signoff-layout-b0:
	$(MAKE) --no-print-directory ECO= STEPPING=b0 eco-layout
signoff-stream-a:
	@status=0; $(MAKE) --no-print-directory signoff-design || status=1; \
	$(MAKE) --no-print-directory ECO=spare signoff-design || status=1; \
	$(MAKE) --no-print-directory STEPPING=b0 signoff-design || status=1; exit $$status
signoff-stream-b:
	@status=0; $(MAKE) --no-print-directory ECO=rev2 signoff-design || status=1; \
	$(MAKE) --no-print-directory ECO=rev3 signoff-design || status=1; exit $$status
signoff-design: $(SIGNOFF_LAYOUT) handoff
	$(SIGNOFF) run signoff/$(CONFIG_NAME).toml --out $(BUILD)/signoff/$(CONFIG_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	@status=0; \
	for check in check-own check-handoff-sdc worst-paths$(SIGNOFF_EQUIV); do \
		$(MAKE) --no-print-directory $$check CHECK_DB=$(FLOW_DIR)/$(FINAL_STAGE).odb CHECK_DEF=$(FLOW_DIR)/$(FINAL_STAGE).def \
			SCAN_NETLIST=$(FLOW_DIR)/$(FINAL_STAGE).v CHECK_SPEF_DIR=$(BUILD)/signoff/$(CONFIG_NAME)/parasitics || status=1; \
	done; \
	exit $$status
.PHONY: signoff-design signoff-stream-a signoff-stream-b signoff-layout-revisions signoff-layout-b0
# Revision 4's frozen check compares its boundary with stepping B0's final database, built first.
ifeq ($(ECO),rev4)
signoff-design: signoff-layout-b0
endif

# Derivative L40's bench runs at 32 lanes and its row-availability check (l40/bench.mk)
-include l40/bench.mk
-include tb/reset_checks.mk
