# Clock tree structure tests

# Layout, output folder and cases, the unchanged control first
CLOCK_TEST_STAGE ?= $(BUILD)/clock
CLOCK_TEST_OUT ?= build/clock_tests/$(DESIGN)
CLOCK_TEST_CASES ?= unchanged foreign_clone clone_enable clone_scan_enable deep_clone branch_deep missing_tip memory_tip \
  spare_domain spare_far

# Run the checks on a copy of the layout for each case
# The gating check reads the netlist that the clock stage was built from (a routed base's, where the level
# has one), which must be built first.
.PHONY: clock-structure-tests
clock-structure-tests:
	@mkdir -p $(CLOCK_TEST_OUT)
	MAKE="$(MAKE)" OWN_SYNTH_NETLIST=$(LAYOUT_NETLIST) DESIGN=$(DESIGN) STAGE=$(CLOCK_TEST_STAGE) OUT=$(CLOCK_TEST_OUT) CASES="$(CLOCK_TEST_CASES)" \
	  OPENROAD="$(OPENROAD_EXE) -exit -no_splash -threads 2" tests/clock/run_cases.sh 2>&1 | tee $(CLOCK_TEST_OUT)/tests.log
