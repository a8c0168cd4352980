#!/usr/bin/env bash
# Testbench runs in the four-state simulator

set -uo pipefail

# Stop on a missing input
if [[ -z "${SIMULATE:-}" ]]; then
  echo "bench sim: SIMULATE names no simulator"
  exit 1
fi
mapfile -t sources < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
# The pixel clock's period from design.json, or PERIOD_NS where a run at another period is asked for
period=${PERIOD_NS:-$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')}
echo "bench sim: clk_pix period $period ns"
for file in $MODELS "${sources[@]}"; do
  if [[ ! -f "$file" ]]; then
    echo "bench sim: $file is missing"
    exit 1
  fi
done
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "bench sim: design.json lists no runs"
  exit 1
fi
mkdir -p "$OUT"
list="$OUT/files.f"
realpath $MODELS "${sources[@]}" > "$list"

# Run each entry of the bench's plusargs and keep its verdict
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log="$OUT/$name.log"
  echo "bench sim: $run"
  # shellcheck disable=SC2086
  $SIMULATE -f "$list" --top rana_dms_tb $run +period_ns=$period > "$log" 2>&1
  status=$?
  if [[ $status -eq 0 ]] && [[ "$(tail -n 1 "$log")" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    echo "bench sim: $run PASS, $(grep -o '[0-9]* output beats checked' "$log")"
  else
    echo "bench sim: $run FAIL (simulator exit $status, log $log)"
    failed=1
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "bench sim: FAIL"
  exit 1
fi
echo "bench sim: PASS"
