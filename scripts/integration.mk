# Figures of the integration notes

# Tables of doc/integration.rst, from the final layout, its sign-off outputs and the own power check
# LAYOUT_COMMIT names the commit that the final layout was built from. The script holds it to the final
# stage's recorded inputs and stops on any missing or stale input, leaving the committed tables as they are.
# Each level writes its own table: rana_dms's keeps its name, and the other level's carries the level's name.
# The pin order is the level's committed file (PIN_ORDER_FILE of the hand-off), since rana_dms_4k places its
# pins by its own plan and leaves PIN_ORDER empty.
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
INTEGRATION_PIN_ORDER ?= $(PIN_ORDER_FILE)
INTEGRATION_OUT ?= build/integration/$(DESIGN)
INTEGRATION_FIGURES ?= doc/$(if $(filter rana_dms,$(DESIGN)),,$(DESIGN)_)integration_figures.rst
INTEGRATION_DEF ?= $(BUILD)/final/$(DESIGN).def
INTEGRATION_NETLIST ?= $(BUILD)/final/$(DESIGN).v

.PHONY: integration-figures
integration-figures:
	@mkdir -p $(INTEGRATION_OUT)
	python3 scripts/integration_figures.py --layout $(INTEGRATION_DEF) --netlist $(INTEGRATION_NETLIST) \
	  --signoff $(SIGNOFF_OUT) --config signoff/$(DESIGN).toml --power $(OWN_OUT)/power --power-log $(OWN_OUT)/power.log \
	  --pin-order $(INTEGRATION_PIN_ORDER) --commit $(LAYOUT_COMMIT) --openroad "$(OPENROAD)" --work $(INTEGRATION_OUT) \
	  --out $(INTEGRATION_FIGURES) 2>&1 | tee $(INTEGRATION_OUT)/figures.log
