# Clock power table

# Table of the clock trees' power by class, from the layout, parasitics, power table and activity of a
# sign-off run's folder, SIGNOFF_OUT by default. It stops on a missing input or a failed check and leaves
# the committed table as it is.
POWER_OUT ?= build/power
POWER_OPENROAD = CHECK_DEF=$(SIGNOFF_OUT)/layout/final.def OUT=$(POWER_OUT) \
  $(OPENROAD_EXE) -exit -no_splash -threads $(OWN_THREADS)

.PHONY: clock-power

# Clock power by class of the tree, at the typical corner
clock-power:
	@mkdir -p $(POWER_OUT)
	rm -f $(POWER_OUT)/clock_tree.tsv $(POWER_OUT)/clock_tree.txt
	CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef $(POWER_OPENROAD) scripts/clock_power.tcl \
	  2>&1 | tee $(POWER_OUT)/clock_tree.log
	python3 scripts/clock_power.py --tree $(POWER_OUT) --signoff $(SIGNOFF_OUT) --out doc/clock_power.rst \
	  2>&1 | tee -a $(POWER_OUT)/clock_tree.log
