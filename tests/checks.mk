# Netlist checks

include tools/sim.mk

# Netlist under check
# The placed netlist by default. Give CHECK_NETLIST=build/rana_dms/final/rana_dms.v for the final one.
CHECK_NETLIST ?= $(PLACED_NETLIST)
CHECK_OUT ?= $(BUILD)/checks/$(notdir $(patsubst %/,%,$(dir $(CHECK_NETLIST))))

# ID's value, with the revision byte that the Makefile gives
CHECK_ID = 444D53$(ID_REVISION)

# Kit models
CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
SRAM_MODELS := $(addprefix $(SRAM_DIR)/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v)

.PHONY: checks scan-check x-check bist-check bench-sim
checks: scan-check x-check bist-check

# Check each scan flop's clock port against its chain's clock in the constraints, and shift through every chain
SCAN_CLOCKS_SDC := constraints/rana_dms_clocks.sdc constraints/rana_dms_ports.sdc
scan-check: $(CHECK_NETLIST) tests/scan/scan_check.py tests/scan/scan_shift_tb.sv $(SCAN_CLOCKS_SDC)
	SIMULATE="$(CHECK_SIM)" python3 tests/scan/scan_check.py --netlist $(CHECK_NETLIST) --out $(CHECK_OUT)/scan \
	  --models $(CELL_MODELS) $(SRAM_MODELS) --bench tests/scan/scan_shift_tb.sv --sdc $(SCAN_CLOCKS_SDC)

# Look for unknown values after reset, in the netlist and the RTL
x-check: $(CHECK_NETLIST) $(RTL) $(wildcard tests/xcheck/*)
	NETLIST=$(CHECK_NETLIST) OUT=$(CHECK_OUT)/xcheck MODELS="$(CELL_MODELS) $(SRAM_MODELS)" RTL="$(RTL)" \
	  ID_VALUE=$(CHECK_ID) SIMULATE="$(CHECK_SIM)" tests/xcheck/x_check.sh

# Run the memory BIST through the register port
bist-check: $(CHECK_NETLIST) $(wildcard tests/bist/*)
	NETLIST=$(CHECK_NETLIST) OUT=$(CHECK_OUT)/bist MODELS="$(CELL_MODELS) $(SRAM_MODELS)" \
	  ID_VALUE=$(CHECK_ID) SIMULATE="$(CHECK_SIM)" tests/bist/bist_check.sh

# Run every testbench run on the RTL in the four-state simulator
# Sign-off runs the same runs in Verilator, so the bench is kept running in both.
# PERIOD_NS runs them at another pixel clock period than design.json's, into a folder of its own.
BENCH_SIM_OUT ?= $(BUILD)/checks/bench_sim$(if $(PERIOD_NS),_$(PERIOD_NS))
bench-sim: design.json $(RTL) $(wildcard tb/*.sv model/*.sv) tests/bench_sim.sh
	OUT=$(BENCH_SIM_OUT) MODELS="$(CELL_MODELS) $(SRAM_MODELS)" SIMULATE="$(CHECK_SIM)" $(if $(PERIOD_NS),PERIOD_NS=$(PERIOD_NS)) \
	  tests/bench_sim.sh
