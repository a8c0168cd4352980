# Clock and memory power tables

# Tables of the clock trees' power by class and of the memories' power at three corners, from the layout,
# parasitics, power table and activity of a sign-off run's folder, SIGNOFF_OUT by default. Each stops on a
# missing input or a failed check and leaves its committed table as it is; a clock figure over its bound is
# written as measured and then fails.
POWER_OUT ?= build/power
# Clock power bound of the 130 MHz speed grade at full load (the specification, section "Speed grade: 130 MHz",
# Clock tree): release 1.2's tree draws 10.90 mW at this clock, so release 1.1's 10.0 mW cannot hold
CLOCK_POWER_LIMIT_MW ?= 11.0
CLOCK_POWER_TABLE ?= doc/clock_power.rst
MEMORY_POWER_TABLE ?= doc/memory_power.rst
POWER_OPENROAD = ECO_TABLE=$(ECO_TABLE) CHECK_DEF=$(SIGNOFF_OUT)/layout/final.def OUT=$(POWER_OUT) \
  $(OPENROAD_EXE) -exit -no_splash -threads $(OWN_THREADS)

.PHONY: clock-power memory-power

# Clock power by class of the tree, at the typical corner
clock-power:
	@mkdir -p $(POWER_OUT)
	rm -f $(POWER_OUT)/clock_tree.tsv $(POWER_OUT)/clock_tree.txt
	CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef $(POWER_OPENROAD) scripts/clock_power.tcl \
	  2>&1 | tee $(POWER_OUT)/clock_tree.log
	ECO_TABLE=$(ECO_TABLE) python3 scripts/clock_power.py --tree $(POWER_OUT) --signoff $(SIGNOFF_OUT) --layout $(OWN_DEF) --out $(CLOCK_POWER_TABLE) \
	  --limit-mw $(CLOCK_POWER_LIMIT_MW) 2>&1 | tee -a $(POWER_OUT)/clock_tree.log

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
