#!/bin/bash
# Power of the BIST run, the workload run and scan shift on the final database, heaviest first; --cases runs the checks on bad inputs
set -euo pipefail
cd "$(dirname "$0")/.."

flow=${FLOW_DIR:-build/flow}
database=${PHYSICAL_ODB:-$flow/6_final.odb}
out=${LOADS_DIR:-build/loads}

# The sign-off power run must count only cycles in which BIST runs.
check_window() {
  local bist_start bist_end from_ns to_ns
  read -r bist_start bist_end < <(awk '$1 == "WINDOW" && $2 == "bist" {print $3, $4}' "$out/bist.log")
  read -r from_ns to_ns < <(python3 -c '
import sys, tomllib
power = tomllib.load(open(sys.argv[1], "rb"))["power"]
print(power["from_ns"], power["to_ns"])' "$1")
  if [ -z "${bist_start:-}" ] || [ -z "${from_ns:-}" ]; then
    echo "FAIL no BIST window in $out/bist.log or no power window in $1"
    return 1
  fi
  if awk -v a="$bist_start" -v b="$bist_end" -v from="$from_ns" -v to="$to_ns" 'BEGIN {exit !(from >= a && to <= b)}'; then
    echo "PASS sign-off power window $from_ns to $to_ns ns lies within BIST, $bist_start to $bist_end ns"
  else
    echo "FAIL sign-off power window $from_ns to $to_ns ns is not within BIST, $bist_start to $bist_end ns"
    return 1
  fi
}

# Sign-off must judge the drop at 1.25 times the heaviest load's core
# power, which the comparison gives, and its own figure leaves the pads out.
check_factor() {
  local heaviest judged
  heaviest=$(awk -F'\t' 'NR == 1 {print $3}' "$out/loads.tsv")
  judged=$(python3 -c '
import json, sys
figures = json.load(open(sys.argv[1]))["figures"]
print(figures["power_mw"] - figures["pad_power_mw"])' "$1")
  if [ -z "${heaviest:-}" ] || [ -z "${judged:-}" ]; then
    echo "FAIL no heaviest load in $out/loads.tsv or no power figures in $1"
    return 1
  fi
  if awk -v heaviest="$heaviest" -v judged="$judged" 'BEGIN {exit !(judged >= 1.25 * heaviest)}'; then
    printf "PASS sign-off judges the drop at %.2f mW of core power, 1.25 times %.2f mW is %.2f\n" \
      "$judged" "$heaviest" "$(awk -v p="$heaviest" 'BEGIN {print 1.25 * p}')"
  else
    printf "FAIL sign-off judges the drop at %.2f mW of core power, under 1.25 times %.2f mW (%.2f)\n" \
      "$judged" "$heaviest" "$(awk -v p="$heaviest" 'BEGIN {print 1.25 * p}')"
    return 1
  fi
}

# Loads are ranked by the power that the core grid carries, pads left out.
rank_loads() {
  local table=$1
  shift
  printf "%-9s %-6s %9s %9s %9s %9s %9s %9s %9s  %s\n" load mode "core mW" "total" internal switching leakage macro pad activity
  sort -t$'\t' -k3,3 -g -r "$@" | tee "$table" \
    | awk -F'\t' '{printf "%-9s %-6s %9.2f %9.2f %9.2f %9.2f %9.3f %9.2f %9.2f  %s\n", $1, $2, $3, $4, $5, $6, $7, $8, $9, $10}'
  local heaviest
  heaviest=$(head -1 "$table" | cut -f1)
  if [ "$heaviest" != bist ]; then
    echo "FAIL the heaviest load is $heaviest, not the BIST run that sign-off takes"
    return 1
  fi
  echo "PASS the BIST run is the heaviest load"
}

# Each check once on its bad input in tests/cases, after a full run,
# whose BIST window the window check takes
if [ "${1:-}" = --cases ]; then
  [ -s "$out/bist.log" ] || { echo "no $out/bist.log: run the comparison first"; exit 1; }
  cases=$out/cases
  mkdir -p "$cases"
  status=0
  run_case() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "$cases/$name.log" 2>&1; then
      echo "the check passes on $name"
      status=1
    fi
    grep -E "^(FAIL|Error|REPLAY output)|differs" "$cases/$name.log" || { echo "no failure line in $cases/$name.log"; status=1; }
  }
  run_case loads_replay_flipped env LOADS_DIR="$out" scripts/load_activity.sh --replay cases/loads_replay_flipped \
    tests/cases/loads_replay_flipped 2000 3000
  run_case loads_few_pins make --no-print-directory load-power LOAD=shift FLOW_DIR="$flow" PHYSICAL_ODB="$database" \
    LOADS_DIR="$cases" LOAD_VCD="$PWD/tests/cases/loads_few_pins.vcd"
  run_case loads_window_shifted check_window tests/cases/loads_window_shifted.toml
  run_case loads_shift_heaviest rank_loads "$cases/loads.tsv" tests/cases/loads_shift_heaviest.tsv
  run_case loads_factor_short check_factor tests/cases/loads_factor_short.json
  exit $status
fi

mkdir -p "$out"
LOADS_DIR=$out scripts/load_activity.sh "$flow/6_final.v" "$flow/scan_chains.tsv"

# one thread each, three at once
declare -A jobs
for load in bist workload shift; do
  make --no-print-directory load-power LOAD=$load FLOW_DIR="$flow" PHYSICAL_ODB="$database" LOADS_DIR="$out" NUM_CORES=1 \
    > "$out/$load.power.log" 2>&1 &
  jobs[$load]=$!
done
status=0
for load in bist workload shift; do
  wait "${jobs[$load]}" || { echo "$load power failed"; tail -20 "$out/$load.power.log"; status=1; }
done
[ $status = 0 ] || exit 1

check_window signoff/crossbill_upc.toml
rank_loads "$out/loads.tsv" "$out"/{bist,workload,shift}.power
check_factor "${SIGNOFF_OUT:-build/signoff/crossbill_upc}/report.json"
