# Netlist checks

include tools/sim.mk

# Netlist under check
# The placed netlist by default. Give CHECK_NETLIST=build/DESIGN/final/DESIGN.v for the final one.
CHECK_NETLIST ?= $(PLACED_NETLIST)
CHECK_OUT ?= $(BUILD)/checks/$(notdir $(patsubst %/,%,$(dir $(CHECK_NETLIST))))

# Read one bench define of a design description
bench_define = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["defines"][sys.argv[2]])' $(1) $(2))

# ID's value: the level's bits [31:8] from its design description, with the revision byte that the Makefile gives
CHECK_ID = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["defines"]["DMS_ID"].split("h")[-1].replace("_", "")[:6].upper())' $(DESIGN_JSON))$(ID_REVISION)

# Level of the own benches, from the design description and the line memory of the level's settings
LEVEL_DEFINES = $(foreach name,DMS_TOP DMS_LINE_WORDS DMS_BIST_CLOCKS DMS_RESET_WIDTH DMS_RESET_LAST_LINE,\
  +define+$(name)=$(call bench_define,$(DESIGN_JSON),$(name))) +define+DMS_LINE_MACRO=$(LINE_MACRO)

# Kit models
CELL_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v)
SRAM_MODELS := $(addprefix $(SRAM_DIR)/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(LINE_MACRO).v $(MAP_MACRO).v)
# The RTL of either level holds both line memory wrappers, so its runs take both line memories' models.
BENCH_SRAM_MODELS := $(addprefix $(SRAM_DIR)/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_1024x64_c2_bm_bist.v $(MAP_MACRO).v)

.PHONY: checks scan-check x-check bist-check bench-sim cross-level-bench
checks: scan-check x-check bist-check

# Check each scan flop's clock port against its chain's clock in the constraints, and shift through every chain
SCAN_CLOCKS_SDC := constraints/rana_dms_clocks.sdc constraints/rana_dms_ports.sdc
scan-check: $(CHECK_NETLIST) tests/scan/scan_check.py tests/scan/scan_shift_tb.sv $(SCAN_CLOCKS_SDC)
	SIMULATE="$(CHECK_SIM) $(LEVEL_DEFINES)" python3 tests/scan/scan_check.py --netlist $(CHECK_NETLIST) \
	  --out $(CHECK_OUT)/scan --models $(CELL_MODELS) $(SRAM_MODELS) --bench tests/scan/scan_shift_tb.sv \
	  --sdc $(SCAN_CLOCKS_SDC)

# Look for unknown values after reset, in the netlist and the RTL
x-check: $(CHECK_NETLIST) $(RTL) $(wildcard tests/xcheck/*)
	NETLIST=$(CHECK_NETLIST) OUT=$(CHECK_OUT)/xcheck MODELS="$(CELL_MODELS) $(SRAM_MODELS)" RTL="$(RTL)" \
	  ID_VALUE=$(CHECK_ID) DESIGN_JSON=$(DESIGN_JSON) LEVEL_DEFINES="$(LEVEL_DEFINES)" SIMULATE="$(CHECK_SIM)" \
	  tests/xcheck/x_check.sh

# Run the memory BIST through the register port
bist-check: $(CHECK_NETLIST) $(wildcard tests/bist/*)
	NETLIST=$(CHECK_NETLIST) OUT=$(CHECK_OUT)/bist MODELS="$(CELL_MODELS) $(SRAM_MODELS)" \
	  ID_VALUE=$(CHECK_ID) DESIGN_JSON=$(DESIGN_JSON) LEVEL_DEFINES="$(LEVEL_DEFINES)" SIMULATE="$(CHECK_SIM)" \
	  tests/bist/bist_check.sh

# Run every testbench run on the RTL in the four-state simulator
# Sign-off runs the same runs in Verilator, so the bench is kept running in both.
# PERIOD_NS runs them at another pixel clock period than the design description's, into a folder of its own.
BENCH_SIM_OUT ?= $(BUILD)/checks/bench_sim$(if $(PERIOD_NS),_$(PERIOD_NS))
bench-sim: $(DESIGN_JSON) $(RTL) $(wildcard tb/*.sv model/*.sv) tests/bench_sim.sh
	OUT=$(BENCH_SIM_OUT) MODELS="$(CELL_MODELS) $(BENCH_SRAM_MODELS)" SIMULATE="$(CHECK_SIM)" \
	  DESIGN_JSON=$(DESIGN_JSON) $(if $(PERIOD_NS),PERIOD_NS=$(PERIOD_NS)) tests/bench_sim.sh

# Build each level's bench against the other level's top and RTL, where some run must fail
# The bench keeps its own level's defines, top aside, and runs at its own level's clock.
CROSS_LEVEL_OUT ?= build/checks/cross_level
cross-level-bench: design.json designs/rana_dms_4k.json $(wildcard rtl/*.sv tb/*.sv model/*.sv) tests/bench_sim.sh
	status=0; \
	OUT=$(CROSS_LEVEL_OUT)/rana_dms_bench MODELS="$(CELL_MODELS) $(BENCH_SRAM_MODELS)" SIMULATE="$(CHECK_SIM)" \
	  DESIGN_JSON=design.json AGAINST_JSON=designs/rana_dms_4k.json tests/bench_sim.sh || status=1; \
	OUT=$(CROSS_LEVEL_OUT)/rana_dms_4k_bench MODELS="$(CELL_MODELS) $(BENCH_SRAM_MODELS)" SIMULATE="$(CHECK_SIM)" \
	  DESIGN_JSON=designs/rana_dms_4k.json AGAINST_JSON=design.json tests/bench_sim.sh || status=1; \
	exit $$status
