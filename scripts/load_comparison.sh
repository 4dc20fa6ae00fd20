#!/bin/bash
# Power of the BIST run, the workload run and scan shift on the final database, heaviest first
set -euo pipefail
cd "$(dirname "$0")/.."

flow=${FLOW_DIR:-build/flow}
database=${PHYSICAL_ODB:-$flow/6_final.odb}
out=${LOADS_DIR:-build/loads}
mkdir -p "$out"

LOADS_DIR=$out scripts/load_activity.sh "$flow/6_final.v"
for load in bist workload shift; do
  make --no-print-directory load-power LOAD=$load FLOW_DIR="$flow" PHYSICAL_ODB="$database" LOADS_DIR="$out" \
    > "$out/$load.power.log" 2>&1 || { tail -20 "$out/$load.power.log"; exit 1; }
done

# The sign-off power run must count only cycles in which BIST runs.
read -r bist_start bist_end < <(awk '$1 == "WINDOW" && $2 == "bist" {print $3, $4}' "$out/bist.log")
read -r from_ns to_ns < <(python3 -c '
import tomllib
power = tomllib.load(open("signoff/crossbill_upc.toml", "rb"))["power"]
print(power["from_ns"], power["to_ns"])')
if awk -v a="$bist_start" -v b="$bist_end" -v from="$from_ns" -v to="$to_ns" 'BEGIN {exit !(from >= a && to <= b)}'; then
  echo "PASS sign-off power window $from_ns to $to_ns ns lies within BIST, $bist_start to $bist_end ns"
else
  echo "FAIL sign-off power window $from_ns to $to_ns ns is not within BIST, $bist_start to $bist_end ns"
  exit 1
fi

# Loads are ranked by the power that the core grid carries, pads left out.
printf "%-9s %-6s %9s %9s %9s %9s %9s %9s %9s  %s\n" load mode "core mW" "total" internal switching leakage macro pad activity
sort -t$'\t' -k3,3 -g -r "$out"/{bist,workload,shift}.power | tee "$out/loads.tsv" \
  | awk -F'\t' '{printf "%-9s %-6s %9.2f %9.2f %9.2f %9.2f %9.3f %9.2f %9.2f  %s\n", $1, $2, $3, $4, $5, $6, $7, $8, $9, $10}'
heaviest=$(head -1 "$out/loads.tsv" | cut -f1)
if [ "$heaviest" != bist ]; then
  echo "FAIL the heaviest load is $heaviest, not the BIST run that sign-off takes"
  exit 1
fi
echo "PASS the BIST run is the heaviest load"
