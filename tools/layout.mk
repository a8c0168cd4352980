# Options of the layout tool that the flow passes through

# Seed of the global placement's random choices
# 1 is the placer's own default, with which the committed layout was built. Another seed gives another
# placement of the same netlist, for example to show that a setting does not rest on one draw. The
# placement stage is redone when the options change.
PLACE_SEED := 1
export PLACE_OPTIONS := -random_seed $(PLACE_SEED)
