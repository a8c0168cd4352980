#!/bin/bash
# Netlist simulation for the power check
set -uo pipefail

# Arguments: LOG FILE_LIST PLUSARGS...
log=$1
list=$2
shift 2

# Run the power top from X with the kit's cell models and no timing
# With -nospecify the models' delayed copies of their inputs follow the inputs, so the clock gates pass the
# clock without a timing annotation.
echo "power simulation: poppy sim, $(basename "$log")"
poppy sim -f "$list" --top rana_dms_power_top --threads "${SIM_THREADS:-2}" -nospecify "$@" > "$log" 2>&1
status=$?
echo "power simulation: poppy exited with $status"
exit $status
