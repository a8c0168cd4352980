# Build of rana_dms

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Sign-off levels
# Both levels build from the same RTL and flow library. DESIGN names the level that a call builds, rana_dms
# unless given; each level has its design description, its settings and plans under flow/DESIGN/, its
# constraints and its sign-off configuration.
LEVELS := rana_dms rana_dms_4k
DESIGN ?= rana_dms
ifeq ($(filter $(DESIGN),$(LEVELS)),)
$(error DESIGN=$(DESIGN) is not one of the levels $(LEVELS))
endif
DESIGN_JSON := $(if $(filter rana_dms,$(DESIGN)),design.json,designs/$(DESIGN).json)
LEVEL_DIR := flow/$(DESIGN)

include tools/tools.mk
include tools/layout.mk
include $(LEVEL_DIR)/config.mk

BUILD ?= build/$(DESIGN)
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
MODES := func_full func_binned scan_shift

# Constraints of the level's modes, and the engine's clocks, ports and crossings that both levels source
# rana_dms's file names are a prefix of rana_dms_4k's, so its list leaves the other level's files out.
SHARED_CONSTRAINTS := $(addprefix constraints/rana_dms_,clocks.sdc ports.sdc crossings.sdc)
CONSTRAINTS := $(sort $(filter-out constraints/rana_dms_4k_%,$(wildcard constraints/rana_dms_*.sdc)))
ifneq ($(DESIGN),rana_dms)
CONSTRAINTS := $(sort $(wildcard constraints/$(DESIGN)_*.sdc) $(SHARED_CONSTRAINTS))
endif

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= python3
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export FLOW_SDC := constraints/$(DESIGN)_flow.sdc
export EXTRACT = $(OPENROAD) flow/extract.tcl
export THREADS
export DESIGN LEVEL_DIR

.PHONY: all synth floorplan place clock timing route detail_route eco final equiv early check picture ci clean FORCE
all: final timing

# Content stamps
# A stage's stamp lists the checksums of its inputs, and the settings from the command line that the stage
# takes (STAMP_SETTINGS, private to that stamp so that the stages before it keep theirs). It is rewritten
# only when they change. Each stage depends on its stamp, so it is redone when an input's content or a
# setting changes and never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); $(if $(STAMP_SETTINGS),echo "settings: $(STAMP_SETTINGS)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Stop when a tool ended without writing its result
define written
	@test -s $@ || { echo "$@ was not written"; exit 1; }
endef

# Synthesis
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
synth: $(SYNTH_NETLIST)
$(BUILD)/synth/inputs.sha256: $(DESIGN_JSON) $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha256
	rm -rf $(@D)/stages
	$(SYNTH) tools/synth.tcl $(@D) $(DESIGN) $(RTL) 2>&1 | tee $(@D)/synth.log
	$(written)

# RTL of the routed base of a level laid out by a functional ECO
# A level whose settings give a base patch (FUNCTION_BASE_PATCH) keeps the routed layout of an earlier RTL.
# The patch, applied to a copy of the RTL, gives that RTL back, and the stages up to the detailed route build
# from its synthesis. The function stage then gives the routed layout this RTL's function, and the ECO and
# final stages follow it.
LAYOUT_RTL := $(RTL)
LAYOUT_NETLIST := $(SYNTH_NETLIST)
LAYOUT_STAGES := $(BUILD)/synth/stages
ifneq ($(FUNCTION_BASE_PATCH),)
BASE_SOURCE := $(BUILD)/base/source
LAYOUT_RTL := $(addprefix $(BASE_SOURCE)/,$(RTL))
LAYOUT_NETLIST := $(BUILD)/base/synth/$(DESIGN).v
LAYOUT_STAGES := $(BUILD)/base/synth/stages
$(BASE_SOURCE)/inputs.sha256: $(RTL) $(FUNCTION_BASE_PATCH) FORCE
	$(stamp)
$(LAYOUT_RTL) &: $(BASE_SOURCE)/inputs.sha256
	rm -rf $(BASE_SOURCE)/rtl
	cp --parents $(RTL) $(BASE_SOURCE)/
	patch -d $(BASE_SOURCE) -p1 --no-backup-if-mismatch -s < $(FUNCTION_BASE_PATCH)
$(BUILD)/base/synth/inputs.sha256: $(DESIGN_JSON) $(RTL) $(FUNCTION_BASE_PATCH) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(LAYOUT_NETLIST): $(BUILD)/base/synth/inputs.sha256 $(LAYOUT_RTL)
	rm -rf $(@D)/stages
	$(SYNTH) tools/synth.tcl $(@D) $(DESIGN) $(LAYOUT_RTL) 2>&1 | tee $(@D)/synth.log
	$(written)
endif

# Layout stages
# Each reads the stage before it and writes its database, a DEF for the open tools and sign-off, and a log.
LAYOUT_SOURCES := flow/setup.tcl flow/spare_plan.tcl $(wildcard $(LEVEL_DIR)/*) tools/tools.mk $(CONSTRAINTS)

FLOORPLAN_DB := $(BUILD)/floorplan/$(DESIGN).odb
floorplan: $(FLOORPLAN_DB)
$(BUILD)/floorplan/inputs.sha256: $(LAYOUT_NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(PIN_ORDER) \
  $(LAYOUT_SOURCES) FORCE
	$(stamp)
$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha256
	NETLIST=$(LAYOUT_NETLIST) OUT=$(@D) CORNERS=slow $(PNR) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log
	$(written)

PLACED_DB := $(BUILD)/place/$(DESIGN).odb
PLACED_DEF := $(BUILD)/place/$(DESIGN).def
PLACED_NETLIST := $(BUILD)/place/$(DESIGN).v
place: $(PLACED_DB)
$(BUILD)/place/inputs.sha256: private STAMP_SETTINGS = $(PLACE_OPTIONS)
$(BUILD)/place/inputs.sha256: $(FLOORPLAN_DB) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_chains.tcl \
  tools/layout.mk $(LAYOUT_SOURCES) FORCE
	$(stamp)
$(PLACED_DB): $(BUILD)/place/inputs.sha256
	IN=$(BUILD)/floorplan OUT=$(@D) CORNERS=slow $(PNR) flow/place.tcl 2>&1 | tee $(@D)/place.log
	$(written)
$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_DB)

CLOCK_DB := $(BUILD)/clock/$(DESIGN).odb
clock: $(CLOCK_DB)
$(BUILD)/clock/inputs.sha256: $(PLACED_DB) flow/clock.tcl flow/clock_slew.tcl flow/scan_order.tcl flow/scan_chains.tcl tools/layout.mk \
  $(LAYOUT_SOURCES) FORCE
	$(stamp)
$(CLOCK_DB): $(BUILD)/clock/inputs.sha256
	IN=$(BUILD)/place OUT=$(@D) CORNERS="slow fast" $(PNR) flow/clock.tcl 2>&1 | tee $(@D)/clock.log
	$(written)

ROUTED_DB := $(BUILD)/route/$(DESIGN).odb
route: $(ROUTED_DB)
$(BUILD)/route/inputs.sha256: $(CLOCK_DB) flow/route.tcl $(LAYOUT_SOURCES) FORCE
	$(stamp)
# The route stage stops on any overflow. Its congestion map is then drawn over the clock stage's layout,
# which holds the same macros.
MEMORY_LEFS = $(SRAM_DIR)/lef/$(LINE_MACRO).lef $(SRAM_DIR)/lef/$(MAP_MACRO).lef
CONGESTION_MAP = python3 scripts/congestion_map.py $(1) $(2)/congestion.rpt $(2)/congestion.png $(MEMORY_LEFS)
ROUTE_HEADROOM = python3 scripts/route_headroom.py $(1) $(2)/headroom.txt $(MEMORY_LEFS) | tee $(2)/headroom.rpt
$(ROUTED_DB): $(BUILD)/route/inputs.sha256
	IN=$(BUILD)/clock OUT=$(@D) CORNERS=slow $(PNR) flow/route.tcl 2>&1 | tee $(@D)/route.log || \
	  { $(call CONGESTION_MAP,$(BUILD)/clock/$(DESIGN).def,$(@D)); \
	    $(call ROUTE_HEADROOM,$(BUILD)/clock/$(DESIGN).def,$(@D)); exit 1; }
	$(written)
	$(call CONGESTION_MAP,$(BUILD)/route/$(DESIGN).def,$(@D))
	$(call ROUTE_HEADROOM,$(BUILD)/route/$(DESIGN).def,$(@D))

# Global route trial of the placed layout
# It repairs setup on the placed database in its own session, routes it globally before any clock tree,
# and reports slack, each line memory's read path, the window's paths into the lanes, the overflow by
# region and the congestion map. A floorplan is judged by it before the clock stage exists for its level.
ROUTE_TRIAL := $(BUILD)/route_trial
.PHONY: route-trial
route-trial: $(PLACED_DB)
	@mkdir -p $(ROUTE_TRIAL)
	IN=$(BUILD)/place OUT=$(ROUTE_TRIAL) CORNERS=slow $(PNR) flow/route_trial.tcl 2>&1 | tee $(ROUTE_TRIAL)/route_trial.log
	$(call CONGESTION_MAP,$(ROUTE_TRIAL)/$(DESIGN).def,$(ROUTE_TRIAL))
	$(call ROUTE_HEADROOM,$(ROUTE_TRIAL)/$(DESIGN).def,$(ROUTE_TRIAL))

DETAIL_DB := $(BUILD)/detail_route/$(DESIGN).odb
detail_route: $(DETAIL_DB)
$(BUILD)/detail_route/inputs.sha256: $(ROUTED_DB) flow/detail_route.tcl $(LAYOUT_SOURCES) FORCE
	$(stamp)
$(DETAIL_DB): $(BUILD)/detail_route/inputs.sha256
	IN=$(BUILD)/route OUT=$(@D) CORNERS=slow $(PNR) flow/detail_route.tcl 2>&1 | tee $(@D)/detail_route.log
	$(written)

# Functional ECO on the routed base layout
# The patch holds the cells and connections that turn the base's synthesized netlist into this RTL's, found by
# comparing the two netlists over the inputs of the registers and gates that the settings name
# (FUNCTION_ECO_CELLS), with z3 proving which of them keep their function. Equivalence compares the patch
# applied to the base's netlist with this RTL before the layout stage applies it.
ROUTED_FROM := detail_route
ifneq ($(FUNCTION_BASE_PATCH),)
ROUTED_FROM := function
FUNCTION_DB := $(BUILD)/function/$(DESIGN).odb
FUNCTION_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MEMORY_LEFS)
.PHONY: function
function: $(FUNCTION_DB)
$(BUILD)/function/inputs.sha256: private STAMP_SETTINGS = $(FUNCTION_ECO_CELLS)
$(BUILD)/function/inputs.sha256: $(DETAIL_DB) $(LAYOUT_NETLIST) $(SYNTH_NETLIST) $(RTL) scripts/function_patch.py \
  flow/function_eco.tcl tools/equiv.sh $(LAYOUT_SOURCES) FORCE
	$(stamp)
$(FUNCTION_DB): $(BUILD)/function/inputs.sha256
	python3 scripts/function_patch.py $(LAYOUT_NETLIST) $(SYNTH_NETLIST) $(@D)/patch.txt --lef $(FUNCTION_LEFS) \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --cells $(FUNCTION_ECO_CELLS) \
	  --patched $(@D)/patched.v 2>&1 | tee $(@D)/function.log
	EQUIV_STAGES=$(LAYOUT_STAGES) tools/equiv.sh $(@D)/equiv $(DESIGN) $(@D)/patched.v $(RTL) 2>&1 | tee $(@D)/equiv.log
	IN=$(BUILD)/detail_route OUT=$(@D) PATCH=$(@D)/patch.txt CORNERS=slow $(PNR) flow/function_eco.tcl 2>&1 \
	  | tee -a $(@D)/function.log
	$(written)
endif

# Sizing of the clock trees' drivers on the routed layout
# A level whose settings set CLOCK_SIZING to 1 gives each buffer and inverter of both clock trees the smallest
# drive that keeps the tree's pins within its slew aim and no sink later than the tree's latest, before the
# ECO repairs hold.
ifeq ($(CLOCK_SIZING),1)
SIZING_FROM := $(ROUTED_FROM)
ROUTED_FROM := clock_sizing
SIZING_DB := $(BUILD)/clock_sizing/$(DESIGN).odb
.PHONY: clock_sizing
clock_sizing: $(SIZING_DB)
$(BUILD)/clock_sizing/inputs.sha256: $(BUILD)/$(SIZING_FROM)/$(DESIGN).odb flow/clock_sizing.tcl flow/clock_slew.tcl \
  flow/extraction.tcl flow/extract.tcl $(LAYOUT_SOURCES) FORCE
	$(stamp)
$(SIZING_DB): $(BUILD)/clock_sizing/inputs.sha256
	IN=$(BUILD)/$(SIZING_FROM) OUT=$(@D) CORNERS=slow $(PNR) flow/clock_sizing.tcl 2>&1 | tee $(@D)/clock_sizing.log
	$(written)
endif

# ECO on the routed layout
# It mends the last hold and slew misses on the routed database with extracted parasitics. make ECO=0 takes the
# final layout straight from the detailed route, or from the function stage.
ECO_DB := $(BUILD)/eco/$(DESIGN).odb
eco: $(ECO_DB)
$(BUILD)/eco/inputs.sha256: $(BUILD)/$(ROUTED_FROM)/$(DESIGN).odb flow/eco.tcl flow/clock_slew.tcl flow/extraction.tcl flow/extract.tcl tools/layout.mk $(LAYOUT_SOURCES) FORCE
	$(stamp)
# The ECO runs twice. The hold repair times the nets that it changes on estimated wires, and once routed
# and extracted some of them came out up to 25 ps short of its target, which the second pass mends.
$(ECO_DB): $(BUILD)/eco/inputs.sha256
	mkdir -p $(@D)/first
	IN=$(BUILD)/$(ROUTED_FROM) OUT=$(@D)/first CORNERS="slow fast" $(PNR) flow/eco.tcl 2>&1 | tee $(@D)/eco_first.log
	IN=$(@D)/first OUT=$(@D) CORNERS="slow fast" $(PNR) flow/eco.tcl 2>&1 | tee $(@D)/eco.log
	$(written)

# Final database, DEF, netlist and GDS
# They come from this RTL's own full flow, from the ECO on the routed layout, or from the detailed route with
# ECO=0. The GDS is the routed DEF streamed with the kit's layouts of the cells and memories. Releases 1.0
# to 1.5 build from their own commits.
ECO ?= 1
FINAL_FROM := $(if $(filter 1,$(ECO)),eco,$(ROUTED_FROM))
FINAL_DB := $(BUILD)/final/$(DESIGN).odb
FINAL_GDS := $(BUILD)/final/$(DESIGN).gds
final: $(FINAL_GDS)
$(BUILD)/final/inputs.sha256: $(BUILD)/$(FINAL_FROM)/$(DESIGN).odb flow/final.tcl scripts/write_gds.py $(LAYOUT_SOURCES) FORCE
	$(stamp)
$(FINAL_DB): $(BUILD)/final/inputs.sha256
	IN=$(BUILD)/$(FINAL_FROM) OUT=$(@D) CORNERS=slow $(PNR) flow/final.tcl 2>&1 | tee $(@D)/final.log
	$(written)
$(FINAL_GDS): $(FINAL_DB)
	$(PYTHON_EXE) scripts/write_gds.py $(BUILD)/final/$(DESIGN).def $@ --technology $(PLATFORM_DIR)/sg13g2.lyt \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(SRAM_DIR)/lef/$(LINE_MACRO).lef $(SRAM_DIR)/lef/$(MAP_MACRO).lef \
	  --cells $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(LINE_MACRO).gds \
	  $(SRAM_DIR)/gds/$(MAP_MACRO).gds 2>&1 | tee $(@D)/gds.log
	$(written)

# Timing of each mode at the slow corner, after placement and after the clock tree
TIMING_REPORTS := $(foreach stage,place clock,$(MODES:%=$(BUILD)/$(stage)/timing_%.txt))
timing: $(TIMING_REPORTS)
# Keep the stamps of the pattern rule, which make would otherwise delete as intermediate files and so redo
# the reports on every call
.SECONDARY: $(BUILD)/place/timing.sha256 $(BUILD)/clock/timing.sha256
$(BUILD)/%/timing.sha256: $(BUILD)/%/$(DESIGN).odb flow/report_timing.tcl $(LAYOUT_SOURCES) FORCE
	$(stamp)
$(BUILD)/place/timing_%.txt: $(BUILD)/place/timing.sha256
	IN=$(@D) OUT=$(@D) MODE=$* CORNERS=slow $(PNR) flow/report_timing.tcl 2>&1 | tee $(@D)/timing_$*.log
	$(written)
$(BUILD)/clock/timing_%.txt: $(BUILD)/clock/timing.sha256
	IN=$(@D) OUT=$(@D) MODE=$* CORNERS=slow CLOCK_TREE_BUILT=1 $(PNR) flow/report_timing.tcl 2>&1 | tee $(@D)/timing_$*.log
	$(written)

# Setup endpoints by kind in the functional modes, at the slow corner
# ENDPOINT_STAGE names the stage (place or clock) and ENDPOINT_LIMIT the slack under which an endpoint
# counts, 0 by default. The speed grade's trial record was written from these reports.
ENDPOINT_STAGE ?= place
ENDPOINT_LIMIT ?= 0
ENDPOINT_OUT ?= $(BUILD)/$(ENDPOINT_STAGE)/endpoints
.PHONY: endpoints
endpoints: $(BUILD)/$(ENDPOINT_STAGE)/$(DESIGN).odb
	@mkdir -p $(ENDPOINT_OUT)
	for mode in func_full func_binned; do \
	  IN=$(BUILD)/$(ENDPOINT_STAGE) OUT=$(ENDPOINT_OUT) MODE=$$mode LIMIT=$(ENDPOINT_LIMIT) CORNERS=slow \
	    $(if $(filter clock,$(ENDPOINT_STAGE)),CLOCK_TREE_BUILT=1) $(PNR) flow/endpoint_kinds.tcl 2>&1 \
	    | tee $(ENDPOINT_OUT)/endpoints_$$mode.log; \
	done

# Equivalence of the placed netlist with the RTL that it was synthesized from
equiv: $(BUILD)/equiv/passed
$(BUILD)/equiv/inputs.sha256: $(PLACED_NETLIST) $(LAYOUT_RTL) tools/equiv.sh tools/tools.mk FORCE
	$(stamp)
$(BUILD)/equiv/passed: $(BUILD)/equiv/inputs.sha256
	EQUIV_STAGES=$(LAYOUT_STAGES) tools/equiv.sh $(@D) $(DESIGN) $(PLACED_NETLIST) $(LAYOUT_RTL) 2>&1 | tee $(@D)/equiv.log
	touch $@

# Constraints and taps of the placed layout, before routing
early: $(PLACED_DEF)
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --out build/signoff/early_$(DESIGN) --early $(PLACED_DEF)

# Revision byte of ID that the revision cells, the floorplan, spare, X and BIST checks expect (ID 0x444D5303)
ID_REVISION := 03

# Floorplan and scan targets of the placed layout
check: $(PLACED_DEF)
	ID_REVISION=0x$(ID_REVISION) DEF=$(PLACED_DEF) $(OPENROAD) scripts/check_floorplan.tcl

# Pictures of the routed layout, of the global route's congestion and of the spare groups
# rana_dms's pictures keep their names; the other level's carry its name
PICTURE_SUFFIX := $(if $(filter rana_dms,$(DESIGN)),,_$(DESIGN))
picture: $(FINAL_GDS)
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final/$(DESIGN).def PICTURE=doc/layout$(PICTURE_SUFFIX).png WIDTH=640 \
	  $(OPENROAD) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/final/$(DESIGN).def PICTURE=runs/route_layout$(PICTURE_SUFFIX).png WIDTH=800 \
	  $(OPENROAD) scripts/layout_picture.tcl
	cp $(BUILD)/route/congestion.png runs/route_congestion$(PICTURE_SUFFIX).png
	python3 scripts/spare_map.py $(BUILD)/final/$(DESIGN).def doc/spare_map$(PICTURE_SUFFIX).png \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MEMORY_LEFS)
	python3 scripts/clock_tree_map.py $(BUILD)/final/$(DESIGN).def doc/clock_tree$(PICTURE_SUFFIX).png \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MEMORY_LEFS)

# Continuous integration
# For each level: the lock, design, bench, coverage and mutant checks, the layout to placement, equivalence of
# the placed netlist, the early sign-off of the placed layout and its floorplan check. Every part runs even
# after another has failed, and the target fails if any did.
CI_PARTS := function place equiv early check
.PHONY: ci ci-function ci-place ci-equiv ci-early ci-check
ci:
	passed=0; failed=0; \
	for level in $(LEVELS); do \
	  for part in $(CI_PARTS); do \
	    echo "ci: $$level $$part"; \
	    if $(MAKE) DESIGN=$$level ci-$$part; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$level $$part failed"; fi; \
	  done; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
ci-function:
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_$(DESIGN)
ci-place: place
ci-equiv: equiv
ci-early: early
ci-check: check

clean:
	rm -rf $(BUILD)

FORCE:

# Own checks
# Targets of the specification that sign-off does not measure. Each reads one stage of the layout, the
# final one unless OWN_STAGE names another, and takes sign-off's parasitics and supply currents from
# its folder where they exist. They run on two threads and write to build/owncheck/DESIGN. The level's
# targets, memories and core path come from its settings (flow/DESIGN/config.mk), which must give them.
OWN_SETTINGS := OWN_UTILIZATION_MIN OWN_UTILIZATION_MAX OWN_THROUGHPUT_MIN_MPIXEL OWN_CLOCK_POWER_LIMIT_MW LINE_MACRO MAP_MACRO
OWN_MISSING := $(strip $(foreach setting,$(OWN_SETTINGS),$(if $($(setting)),,$(setting))))
OWN_SETTINGS_GIVEN = $(if $(OWN_MISSING),$(error $(LEVEL_DIR)/config.mk gives no $(OWN_MISSING)))
OWN_STAGE ?= $(BUILD)/final
OWN_DEF ?= $(OWN_STAGE)/$(DESIGN).def
OWN_NETLIST ?= $(OWN_STAGE)/$(DESIGN).v
OWN_GDS ?= $(OWN_STAGE)/$(DESIGN).gds
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
OWN_OUT ?= build/owncheck/$(DESIGN)
OWN_THREADS := 2
OWN_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
OWN_OPENROAD = $(OWN_SETTINGS_GIVEN)CHECK_DEF=$(OWN_DEF) OUT=$(OWN_OUT) $(OPENROAD_EXE) -exit -no_splash -threads $(OWN_THREADS)

.PHONY: clock-check util-check gating-check spare-check power-check grid-check throughput-check

# Insertion delay and skew of both clocks in every mode, at the slow corner, and the pixel clock tree's structure
# CLOCK_CHECK_PARTS=structure judges the structure alone (the tests of bad tree copies, which have no extraction).
CLOCK_CHECK_PARTS ?= all
clock-check:
	@mkdir -p $(OWN_OUT)
	status=0; for mode in $(MODES); do \
	  MODE=$$mode CLOCK_CHECK_PARTS=$(CLOCK_CHECK_PARTS) CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  $(OWN_OPENROAD) scripts/clock_check.tcl \
	    2>&1 | tee $(OWN_OUT)/clock_$$mode.log || status=1; \
	done; exit $$status

# Cells and memories over the core
util-check:
	@mkdir -p $(OWN_OUT)
	$(OWN_OPENROAD) scripts/util_check.tcl 2>&1 | tee $(OWN_OUT)/util.log

# Flops clocked through clock gates
gating-check:
	@mkdir -p $(OWN_OUT)
	SYNTH_NETLIST=$(OWN_SYNTH_NETLIST) $(OWN_OPENROAD) scripts/gating_check.tcl 2>&1 | tee $(OWN_OUT)/gating.log

# Spare groups and revision cells
spare-check:
	@mkdir -p $(OWN_OUT)
	ID_REVISION=0x$(ID_REVISION) $(OWN_OPENROAD) scripts/spare_check.tcl 2>&1 | tee $(OWN_OUT)/spare.log

# Blanking and binned power of the netlist against full load
power-check:
	@mkdir -p $(OWN_OUT)/power
	SIM_THREADS=$(OWN_THREADS) PDK_ROOT=$(PDK_ROOT) python3 scripts/power_check.py --design $(DESIGN_JSON) --netlist $(OWN_NETLIST) \
	  --layout $(OWN_DEF) --spef $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef --out $(OWN_OUT)/power \
	  --threads $(OWN_THREADS) --timer $(OPENROAD_EXE) 2>&1 | tee $(OWN_OUT)/power.log

# Throughput at the level's pixel clock, from the bench's workload figure in the sign-off run
# The bound is two pixels per clock at the level's clock (260 Mpixel/s at 130 MHz, 236 at 118 MHz). The
# figure is judged as the bench prints it, at the period that the log gives, which must be the level's.
THROUGHPUT_MIN_MPIXEL ?= $(OWN_THROUGHPUT_MIN_MPIXEL)
throughput-check:
	@mkdir -p $(OWN_OUT)
	python3 scripts/throughput_check.py --report $(SIGNOFF_OUT)/report.json \
	  --log $(SIGNOFF_OUT)/bench/run.test=workload.log --design $(DESIGN_JSON) \
	  --min-mpixel $(THROUGHPUT_MIN_MPIXEL) 2>&1 | tee $(OWN_OUT)/throughput.log

# Current density of the supply straps and vias, and TopMetal2
grid-check:
	@mkdir -p $(OWN_OUT)
	status=0; \
	SHAPES=$(OWN_OUT)/supply_shapes.txt $(OWN_OPENROAD) scripts/supply_shapes.tcl 2>&1 | tee $(OWN_OUT)/grid.log && \
	python3 scripts/strap_current_check.py $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(OWN_OUT)/supply_shapes.txt $(OWN_DEF) \
	  $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv 2>&1 | tee -a $(OWN_OUT)/grid.log || status=1; \
	$(PYTHON_EXE) scripts/topmetal2_check.py $(OWN_GDS) 2>&1 | tee -a $(OWN_OUT)/grid.log || status=1; \
	exit $$status

# Trial report of a clock or global route stage
# Slack, clock arrivals, skew and slew of STAGE_REPORT_STAGE in every mode at the slow, fast and typical
# corners, one session for each mode and corner, on the stage's own global route. A trial judges a tree here
# before any detailed route. The lines go to STAGE_REPORT_OUT/stages.txt.
STAGE_REPORT_STAGE ?= $(BUILD)/route
STAGE_REPORT_OUT ?= build/stage_report
.PHONY: stage-report
stage-report:
	@mkdir -p $(STAGE_REPORT_OUT)
	rm -f $(STAGE_REPORT_OUT)/stage_*.txt $(STAGE_REPORT_OUT)/stages.txt
	status=0; for mode in $(MODES); do for corner in slow fast typical; do \
	  STAGE=$(STAGE_REPORT_STAGE) OUT=$(STAGE_REPORT_OUT) MODE=$$mode CORNERS=$$corner $(PNR) flow/stage_report.tcl \
	    > $(STAGE_REPORT_OUT)/stage_$${mode}_$$corner.log 2>&1 || { status=1; tail -3 $(STAGE_REPORT_OUT)/stage_$${mode}_$$corner.log; }; \
	done; done; \
	cat $(STAGE_REPORT_OUT)/stage_*.txt > /dev/null && \
	for file in $(STAGE_REPORT_OUT)/stage_*_*.txt; do sed "s|^|$$(basename $$file .txt): |" $$file; done | tee $(STAGE_REPORT_OUT)/stages.txt; \
	exit $$status

# Worst paths of each mode
# Setup at the slow corner and hold at the fast corner, from the stage's layout and sign-off's parasitics,
# one openroad session for each mode and corner so that no two corners mix. The tables for the run record
# are written from the sessions' fields and sign-off's figures.
PATHS_OUT ?= build/paths
PATH_COUNT ?= 3
PATH_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
.PHONY: paths
paths:
	@mkdir -p $(PATHS_OUT)
	rm -f $(PATHS_OUT)/*.tsv $(PATHS_OUT)/*.rpt $(PATHS_OUT)/tables.rst
	status=0; for mode in $(MODES); do for pair in $(PATH_CORNERS); do \
	  corner=$${pair%%:*}; \
	  MODE=$$mode CORNER=$$corner PATH_COUNT=$(PATH_COUNT) CHECK_DEF=$(OWN_DEF) \
	    SPEF=$(SIGNOFF_OUT)/parasitics/$${pair#*:}.spef OUT=$(PATHS_OUT) \
	    $(OPENROAD) scripts/path_report.tcl 2>&1 | tee $(PATHS_OUT)/$${mode}_$$corner.log || status=1; \
	done; done; \
	test $$status -eq 0 || { echo "paths: a session failed, no tables written"; exit 1; }; \
	python3 scripts/path_tables.py $(PATH_TABLES)

# Hold paths at the fast corner, as sign-off and as the ECO time them
# The sign-off side reads sign-off's fast extraction from SIGNOFF_OUT and lists its worst hold paths; the ECO
# side times the same paths on the ECO's database in the ECO's own session. CORRELATION_PARASITICS=1 adds the
# ECO's session on sign-off's extraction. Sign-off's extraction must be of the final layout that was built
# from CORRELATION_DB and that sign-off judged, or no path is timed. Each level writes to its own folder.
CORRELATION_OUT ?= build/correlation/$(DESIGN)
CORRELATION_TABLE ?= $(CORRELATION_OUT)/table.rst
CORRELATION_MODE ?= func_full
CORRELATION_COUNT ?= 20
CORRELATION_KIND_COUNT ?= 5
CORRELATION_DB ?= $(BUILD)/eco
CORRELATION_FINAL ?= $(BUILD)/final
CORRELATION_PARASITICS ?=
, := ,
.PHONY: hold-correlation
hold-correlation:
	@mkdir -p $(CORRELATION_OUT)
	rm -f $(CORRELATION_OUT)/*.rpt $(CORRELATION_OUT)/paths.tsv $(CORRELATION_TABLE) $(CORRELATION_TABLE).new
	python3 scripts/hold_correlation.py $(CORRELATION_OUT) --check-inputs --design $(DESIGN) --database $(CORRELATION_DB) \
	  --final $(CORRELATION_FINAL) --signoff $(SIGNOFF_OUT) 2>&1 | tee $(CORRELATION_OUT)/inputs.log
	SIDE=signoff MODE=$(CORRELATION_MODE) CHECK_DEF=$(CORRELATION_DB)/$(DESIGN).def \
	  SPEF=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef OUT=$(CORRELATION_OUT) \
	  PATH_LIST=$(CORRELATION_OUT)/paths.tsv PATH_COUNT=$(CORRELATION_COUNT) KIND_COUNT=$(CORRELATION_KIND_COUNT) \
	  $(OPENROAD) scripts/hold_correlation.tcl 2>&1 | tee $(CORRELATION_OUT)/signoff.log
	SIDE=eco IN=$(CORRELATION_DB) CORNERS="slow fast" OUT=$(CORRELATION_OUT) \
	  PATH_LIST=$(CORRELATION_OUT)/paths.tsv \
	  $(PNR) scripts/hold_correlation.tcl 2>&1 | tee $(CORRELATION_OUT)/eco.log
	$(if $(CORRELATION_PARASITICS),SIDE=eco LABEL=parasitics PARASITICS=$(SIGNOFF_OUT)/parasitics IN=$(CORRELATION_DB) \
	  CORNERS="slow fast" OUT=$(CORRELATION_OUT) PATH_LIST=$(CORRELATION_OUT)/paths.tsv \
	  $(PNR) scripts/hold_correlation.tcl 2>&1 | tee $(CORRELATION_OUT)/parasitics.log)
	python3 scripts/hold_correlation.py $(CORRELATION_OUT) --columns signoff,eco$(if $(CORRELATION_PARASITICS),$(,)parasitics) \
	  > $(CORRELATION_TABLE).new
	mv $(CORRELATION_TABLE).new $(CORRELATION_TABLE)
	cat $(CORRELATION_TABLE)

# Tables of the paths record from the last make paths
PATHS_RECORD ?= runs/012_paths_and_margins.rst
PATH_TABLES = --paths $(PATHS_OUT) --count $(PATH_COUNT) --modes $(MODES) --signoff $(SIGNOFF_OUT)/report.json \
  --layout $(OWN_DEF) --out $(PATHS_OUT)/tables.rst
.PHONY: paths-record
paths-record:
	python3 scripts/path_tables.py $(PATH_TABLES) --record $(PATHS_RECORD)

# Netlist checks: scan shift, unknown values after reset, BIST
include tests/checks.mk

# Bad copies of the pixel clock tree, on which the own gating, clock, spare and scan checks must fail
include tests/clock/clock.mk

# Figures of the integration notes
include scripts/integration.mk

# Clock and memory power tables
include scripts/power.mk

# Hand-off views and pin order
include flow/handoff.mk

# Sign-off of the final layout
# The command judges the layout first, then the own checks run on the same layout and netlist, the own
# gating, clock, spare and scan checks are run on bad copies of the clock stage's tree, where each must fail,
# and the hand-off views are built and read back. Every part runs even after another has failed, and the target
# fails if any did.
# SIGNOFF_FLAGS passes options to the command, such as --record, which rewrites runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-level
signoff:
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) DESIGN=$$level signoff-level || status=1; \
	done; \
	exit $$status
signoff-level: $(FINAL_GDS)
	status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k clock-check util-check gating-check spare-check power-check grid-check throughput-check || status=1; \
	$(MAKE) -k clock-power POWER_OUT=$(OWN_OUT)/clock_power CLOCK_POWER_TABLE=$(OWN_OUT)/clock_power.rst || status=1; \
	$(MAKE) -k clock-structure-tests || status=1; \
	$(MAKE) -k checks CHECK_NETLIST=$(BUILD)/final/$(DESIGN).v || status=1; \
	$(MAKE) -k handoff || status=1; \
	exit $$status
