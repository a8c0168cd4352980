# Bad copies of the pixel clock tree for the own checks
#
# make clock-structure-tests writes copies of one stage's layout of the release 1.6 tree (CLOCK_TEST_STAGE,
# the clock stage by default, or a later stage's folder) with one fault each, and runs the own gating,
# clock, spare and scan checks on them through their targets: every check must pass on an unchanged copy
# and fail, with the expected finding, on each bad one. The checks read the copies' DEF and netlist alone,
# with placement-estimated parasitics, so no sign-off run is needed. Results go to CLOCK_TEST_OUT, with
# one line per case and check in its summary.txt. The gating check reads the synthesized netlist, which
# must be built.

CLOCK_TEST_STAGE ?= $(BUILD)/clock
CLOCK_TEST_OUT ?= build/clock_tests
CLOCK_TEST_CASES ?= unchanged foreign_clone clone_enable clone_scan_enable deep_clone missing_tip memory_tip \
  spare_domain spare_far

.PHONY: clock-structure-tests
clock-structure-tests:
	@mkdir -p $(CLOCK_TEST_OUT)
	MAKE="$(MAKE)" STAGE=$(CLOCK_TEST_STAGE) OUT=$(CLOCK_TEST_OUT) CASES="$(CLOCK_TEST_CASES)" \
	  OPENROAD="$(OPENROAD_EXE) -exit -no_splash -threads 2" tests/clock/run_cases.sh 2>&1 | tee $(CLOCK_TEST_OUT)/tests.log
