# Release 1.5: the metal-only change of revision 0x03 on release 1.4's final layout
#
# The frozen design (rtl/, model/, tb/, design.json) and the flow that builds release 1.4 stay as they are.
# The change's patches in eco/ are applied to a copy of them under $(ECO_BUILD)/source, which the unchanged
# synthesis script synthesizes: that netlist is the reference for equivalence. The layout of the change is
# made on release 1.4's final database in three stages:
#   change  connects the spare cells of the change's table (flow/metal_change.tcl) and takes out the wires of
#           the nets whose connections change (the touched nets)
#   route   holds every other net as special wiring in a copy of the DEF and routes the touched nets there
#           (flow/metal_route_def.py hold, flow/metal_route.tcl), then splices their wires into the changed DEF
#   final   reads the spliced DEF and writes the database, the netlist and the GDS (flow/metal_final.tcl)
# Every cell keeps its name, master, place and orientation, and each stage checks that.

ECO_BUILD := build/$(DESIGN)_eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch eco/design.patch
ECO_TABLE_FILE := eco/spare_use.csv
# Nets rerouted for a cause other than a change of their connections (a pin without access), with the cause
ECO_REROUTED := eco/rerouted_nets.csv
ECO_FROZEN := rtl/*.sv model/*.sv tb/*.sv design.json

.PHONY: eco-source eco-synth eco-change eco-route eco-final

# The patched copy
# Its design.json names the copy's own files, so sign-off and synthesis read the patched sources.
eco-source: $(ECO_SOURCE)/design.json
$(ECO_SOURCE)/inputs.sha256: $(wildcard $(ECO_FROZEN)) $(ECO_PATCHES) flow/metal.mk FORCE
	$(stamp)
$(ECO_SOURCE)/design.json: $(ECO_SOURCE)/inputs.sha256
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tb $@
	cp -r rtl model tb design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch; done
	$(written)

# Synthesis of the patched copy, with the unchanged synthesis script
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).v
eco-synth: $(ECO_SYNTH_NETLIST)
# The patched RTL follows from the frozen RTL and the RTL and design patches, whose content the stamp holds.
$(ECO_BUILD)/synth/inputs.sha256: $(ECO_SOURCE)/design.json $(RTL) eco/rtl.patch eco/design.patch $(CONSTRAINTS) \
  tools/synth.tcl tools/tools.mk FORCE
	$(stamp)
$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/synth/inputs.sha256
	rm -rf $(@D)/stages
	$(SYNTH) tools/synth.tcl $(@D) $(DESIGN) $(ECO_RTL) 2>&1 | tee $(@D)/synth.log
	$(written)

# Connections of the change on release 1.4's final database
ECO_CHANGE_DEF := $(ECO_BUILD)/change/$(DESIGN).def
eco-change: $(ECO_CHANGE_DEF)
$(ECO_BUILD)/change/inputs.sha256: $(FINAL_DB) flow/metal_change.tcl $(ECO_TABLE_FILE) $(LAYOUT_SOURCES) FORCE
	$(stamp)
$(ECO_CHANGE_DEF): $(ECO_BUILD)/change/inputs.sha256
	IN=$(BUILD)/final OUT=$(@D) TABLE=$(ECO_TABLE_FILE) CORNERS=slow $(PNR) flow/metal_change.tcl 2>&1 \
	  | tee $(@D)/change.log
	$(written)

# Routing of the touched nets with every other net held
ECO_ROUTED_DEF := $(ECO_BUILD)/route/routed.def
eco-route: $(ECO_ROUTED_DEF)
$(ECO_BUILD)/route/inputs.sha256: $(ECO_CHANGE_DEF) flow/metal_route_def.py flow/metal_route.tcl $(LAYOUT_SOURCES) FORCE
	$(stamp)
$(ECO_ROUTED_DEF): $(ECO_BUILD)/route/inputs.sha256
	python3 flow/metal_route_def.py hold $(ECO_CHANGE_DEF) $(ECO_BUILD)/change/touched.txt $(@D)/held.def \
	  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef 2>&1 | tee $(@D)/route.log
	IN=$(@D) OUT=$(@D) CORNERS=slow $(PNR) flow/metal_route.tcl 2>&1 | tee -a $(@D)/route.log
	$(written)

# Final views of the change
# The final DEF is the changed DEF with the touched nets' wires from the routed copy; every other net's text
# is the base's, which the compare step shows.
ECO_FINAL_DB := $(ECO_BUILD)/final/$(DESIGN).odb
ECO_FINAL_DEF := $(ECO_BUILD)/final/$(DESIGN).def
ECO_FINAL_GDS := $(ECO_BUILD)/final/$(DESIGN).gds
eco-final: $(ECO_FINAL_GDS)
$(ECO_BUILD)/final/inputs.sha256: $(ECO_ROUTED_DEF) flow/metal_final.tcl scripts/write_gds.py $(ECO_REROUTED) \
  $(LAYOUT_SOURCES) FORCE
	$(stamp)
$(ECO_FINAL_DB): $(ECO_BUILD)/final/inputs.sha256
	python3 flow/metal_route_def.py splice $(ECO_CHANGE_DEF) $(ECO_ROUTED_DEF) $(ECO_BUILD)/change/touched.txt \
	  $(ECO_FINAL_DEF) 2>&1 | tee $(@D)/final.log
	python3 flow/metal_route_def.py compare $(BUILD)/final/$(DESIGN).def $(ECO_FINAL_DEF) \
	  --listed $(ECO_REROUTED) > $(@D)/nets_changed.txt
	tail -1 $(@D)/nets_changed.txt | tee -a $(@D)/final.log
	IN=$(@D) OUT=$(@D) CORNERS=slow $(PNR) flow/metal_final.tcl 2>&1 | tee -a $(@D)/final.log
	$(written)
$(ECO_FINAL_DEF): $(ECO_FINAL_DB)
$(ECO_FINAL_GDS): $(ECO_FINAL_DB)
	$(PYTHON_EXE) scripts/write_gds.py $(ECO_FINAL_DEF) $@ --technology $(PLATFORM_DIR)/sg13g2.lyt \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  --cells $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	  $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds 2>&1 | tee $(@D)/gds.log
	$(written)

# Equivalence of the change's final netlist with the patched copy's RTL
ECO_FINAL_NETLIST := $(ECO_BUILD)/final/$(DESIGN).v
.PHONY: eco-equiv
eco-equiv: $(ECO_BUILD)/equiv/passed
$(ECO_BUILD)/equiv/inputs.sha256: $(ECO_FINAL_NETLIST) $(ECO_SOURCE)/design.json $(RTL) eco/rtl.patch eco/design.patch \
  tools/equiv.sh tools/tools.mk FORCE
	$(stamp)
$(ECO_BUILD)/equiv/passed: $(ECO_BUILD)/equiv/inputs.sha256
	tools/equiv.sh $(@D) $(DESIGN) $(ECO_FINAL_NETLIST) $(ECO_RTL) 2>&1 | tee $(@D)/equiv.log
	touch $@

# Own checks of the change's layout against the base's
# The nets whose wires differ are those whose connections changed, or are listed with their cause; nothing
# outside the nets differs; the layers that differ are the signal layers Metal1 to Metal5 and their vias,
# and the placed cells and their layouts are the base's. The table of layers goes to the run record.
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
ECO_LAYERS := Metal1.drawing Via1.drawing Metal2.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing \
  Via4.drawing Metal5.drawing
ECO_LAYOUT_OUT ?= build/owncheck_eco
.PHONY: eco-layout-check
eco-layout-check: $(ECO_FINAL_GDS) $(FINAL_GDS)
	@mkdir -p $(ECO_LAYOUT_OUT)
	status=0; \
	python3 flow/metal_route_def.py compare $(BUILD)/final/$(DESIGN).def $(ECO_FINAL_DEF) --listed $(ECO_REROUTED) \
	  > $(ECO_LAYOUT_OUT)/nets.txt || status=1; \
	tail -1 $(ECO_LAYOUT_OUT)/nets.txt; \
	$(PYTHON_EXE) scripts/gds_compare.py $(FINAL_GDS) $(ECO_FINAL_GDS) --layers $(KIT_LAYERS) \
	  --allowed-layers $(ECO_LAYERS) --table $(ECO_LAYOUT_OUT)/layers.rst 2>&1 | tee $(ECO_LAYOUT_OUT)/layers.log \
	  || status=1; \
	exit $$status

# Pictures of the change for its run record: the whole layout, the spare groups with those that give cells to
# the change framed, and the changed area with the change's new wires by layer
ECO_PICTURES ?= runs
.PHONY: eco-picture
eco-picture: $(ECO_FINAL_GDS) $(FINAL_GDS)
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_FINAL_DEF) PICTURE=$(ECO_PICTURES)/release_1_5_layout.png WIDTH=800 \
	  $(OPENROAD) scripts/layout_picture.tcl
	SPARE_TABLE=$(ECO_TABLE_FILE) python3 scripts/spare_map.py $(ECO_FINAL_DEF) $(ECO_PICTURES)/release_1_5_spare_map.png \
	  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
	$(PYTHON_EXE) scripts/gds_compare.py $(FINAL_GDS) $(ECO_FINAL_GDS) --layers $(KIT_LAYERS) \
	  --picture $(ECO_PICTURES)/release_1_5_change.png
