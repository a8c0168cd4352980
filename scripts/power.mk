# Clock and memory power tables

# Output folder, bound and tables
# The clock power bound at full load is the level's: 11.0 mW at the 130 MHz speed grade, not 10.0 mW,
# because a tree of the same energy per cycle draws about 10.9 mW at this clock, and 10.0 mW for the
# derivative at 118 MHz.
POWER_OUT ?= build/power/$(DESIGN)
CLOCK_POWER_LIMIT_MW ?= $(OWN_CLOCK_POWER_LIMIT_MW)
POWER_TABLE_PREFIX := $(if $(filter rana_dms,$(DESIGN)),,$(DESIGN)_)
CLOCK_POWER_TABLE ?= doc/$(POWER_TABLE_PREFIX)clock_power.rst
MEMORY_POWER_TABLE ?= doc/$(POWER_TABLE_PREFIX)memory_power.rst
POWER_OPENROAD = $(OWN_SETTINGS_GIVEN)CHECK_DEF=$(SIGNOFF_OUT)/layout/final.def OUT=$(POWER_OUT) \
  $(OPENROAD_EXE) -exit -no_splash -threads $(OWN_THREADS)

.PHONY: clock-power clock-power-estimate memory-power

# Clock power by class of the tree, at the typical corner
clock-power:
	@mkdir -p $(POWER_OUT)
	rm -f $(POWER_OUT)/clock_tree.tsv $(POWER_OUT)/clock_tree.txt
	CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef $(POWER_OPENROAD) scripts/clock_power.tcl \
	  2>&1 | tee $(POWER_OUT)/clock_tree.log
	python3 scripts/clock_power.py --tree $(POWER_OUT) --signoff $(SIGNOFF_OUT) --layout $(OWN_DEF) --out $(CLOCK_POWER_TABLE) \
	  --limit-mw $(CLOCK_POWER_LIMIT_MW) 2>&1 | tee -a $(POWER_OUT)/clock_tree.log

# Clock power estimate of a global-routed stage, by class, with blanking and binned power
# A tree is judged before the detailed route on the stage in STAGE (the route stage by default), with the
# same settings for any structure: parasitics estimated from the stage's own global routes, the timer of
# sign-off's power check, and the stage netlist's own activity. Full load takes sign-off's activity of the
# workload's full-load window, from its power check run on the stage's DEF; the simulator's workload,
# blanking and binned runs give the other columns and the shares, over the own power check's windows. The
# table and a tab-separated copy go to POWER_OUT, and the dumps are removed once read.
STAGE ?= $(BUILD)/route
ESTIMATE_OPENROAD = CHECK_DEF=$(STAGE)/$(DESIGN).def CHECK_SPEF=$(POWER_OUT)/estimate.spef OUT=$(POWER_OUT) \
  $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS)
clock-power-estimate:
	@mkdir -p $(POWER_OUT)
	rm -rf $(POWER_OUT)/signoff $(POWER_OUT)/simulation
	rm -f $(POWER_OUT)/instances_*.tsv $(POWER_OUT)/activity_*.tsv $(POWER_OUT)/power_*.txt $(POWER_OUT)/clock_tree.* \
	  $(POWER_OUT)/clock_classes.tsv $(POWER_OUT)/clock_power_estimate.rst $(POWER_OUT)/estimate.spef
	STAGE_DB=$(STAGE)/$(DESIGN).odb OUT=$(POWER_OUT) $(PNR) scripts/stage_parasitics.tcl 2>&1 | tee $(POWER_OUT)/stage.log
	PARASITICS=estimated WIRE_LENGTH=$(POWER_OUT)/wire_length.txt $(ESTIMATE_OPENROAD) scripts/clock_power.tcl \
	  2>&1 | tee $(POWER_OUT)/clock_tree.log
	python3 scripts/clock_power_estimate.py activity --config signoff/$(DESIGN).toml --def $(STAGE)/$(DESIGN).def \
	  --out $(POWER_OUT)/signoff --signoff "$(SIGNOFF)" --cores $(THREADS) 2>&1 | tee $(POWER_OUT)/activity.log
	SIM_THREADS=$(THREADS) PDK_ROOT=$(PDK_ROOT) python3 scripts/clock_power_estimate.py simulate --design $(DESIGN_JSON) \
	  --netlist $(POWER_OUT)/$(DESIGN).v --out $(POWER_OUT)/simulation 2>&1 | tee $(POWER_OUT)/simulation.log
	RUN=full_load ACTIVITY=$(POWER_OUT)/signoff/activity/activity.tcl $(ESTIMATE_OPENROAD) scripts/clock_power_estimate.tcl \
	  2>&1 | tee $(POWER_OUT)/power_full_load.log
	for run in workload blanking binned; do \
	  RUN=$$run VCD=$(POWER_OUT)/simulation/$$run.vcd $(ESTIMATE_OPENROAD) scripts/clock_power_estimate.tcl \
	    2>&1 | tee $(POWER_OUT)/power_$$run.log; \
	  rm -f $(POWER_OUT)/simulation/$$run.vcd; \
	done
	python3 scripts/clock_power.py --tree $(POWER_OUT) --estimate $(POWER_OUT) --out $(POWER_OUT)/clock_power_estimate.rst \
	  --limit-mw $(CLOCK_POWER_LIMIT_MW) 2>&1 | tee $(POWER_OUT)/clock_power_estimate.log

# Memory power at the slow, typical and fast corners
# Each entry names the corner, the cells' Liberty and parasitics, and the kit's memory Liberty.
MEMORY_CORNERS := slow:slow_1p08V_125C:slow_1p08V_125C typical:typ_1p20V_25C:typ_1p20V_25C \
  fast:fast_1p32V_m40C:fast_1p32V_m55C
memory-power:
	@mkdir -p $(POWER_OUT)
	rm -f $(POWER_OUT)/memory_power_*
	for entry in $(MEMORY_CORNERS); do \
	  IFS=: read name cells memories <<< "$$entry"; \
	  CORNER=$$cells MEMORY_CORNER=$$memories CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/$$cells.spef \
	    PORTS_SDC=$(SIGNOFF_OUT)/power/ports.sdc ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl \
	    $(POWER_OPENROAD) scripts/memory_power.tcl 2>&1 | tee $(POWER_OUT)/memory_power_$$name.log; \
	done
	python3 scripts/memory_power.py --power $(POWER_OUT) --signoff $(SIGNOFF_OUT) --layout $(OWN_DEF) --out $(MEMORY_POWER_TABLE) \
	  --corners $(foreach entry,$(MEMORY_CORNERS),$(word 1,$(subst :, ,$(entry))):$(word 2,$(subst :, ,$(entry)))) \
	  2>&1 | tee $(POWER_OUT)/memory_power.log

# Standard-cell power by kind in the own power check's runs
# The check's three runs are dumped again with its seeds and windows, since it keeps no dumps, and each is
# read in a session of its own on the check's layout and typical extraction. The clock tree's cells come
# from the clock power table's walk of the same layout. KINDS_RUN names the run that built the layout for the
# table's title. The dumps are removed once read.
KINDS_OUT ?= build/power_kinds/$(DESIGN)
KINDS_RUN ?= $(DESIGN)
KINDS_THREADS ?= 2
KINDS_TABLE ?= $(KINDS_OUT)/power_kinds.rst
KINDS_OPENROAD = CHECK_DEF=$(OWN_DEF) CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
  $(OPENROAD_EXE) -exit -no_splash -threads $(KINDS_THREADS)
.PHONY: power-kinds
power-kinds:
	@mkdir -p $(KINDS_OUT)/tree
	rm -f $(KINDS_OUT)/kinds_*.tsv $(KINDS_OUT)/activity_*.tsv $(KINDS_OUT)/power_*.txt $(KINDS_OUT)/tree/* $(KINDS_TABLE)
	OUT=$(KINDS_OUT)/tree $(KINDS_OPENROAD) scripts/clock_power.tcl 2>&1 | tee $(KINDS_OUT)/tree.log
	SIM_THREADS=$(KINDS_THREADS) PDK_ROOT=$(PDK_ROOT) python3 scripts/power_kinds.py simulate --design $(DESIGN_JSON) \
	  --netlist $(OWN_NETLIST) --check $(OWN_OUT)/power --out $(KINDS_OUT)/simulation 2>&1 | tee $(KINDS_OUT)/simulation.log
	for run in workload blanking binned; do \
	  RUN=$$run VCD=$(KINDS_OUT)/simulation/$$run.vcd TREE=$(KINDS_OUT)/tree OUT=$(KINDS_OUT) $(KINDS_OPENROAD) \
	    scripts/power_kinds.tcl 2>&1 | tee $(KINDS_OUT)/power_$$run.log; \
	  rm -f $(KINDS_OUT)/simulation/$$run.vcd; \
	done
	$(KINDS_TABLE_COMMAND)

# The table alone, from the timer's tables that make power-kinds left in KINDS_OUT
KINDS_TABLE_COMMAND = python3 scripts/power_kinds.py table --out $(KINDS_OUT) --check $(OWN_OUT)/power --layout $(OWN_DEF) \
  --level $(DESIGN) --run-name "$(KINDS_RUN)" --table $(KINDS_TABLE) 2>&1 | tee $(KINDS_OUT)/table.log
.PHONY: power-kinds-table
power-kinds-table:
	$(KINDS_TABLE_COMMAND)

# Routed clock classes against release 1.7's, with the per-run columns of make power-kinds
# The level's clock power table and tree come from the sign-off make's own checks in OWN_OUT. Release 1.7 ran
# at the 130 MHz grade (7.692 ns), and its power is scaled to the level's clock. Its wire is split by class
# only where its tree table and sign-off run are given (CLASSES_REFERENCE_TREE, CLASSES_REFERENCE_SIGNOFF).
CLASSES_REFERENCE_TABLE ?= doc/clock_power.rst
CLASSES_REFERENCE_PERIOD_NS ?= 7.692
CLASSES_REFERENCE_TREE ?=
CLASSES_REFERENCE_SIGNOFF ?=
CLASSES_TABLE ?= $(KINDS_OUT)/clock_classes.rst
.PHONY: clock-classes
clock-classes:
	python3 scripts/clock_classes_compare.py --level $(DESIGN) --run-name "$(KINDS_RUN)" --design $(DESIGN_JSON) \
	  --table $(OWN_OUT)/clock_power.rst --tree $(OWN_OUT)/clock_power --signoff $(SIGNOFF_OUT) --kinds $(KINDS_OUT) \
	  --reference-table $(CLASSES_REFERENCE_TABLE) --reference-period-ns $(CLASSES_REFERENCE_PERIOD_NS) \
	  --reference-tree "$(CLASSES_REFERENCE_TREE)" --reference-signoff "$(CLASSES_REFERENCE_SIGNOFF)" \
	  --out $(CLASSES_TABLE) 2>&1 | tee $(KINDS_OUT)/clock_classes.log
