#!/usr/bin/env bash
# Memory BIST check

set -uo pipefail
bench=(tests/bist/bist_pkg.sv tests/bist/sram_access_counter.sv tests/bist/bist_tb.sv)

# Stop on a missing input
if [[ -z "${SIMULATE:-}" ]]; then
  echo "bist check: SIMULATE names no simulator"
  exit 1
fi
if [[ ! "${ID_VALUE:-}" =~ ^[0-9A-Fa-f]{8}$ ]]; then
  echo "bist check: ID_VALUE gives no 32-bit ID value in hex"
  exit 1
fi

# The pixel clock's period from the level's design description, as every run of the bench takes it
design=${DESIGN_JSON:-design.json}
if [[ ! -f "$design" ]]; then
  echo "bist check: $design is missing"
  exit 1
fi
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
echo "bist check: level from $design, clk_pix period $period ns, ${LEVEL_DEFINES:-no level defines}"
if [[ -z "${LEVEL_DEFINES:-}" ]]; then
  echo "bist check: LEVEL_DEFINES gives the bench no level"
  exit 1
fi
for file in "$NETLIST" $MODELS "${bench[@]}"; do
  if [[ ! -f "$file" ]]; then
    echo "bist check: $file is missing"
    exit 1
  fi
done
mkdir -p "$OUT"

# Run the march through the register port
list="$OUT/files.f"
log="$OUT/simulation.log"
realpath $MODELS "$NETLIST" "${bench[@]}" > "$list"
echo "bist check: simulating $NETLIST"
$SIMULATE $LEVEL_DEFINES -f "$list" --top bist_tb +period_ns=$period +id_value=$ID_VALUE 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Pass only on a clean exit and the bench's own verdict
if [[ $status -eq 0 ]] && grep -qx "bist check: PASS" "$log"; then
  echo "bist check: PASS"
  exit 0
fi
echo "bist check: FAIL (simulator exit $status, log $log)"
exit 1
