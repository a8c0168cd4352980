# Figures of the integration notes

# Tables of doc/integration.rst, from the final layout, its sign-off outputs and the own power check
# LAYOUT_COMMIT names the commit that the final layout was built from. The script holds it to the final
# stage's recorded inputs and stops on any missing or stale input, leaving the committed tables as they are.
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
PIN_ORDER ?= doc/$(if $(filter rana_dms,$(DESIGN)),,$(DESIGN)_)pin_order.csv
INTEGRATION_OUT ?= build/integration/$(DESIGN)

.PHONY: integration-figures
integration-figures:
	@mkdir -p $(INTEGRATION_OUT)
	python3 scripts/integration_figures.py --layout $(BUILD)/final/$(DESIGN).def --netlist $(BUILD)/final/$(DESIGN).v \
	  --signoff $(SIGNOFF_OUT) --config signoff/$(DESIGN).toml --power $(OWN_OUT)/power --power-log $(OWN_OUT)/power.log \
	  --pin-order $(PIN_ORDER) --commit $(LAYOUT_COMMIT) --openroad "$(OPENROAD)" --work $(INTEGRATION_OUT) \
	  --out doc/integration_figures.rst 2>&1 | tee $(INTEGRATION_OUT)/figures.log
