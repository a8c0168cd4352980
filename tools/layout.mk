# Layout tool options

# Seed of the global placement's random choices
# 1 is the placer's own default, with which the committed layout was built. Another seed gives another
# placement of the same netlist, for example to show that a setting does not rest on one draw. The
# placement stage is redone when the options change.
PLACE_SEED := 1
export PLACE_OPTIONS := -random_seed $(PLACE_SEED)

# Hold repair
# The layout tool's hold repair pads, by default, ends that already meet the margin, so that some slack is
# kept in hand. On the release 1.0 layout that took the ECO from 6 buffers to 1,069 at a margin of 0.06 ns.
# The flow sets its margins where they are measured, so only ends that miss them are padded, and each is
# aimed at the margin itself.
export HOLD_REPAIR_OPTIONS := -hold_missed_only -hold_beyond 0
