# Tool commands

# Threads for every tool run; results repeat exactly at a fixed count
THREADS := 8

# Synthesis
SYNTH := gatesyn

# Placement, routing and the layout's own timing
PNR := laypnr -exit -no_splash -threads $(THREADS)

# Equivalence
EQUIV := eqcheck

# Simulation
SIM := poppy

# Sign-off
SIGNOFF := signoff

# Pictures and DEF reading, with the open tools
OPENROAD_EXE := openroad
OPENROAD := $(OPENROAD_EXE) -exit -no_splash -threads $(THREADS)

