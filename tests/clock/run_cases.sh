#!/usr/bin/env bash
# Checks on bad clock tree copies

set -u
: "${MAKE:?MAKE names no make}" "${STAGE:?STAGE names no layout folder}" "${OUT:?OUT names no folder}"
: "${CASES:?CASES names no case}" "${OPENROAD:?OPENROAD names no layout tool}" "${DESIGN:?DESIGN names no level}"

# Require the unchanged copy first, since a failure on a bad copy proves nothing unless its check passes there
if [[ " $CASES " != " unchanged "* ]]; then
  echo "clock tests: FAIL, the cases must begin with unchanged, the control"
  exit 1
fi
if [[ ! -s $STAGE/$DESIGN.def ]]; then
  echo "clock tests: FAIL, $STAGE/$DESIGN.def is missing"
  exit 1
fi
mkdir -p "$OUT"
summary=$OUT/summary.txt
: > "$summary"
problems=0

# Run one check on a copy, once, and give its exit status
run_check() {
  local check=$1 folder=$2 modes=$3
  local log=$folder/$check.log
  local settings=(OWN_STAGE="$folder" OWN_OUT="$folder/own" SIGNOFF_OUT="$folder/no_signoff")
  echo "clock tests: $(basename "$folder"): running the $check check"
  # The clock check judges its structure alone, since a copy has no extraction
  case $check in
    gating) $MAKE --no-print-directory gating-check "${settings[@]}" > "$log" 2>&1 ;;
    spare) $MAKE --no-print-directory spare-check "${settings[@]}" > "$log" 2>&1 ;;
    clock) $MAKE --no-print-directory clock-check "${settings[@]}" MODES="$modes" CLOCK_CHECK_PARTS=structure > "$log" 2>&1 ;;
    scan) $MAKE --no-print-directory scan-check CHECK_NETLIST="$folder/$DESIGN.v" CHECK_OUT="$folder/checks" > "$log" 2>&1 ;;
    *) echo "no check named $check" > "$log"; return 2 ;;
  esac
}

# Record one verdict
verdict() {
  echo "clock tests: $1"
  echo "$1" >> "$summary"
}

for case in $CASES; do
  folder=$OUT/$case
  rm -rf "$folder"
  mkdir -p "$folder"

  # Write the copy
  echo "clock tests: $DESIGN $case: writing the copy"
  if ! CASE=$case CHECK_DEF=$STAGE/$DESIGN.def OUT=$OUT $OPENROAD tests/clock/bad_layouts.tcl > "$folder/copy.log" 2>&1 ||
     [[ ! -s $folder/$DESIGN.def || ! -s $folder/expect.txt ]]; then
    verdict "$case: FAIL, the copy was not written (see $folder/copy.log)"
    tail -3 "$folder/copy.log"
    problems=$((problems + 1))
    continue
  fi
  sed 's/^/clock tests:   /' "$folder/edit.txt"

  # Run each check that the case names once, all three modes for the control and one for a bad copy
  modes="func_full"
  [[ $case == unchanged ]] && modes="func_full func_binned scan_shift"
  declare -A status=()
  while IFS=$'\t' read -r check pattern; do
    [[ -z $check ]] && continue
    if [[ -z ${status[$check]+set} ]]; then
      run_check "$check" "$folder" "$modes"
      status[$check]=$?
    fi
    log=$folder/$check.log
    if [[ $pattern == pass ]]; then
      if [[ ${status[$check]} -eq 0 ]]; then
        verdict "$case: $check passes, as it must on the unchanged copy"
      else
        verdict "$case: FAIL, $check fails on the unchanged copy (exit ${status[$check]}, see $log)"
        grep -E "FAIL|Error" "$log" | head -5
        problems=$((problems + 1))
      fi
    elif [[ ${status[$check]} -eq 0 ]]; then
      verdict "$case: FAIL, $check passes on the bad copy (see $log)"
      problems=$((problems + 1))
    elif line=$(grep -m1 -E -- "$pattern" "$log"); then
      # The finding must come from the edit, so the unchanged copy's log may not hold it
      if grep -q -E -- "$pattern" "$OUT/unchanged/$check.log" 2>/dev/null; then
        verdict "$case: FAIL, $check finds '$pattern' in the unchanged copy too"
        problems=$((problems + 1))
      else
        verdict "$case: $check fails as expected: ${line#check: }"
      fi
    else
      verdict "$case: FAIL, $check fails (exit ${status[$check]}) but its log holds no line like '$pattern' (see $log)"
      grep -E "FAIL|Error" "$log" | head -5
      problems=$((problems + 1))
    fi
  done < "$folder/expect.txt"
  unset status
done

if [[ $problems -gt 0 ]]; then
  echo "clock tests: FAIL, $problems problems (summary in $summary)"
  exit 1
fi
echo "clock tests: PASS, every check passes on the unchanged copy and fails on each bad one as expected"
