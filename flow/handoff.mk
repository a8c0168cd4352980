# Hand-off views of rana_dms

HANDOFF := build/handoff
FINAL_DEF := $(BUILD)/final/$(DESIGN).def

# Pin order for the chip floorplan
# doc/pin_order.csv is committed; this rewrites it from the final layout.
.PHONY: pin-order
pin-order: $(FINAL_DB)
	python3 scripts/pin_order.py $(FINAL_DEF) doc/pin_order.csv
