# Figures of the integration notes

# Tables of doc/integration.rst, from the final layout, its sign-off outputs and the own power check
# LAYOUT_COMMIT names the commit that the final layout was built from. The script holds it to the final
# stage's recorded inputs and stops on any missing or stale input, leaving the committed tables as they are.
# Release 1.5's figures come from the change's layout: INTEGRATION_STAGE=build/rana_dms_eco/final,
# INTEGRATION_CONFIG=signoff/rana_dms_eco.toml, with its SIGNOFF_OUT and OWN_OUT, and ECO_TABLE naming the
# change's table, whose taken flops are functional flops on the chains.
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
PIN_ORDER ?= doc/pin_order.csv
INTEGRATION_OUT ?= build/integration
INTEGRATION_STAGE ?= $(BUILD)/final
INTEGRATION_CONFIG ?= signoff/$(DESIGN).toml

.PHONY: integration-figures
integration-figures:
	@mkdir -p $(INTEGRATION_OUT)
	ECO_TABLE=$(ECO_TABLE) python3 scripts/integration_figures.py --layout $(INTEGRATION_STAGE)/$(DESIGN).def \
	  --netlist $(INTEGRATION_STAGE)/$(DESIGN).v \
	  --signoff $(SIGNOFF_OUT) --config $(INTEGRATION_CONFIG) --power $(OWN_OUT)/power --power-log $(OWN_OUT)/power.log \
	  --pin-order $(PIN_ORDER) --commit $(LAYOUT_COMMIT) --openroad "$(OPENROAD)" --work $(INTEGRATION_OUT) \
	  --out doc/integration_figures.rst 2>&1 | tee $(INTEGRATION_OUT)/figures.log
