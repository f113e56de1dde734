#!/bin/bash
# ============================================================================
# run.sh : build and check the Murphi protocol models
# ============================================================================
set -u

here="$(cd "$(dirname "$0")" && pwd)"
out="${1:-$here/../../build/murphi}"
mkdir -p "$out"
out="$(cd "$out" && pwd)"

for tool in rumur cc timeout; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

# Runs
# Each line: name, model, expected outcome, settings. The outcome is "pass"
# or the text of the property that the run must break. A run that breaks a
# property on purpose keeps a known counterexample from coming back unseen.
F_MSG="FIX_OWED_FIRST=true FIX_FENCE_DUE=true"
F_PIPE="TIMER_PARTNER_FIRST=true DUE_ON_ADVANCE=true"
runs=(
  "m1_no_fault|messages|pass|MAX_FAULTS=0 MAX_FENCES=1 MAX_RELEASES=1"
  "m2_single_fault|messages|pass|MAX_FAULTS=1"
  "m3_single_fault_fence|messages|duplicate response|MAX_FAULTS=1 MAX_FENCES=1 MAX_RELEASES=1"
  "m4_single_fault_fence_owed_first|messages|invariant \"no lost response\" failed|MAX_FAULTS=1 MAX_FENCES=1 MAX_RELEASES=1 FIX_OWED_FIRST=true"
  "m5_single_fault_fence_fixed|messages|pass|MAX_FAULTS=1 MAX_FENCES=1 MAX_RELEASES=1 $F_MSG"
  "m6_no_fault_release_in_flight|messages|duplicate response|MAX_FAULTS=0 MAX_FENCES=1 MAX_RELEASES=1 RELEASE_IN_FLIGHT=true CHECK_DIVERGENCE=false $F_MSG"
  "m7_double_fault_lost|messages|invariant \"no lost response\" failed|MAX_FAULTS=2 $F_MSG"
  "m8_double_fault_divergence|messages|invariant \"no divergence\" failed|MAX_FAULTS=2 CHECK_LOST=false $F_MSG"
  "m9_double_fault_duplicate|messages|duplicate response|MAX_FAULTS=2 CHECK_LOST=false CHECK_DIVERGENCE=false $F_MSG"
  "m10_double_fault_data|messages|data differs from the transaction|MAX_FAULTS=2 CHECK_LOST=false CHECK_DIVERGENCE=false CHECK_DUPLICATE=false $F_MSG"
  "m11_fence_lag|messages|output after divergence|MAX_FAULTS=2 CHECK_LOST=false CHECK_DIVERGENCE=false CHECK_DUPLICATE=false FENCE_LAG=true $F_MSG"
  "p1_window2_skew1|pipeline|lone send of a partner within the window|WINDOW=2 SKEW=1"
  "p2_window1_skew1_partner_first|pipeline|lone send of a partner within the window|WINDOW=1 SKEW=1 TIMER_PARTNER_FIRST=true"
  "p3_window0_skew0|pipeline|pass|WINDOW=0 SKEW=0 $F_PIPE"
  "p4_window1_skew1|pipeline|pass|WINDOW=1 SKEW=1 $F_PIPE"
  "p5_window2_skew1|pipeline|pass|WINDOW=2 SKEW=1 $F_PIPE"
  "p6_window2_skew2|pipeline|pass|WINDOW=2 SKEW=2 $F_PIPE"
  "p7_window3_skew3|pipeline|pass|WINDOW=3 SKEW=3 $F_PIPE"
  "p8_window2_skew1_tags8|pipeline|pass|TAGS=8 WINDOW=2 SKEW=1 $F_PIPE"
  "p9_window2_skew1_room_stops_all|pipeline|pass|WINDOW=2 SKEW=1 NO_ROOM_STOPS_ALL=true $F_PIPE"
  "p10_both_skids_full|pipeline|invariant \"both skids never full\" failed|WINDOW=2 SKEW=1 NO_ROOM_STOPS_ALL=true WITNESS_FULL_SKIDS=true $F_PIPE"
  "p11_window2_skew3_no_stall|pipeline|lone send of a partner within the window|WINDOW=2 SKEW=3 ALWAYS_READY=true $F_PIPE"
  "p12_window2_skew3_late|pipeline|pass|WINDOW=2 SKEW=3 LATE_ALLOWED=true $F_PIPE"
  "p13_window1_skew2_late|pipeline|pass|WINDOW=1 SKEW=2 LATE_ALLOWED=true $F_PIPE"
)

failures=0
printf '%-36s %-10s %-10s %8s %6s\n' "run" "expected" "result" "states" "time"

for line in "${runs[@]}"; do
  IFS='|' read -r name model expected settings <<< "$line"
  source_file="$out/$name.m"
  cp "$here/$model.m" "$source_file"

  # Settings
  for setting in $settings; do
    key="${setting%%=*}"
    value="${setting#*=}"
    grep -q "^  $key : " "$source_file" || { echo "$name: unknown setting $key"; exit 1; }
    sed -i "s/^  $key : .*;/  $key : $value;/" "$source_file"
  done

  # Build
  # A run that must break a property uses one thread, so that the shortest
  # counterexample is found and the trace is the same on every run.
  threads=2
  [ "$expected" != "pass" ] && threads=1
  if ! rumur --threads "$threads" --deadlock-detection stuck --counterexample-trace full \
         --output "$out/$name.c" "$source_file" > "$out/$name.rumur.log" 2>&1; then
    echo "$name: rumur failed"
    failures=$((failures + 1))
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    echo "$name: compile failed"
    failures=$((failures + 1))
    continue
  fi

  # Check
  start=$(date +%s)
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -oE '^[[:space:]]*[0-9]+ states' "$out/$name.log" | tail -1 | tr -dc '0-9')

  if [ "$status" -eq 124 ]; then
    result="timeout"
  elif [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    result="pass"
  elif grep -qF "$expected" "$out/$name.log" && [ "$expected" != "pass" ]; then
    result="expected"
  else
    result="fail"
  fi

  if [ "$result" = "pass" ] && [ "$expected" = "pass" ]; then
    verdict="pass"
  elif [ "$result" = "expected" ]; then
    verdict="trace"
  else
    verdict="FAIL"
    failures=$((failures + 1))
  fi
  short_expected="pass"
  [ "$expected" != "pass" ] && short_expected="trace"
  printf '%-36s %-10s %-10s %8s %5ss\n' "$name" "$short_expected" "$verdict" "${states:-?}" "$seconds"
done

if [ "$failures" -ne 0 ]; then
  echo "MODELS FAILED: $failures"
  exit 1
fi
echo "MODELS PASS"
