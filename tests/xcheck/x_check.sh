#!/usr/bin/env bash
# Four-state reset check

set -uo pipefail
bench=(tests/xcheck/xcheck_pkg.sv tests/xcheck/sram_pin_probe.sv tests/xcheck/xcheck_tb.sv)

# Stop on a missing input
if [[ -z "${SIMULATE:-}" ]]; then
  echo "x check: SIMULATE names no simulator"
  exit 1
fi
if [[ ! "${ID_VALUE:-}" =~ ^[0-9A-Fa-f]{8}$ ]]; then
  echo "x check: ID_VALUE gives no 32-bit ID value in hex"
  exit 1
fi

# The pixel clock's period from the level's design description, as every run of the bench takes it
design=${DESIGN_JSON:-design.json}
if [[ ! -f "$design" ]]; then
  echo "x check: $design is missing"
  exit 1
fi
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
echo "x check: level from $design, clk_pix period $period ns, ${LEVEL_DEFINES:-no level defines}"
if [[ -z "${LEVEL_DEFINES:-}" ]]; then
  echo "x check: LEVEL_DEFINES gives the bench no level"
  exit 1
fi
for file in "$NETLIST" $MODELS $RTL "${bench[@]}"; do
  if [[ ! -f "$file" ]]; then
    echo "x check: $file is missing"
    exit 1
  fi
done
mkdir -p "$OUT"

# Simulate one design and keep its verdict
failed=0
check() {
  local name=$1
  shift
  local list="$OUT/$name.f"
  local log="$OUT/$name.log"
  realpath $MODELS "$@" "${bench[@]}" > "$list"
  echo "x check: simulating the $name"
  $SIMULATE $LEVEL_DEFINES -f "$list" --top xcheck_tb +period_ns=$period +id_value=$ID_VALUE 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  if [[ $status -eq 0 ]] && grep -qx "x check: PASS" "$log"; then
    echo "x check: $name PASS"
  else
    echo "x check: $name FAIL (simulator exit $status, log $log)"
    failed=1
  fi
}

check netlist "$NETLIST"
check rtl $RTL

if [[ $failed -ne 0 ]]; then
  echo "x check: FAIL"
  exit 1
fi
echo "x check: PASS"
