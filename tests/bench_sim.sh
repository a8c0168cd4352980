#!/usr/bin/env bash
# Testbench runs in the four-state simulator

set -uo pipefail

# Stop on a missing input
if [[ -z "${SIMULATE:-}" ]]; then
  echo "bench sim: SIMULATE names no simulator"
  exit 1
fi

# Take the level from its design description, design.json unless DESIGN_JSON names another
# AGAINST_JSON builds that level's bench against another level's top and RTL, where a run must fail.
design=${DESIGN_JSON:-design.json}
against=${AGAINST_JSON:-$design}
for file in "$design" "$against"; do
  if [[ ! -f "$file" ]]; then
    echo "bench sim: $file is missing"
    exit 1
  fi
done
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"] + json.load(open(sys.argv[2]))["bench"]["files"]))' "$against" "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
mapfile -t defines < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1]))["bench"].get("defines", {}); d = dict(d, DMS_TOP=json.load(open(sys.argv[2]))["top"]) if d else d; print("\n".join(f"+define+{k}={v}" for k, v in d.items()))' "$design" "$against")
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
cross=0
if [[ "$against" != "$design" ]]; then
  cross=1
  echo "bench sim: the bench of $design against the top and RTL of $against, where some run must fail"
fi
if [[ ${#defines[@]} -eq 0 || -z "${defines[0]}" ]]; then
  echo "bench sim: $design gives the bench no defines, so the bench has no level"
  exit 1
fi
echo "bench sim: level from $design, ${defines[*]}"

# The pixel clock's period from the design description, or PERIOD_NS where a run at another period is asked for
period=${PERIOD_NS:-$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")}
echo "bench sim: clk_pix period $period ns"
for file in $MODELS "${sources[@]}"; do
  if [[ ! -f "$file" ]]; then
    echo "bench sim: $file is missing"
    exit 1
  fi
done
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "bench sim: $design lists no runs"
  exit 1
fi
mkdir -p "$OUT"
list="$OUT/files.f"
realpath $MODELS "${sources[@]}" > "$list"

# Run each entry of the bench's plusargs and keep its verdict
# A run that never started the bench (a build error) counts apart from one that the bench failed.
failed=0
unbuilt=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log="$OUT/$name.log"
  echo "bench sim: $run"
  # shellcheck disable=SC2086
  $SIMULATE "${defines[@]}" -f "$list" --top "$bench_top" $run +period_ns=$period > "$log" 2>&1
  status=$?
  if [[ $status -eq 0 ]] && [[ "$(tail -n 1 "$log")" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    echo "bench sim: $run PASS, $(grep -o '[0-9]* output beats checked' "$log")"
  elif ! grep -q '^\[ *[0-9.]* ns\] test ' "$log"; then
    echo "bench sim: $run did not start (simulator exit $status, log $log)"
    unbuilt=1
  else
    echo "bench sim: $run FAIL (simulator exit $status, log $log), first failure:"
    { grep -m 1 'FAIL' "$log" || grep -m 1 -i 'error' "$log"; } | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

# Judge a build against another level by its failing runs
if [[ $cross -ne 0 ]]; then
  if [[ $unbuilt -ne 0 ]]; then
    echo "bench sim: FAIL, a run against $against did not start, so the bench was not seen to fail"
    exit 1
  fi
  if [[ $failed -eq 0 ]]; then
    echo "bench sim: FAIL, every run passed against $against"
    exit 1
  fi
  echo "bench sim: PASS, $failed of ${#runs[@]} runs failed against $against, as they must"
  exit 0
fi
if [[ $failed -ne 0 || $unbuilt -ne 0 ]]; then
  echo "bench sim: FAIL"
  exit 1
fi
echo "bench sim: PASS"
