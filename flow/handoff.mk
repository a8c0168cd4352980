# Hand-off views of each level

# Views, raw tool outputs and read-back results of the level
HANDOFF := build/handoff/$(DESIGN)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECK := $(HANDOFF)/check
FINAL_DEF := $(BUILD)/final/$(DESIGN).def

# The layout that the views are built from and its sign-off configuration: the final layout by default.
# Another layout's views are built with HANDOFF_DB, HANDOFF_DEF, HANDOFF_GDS and HANDOFF_CONFIG given, and
# HANDOFF pointing at a folder of their own.
HANDOFF_DB ?= $(FINAL_DB)
HANDOFF_DEF ?= $(FINAL_DEF)
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_CONFIG ?= signoff/$(DESIGN).toml
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.spef)
HANDOFF_LIB := $(HANDOFF_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.lib)
HANDOFF_SDC := $(MODES:%=$(HANDOFF)/$(DESIGN)_%.sdc)
HANDOFF_NETLISTS := $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_physical.v
HANDOFF_CHECKS := $(HANDOFF_CHECK)/abstract.passed $(HANDOFF_CORNERS:%=$(HANDOFF_CHECK)/compare_%.passed) \
  $(MODES:%=$(HANDOFF_CHECK)/sdc_%.passed)
HANDOFF_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(LINE_MACRO).lef $(SRAM_DIR)/lef/$(MAP_MACRO).lef
HANDOFF_TCL := flow/handoff_libraries.tcl

# Pixel clock period of the level, from its design description, for the model's and the comparison's clocks
HANDOFF_PERIOD := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))
HANDOFF_PNR = PIXEL_PERIOD=$(HANDOFF_PERIOD) FINAL_DB=$(HANDOFF_DB) $(PNR)

# Pin order of the level that chip integration takes, committed under doc/
# A level whose floorplan reads its pins from a file names it in PIN_ORDER (rana_dms, doc/pin_order.csv);
# a level that places its pins by its own plan leaves PIN_ORDER empty, and its file, written from the
# layout, is doc/pin_order_DESIGN.csv.
PIN_ORDER_FILE := $(if $(PIN_ORDER),$(PIN_ORDER),doc/pin_order_$(DESIGN).csv)

# Compare the models with the flat layout within 10 ps, at the input slew and derates of the comparison's
# constraints (flow/handoff_compare.sdc). 10 ps is under an eighth of the block's smallest hold slack (78 ps,
# fast corner), and leaves room for interpolating the models' tables between their index points.
COMPARE_TOLERANCE := 0.010
COMPARE_SLEW := 0.1
COMPARE_DERATES := 0.95 1.05

.PHONY: handoff pin-order handoff-fault

# Keep the stamps of the pattern rules, which make would otherwise delete as intermediate files
.SECONDARY: $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/model_%.sha256) $(MODES:%=$(HANDOFF_WORK)/sdc_%.sha256)

handoff: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_LIB) \
  $(HANDOFF_SDC) $(HANDOFF)/pin_order.csv $(HANDOFF_CHECKS)
	@echo "handoff: every view is built and read back in $(HANDOFF)"

# GDS merged with the kit's cell and memory layouts, as the flow writes it
$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# SPEF at three corners, from the part of sign-off that extracts them
$(HANDOFF_WORK)/spef.sha256: $(HANDOFF_DB) $(HANDOFF_CONFIG) FORCE
	$(stamp)
$(HANDOFF_SPEF) &: $(HANDOFF_WORK)/spef.sha256
	$(SIGNOFF) run $(HANDOFF_CONFIG) -j $(THREADS) --only parasitics --out $(HANDOFF_WORK)/signoff \
	  2>&1 | tee $(HANDOFF_WORK)/parasitics.log
	for corner in $(HANDOFF_CORNERS); do \
	  test -s $(HANDOFF_WORK)/signoff/parasitics/$$corner.spef; \
	  cp $(HANDOFF_WORK)/signoff/parasitics/$$corner.spef $(HANDOFF)/$(DESIGN)_$$corner.spef; \
	done

# Abstract and netlists
$(HANDOFF_WORK)/views.sha256: $(HANDOFF_DB) flow/handoff_views.tcl $(HANDOFF_TCL) scripts/finish_abstract.py FORCE
	$(stamp)
$(HANDOFF)/$(DESIGN).lef $(HANDOFF_NETLISTS) &: $(HANDOFF_WORK)/views.sha256
	OUT=$(HANDOFF_WORK) $(HANDOFF_PNR) flow/handoff_views.tcl 2>&1 | tee $(HANDOFF_WORK)/views.log
	mv $(HANDOFF_WORK)/$(DESIGN).v $(HANDOFF_WORK)/$(DESIGN)_physical.v $(HANDOFF)/
	python3 scripts/finish_abstract.py $(HANDOFF_WORK)/$(DESIGN).raw.lef $(HANDOFF_DEF) $(HANDOFF)/$(DESIGN).lef \
	  --cells $(HANDOFF_LEFS) 2>&1 | tee -a $(HANDOFF_WORK)/views.log

# Timing model of each corner, each in a session of its own
$(HANDOFF_WORK)/model_%.sha256: $(HANDOFF_DB) $(HANDOFF)/$(DESIGN)_%.spef flow/handoff_model.tcl flow/handoff_model.sdc \
  constraints/rana_dms_clocks.sdc constraints/rana_dms_crossings.sdc $(HANDOFF_TCL) scripts/finish_liberty.py FORCE
	$(stamp)
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF_WORK)/model_%.sha256
	CORNER=$* OUT=$(HANDOFF_WORK) SPEF=$(HANDOFF)/$(DESIGN)_$*.spef $(HANDOFF_PNR) flow/handoff_model.tcl \
	  2>&1 | tee $(HANDOFF_WORK)/model_$*.log
	python3 scripts/finish_liberty.py $(HANDOFF_WORK)/$(DESIGN)_$*.raw.lib $(HANDOFF_DEF) \
	  $(HANDOFF_WORK)/$(DESIGN)_$*.insertion.txt $@ --corner $* --design $(DESIGN) 2>&1 | tee -a $(HANDOFF_WORK)/model_$*.log

# Stand-alone constraints of each mode, written by the timer with all three corners loaded
$(HANDOFF_WORK)/sdc_%.sha256: $(HANDOFF_DB) $(HANDOFF_SPEF) $(CONSTRAINTS) flow/handoff_sdc.tcl $(HANDOFF_TCL) \
  scripts/finish_sdc.py FORCE
	$(stamp)
$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF_WORK)/sdc_%.sha256
	MODE=$* OUT=$(HANDOFF_WORK) SPEF_DIR=$(HANDOFF_WORK)/signoff/parasitics $(HANDOFF_PNR) flow/handoff_sdc.tcl \
	  2>&1 | tee $(HANDOFF_WORK)/sdc_$*.log
	python3 scripts/finish_sdc.py $(HANDOFF_WORK)/$(DESIGN)_$*.sdc $@ --mode $* --design $(DESIGN) 2>&1 | tee -a $(HANDOFF_WORK)/sdc_$*.log

# Pin order, which must equal the level's committed file
$(HANDOFF)/pin_order.csv: $(HANDOFF_DB) scripts/pin_order.py $(wildcard $(PIN_ORDER_FILE))
	@test -s $(PIN_ORDER_FILE) || { echo "handoff: the level's pin order $(PIN_ORDER_FILE) is missing; write it with make pin-order"; exit 1; }
	python3 scripts/pin_order.py $(HANDOFF_DEF) $@
	cmp -s $@ $(PIN_ORDER_FILE) || { echo "handoff: $(PIN_ORDER_FILE) differs from the layout; run make pin-order"; exit 1; }

pin-order: $(FINAL_DB)
	python3 scripts/pin_order.py $(FINAL_DEF) $(PIN_ORDER_FILE)

# Find the abstract's outline and every pin shape, with its label, in the GDS
$(HANDOFF_CHECK)/abstract.passed: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).gds scripts/check_abstract_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/check_abstract_gds.py $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).gds \
	  --layer-map $(PLATFORM_DIR)/sg13g2.map 2>&1 | tee $(@D)/abstract.log
	touch $@

# Read back the abstract and model of each corner in an empty top, and compare its port timing with the flat
# final netlist and the same corner's SPEF under the same constraints
COMPARE_SOURCES := flow/handoff_readback.tcl flow/handoff_flat.tcl flow/handoff_ports.tcl flow/handoff_compare.sdc \
  $(HANDOFF_TCL) scripts/compare_liberty.py scripts/finish_liberty.py
$(HANDOFF_CHECK)/compare_%.passed: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN)_%.spef \
  $(HANDOFF)/$(DESIGN).v $(COMPARE_SOURCES)
	@mkdir -p $(@D)
	CORNER=$* OUT=$(@D) LEF=$(HANDOFF)/$(DESIGN).lef LIBERTY=$(HANDOFF)/$(DESIGN)_$*.lib PIXEL_PERIOD=$(HANDOFF_PERIOD) $(PNR) \
	  flow/handoff_readback.tcl 2>&1 | tee $(@D)/readback_$*.log
	CORNER=$* OUT=$(@D) NETLIST=$(HANDOFF)/$(DESIGN).v SPEF=$(HANDOFF)/$(DESIGN)_$*.spef PIXEL_PERIOD=$(HANDOFF_PERIOD) $(PNR) \
	  flow/handoff_flat.tcl 2>&1 | tee $(@D)/flat_$*.log
	python3 scripts/compare_liberty.py --corner $* --liberty $(HANDOFF)/$(DESIGN)_$*.lib \
	  --flat $(@D)/flat_$*.ports.txt --model $(@D)/model_$*.ports.txt --flat-insertion $(@D)/flat_$*.insertion.txt \
	  --slew $(COMPARE_SLEW) --derates $(COMPARE_DERATES) --tolerance $(COMPARE_TOLERANCE) 2>&1 | tee $(@D)/compare_$*.log
	touch $@

# Read each mode's written constraints back, and compare their worst slack with the committed ones'
$(HANDOFF_CHECK)/sdc_%.passed: $(HANDOFF)/$(DESIGN)_%.sdc $(HANDOFF_SPEF) flow/handoff_sdc_check.tcl $(HANDOFF_TCL)
	@mkdir -p $(@D)
	SDC=constraints/$(DESIGN)_$*.sdc SPEF_DIR=$(HANDOFF_WORK)/signoff/parasitics $(HANDOFF_PNR) \
	  flow/handoff_sdc_check.tcl 2>&1 | tee $(@D)/sdc_$*_committed.log
	SDC=$< SPEF_DIR=$(HANDOFF_WORK)/signoff/parasitics $(HANDOFF_PNR) \
	  flow/handoff_sdc_check.tcl 2>&1 | tee $(@D)/sdc_$*_written.log
	committed=$$(grep '^sdc check:' $(@D)/sdc_$*_committed.log | cut -d' ' -f4-); \
	written=$$(grep '^sdc check:' $(@D)/sdc_$*_written.log | cut -d' ' -f4-); \
	echo "sdc: $* committed: $$committed"; echo "sdc: $* written:   $$written"; \
	test -n "$$committed" && test "$$committed" = "$$written"
	touch $@

# Fault runs of the model comparison
# Each changes one arc of the slow model, reads it back and must make the comparison fail. The target fails
# if a comparison passes.
FAULT_DIR := $(HANDOFF_CHECK)/fault
handoff-fault: $(HANDOFF_CHECK)/compare_slow_1p08V_125C.passed
	@mkdir -p $(FAULT_DIR)
	status=0; \
	for fault in "scale s_axis_tdata[0] setup_rising 1.02" "scale m_axis_tdata[5] rising_edge 1.01" \
	  "drop cfg_wdata[3] hold_rising"; do \
	  set -- $$fault; name=$$1_$$(echo $$2 | tr -d '[]'); \
	  related=$$(case $$2 in cfg_*) echo clk_cfg;; *) echo clk_pix;; esac); \
	  option=$$(test $$1 = scale && echo "--scale $$4" || echo --drop); \
	  python3 scripts/fault_liberty.py $(HANDOFF)/$(DESIGN)_slow_1p08V_125C.lib $(FAULT_DIR)/$$name.lib \
	    --pin $$2 --related $$related --kind $$3 $$option; \
	  mkdir -p $(FAULT_DIR)/$$name; \
	  CORNER=slow_1p08V_125C OUT=$(FAULT_DIR)/$$name LEF=$(HANDOFF)/$(DESIGN).lef LIBERTY=$(FAULT_DIR)/$$name.lib \
	    PIXEL_PERIOD=$(HANDOFF_PERIOD) $(PNR) flow/handoff_readback.tcl > $(FAULT_DIR)/$$name/readback.log 2>&1 || true; \
	  if python3 scripts/compare_liberty.py --corner slow_1p08V_125C --liberty $(FAULT_DIR)/$$name.lib \
	    --flat $(HANDOFF_CHECK)/flat_slow_1p08V_125C.ports.txt --model $(FAULT_DIR)/$$name/model_slow_1p08V_125C.ports.txt \
	    --flat-insertion $(HANDOFF_CHECK)/flat_slow_1p08V_125C.insertion.txt --slew $(COMPARE_SLEW) \
	    --derates $(COMPARE_DERATES) --tolerance $(COMPARE_TOLERANCE) > $(FAULT_DIR)/$$name/compare.log 2>&1; \
	  then echo "handoff-fault: $$fault: the comparison PASSED, so it cannot see this fault"; status=1; \
	  else echo "handoff-fault: $$fault: the comparison failed, as it must:"; grep 'FAIL' $(FAULT_DIR)/$$name/compare.log | head -3; \
	  fi; \
	done; exit $$status
