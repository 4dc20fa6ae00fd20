#!/bin/bash
# Memory BIST through the TAP on a netlist in Icarus: bist_sim.sh [NETLIST [PLUSARGS...]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -ms "${1:-$root/build/flow/6_final.v}")
shift $(( $# > 0 ? 1 : 0 ))
cd "$root"

source scripts/gate_sim.sh

out=${BIST_SIM_DIR:-build/bist_sim}
mkdir -p "$out"

for file in "$netlist" tb/tap_values.svh; do
  if [ ! -s "$file" ]; then
    echo "BIST SIM FAIL $file is missing or empty"
    exit 1
  fi
done

delayed_cell_models "$out" || {
  echo "BIST SIM FAIL the cell models no longer match the output delay edit"
  exit 1
}
bondpad_models "$netlist" "$out"

echo "netlist $netlist"
icarus_compile "$out" bist_tb "$out/sg13g2_stdcell.v" tb/bist_tb.sv "$netlist" "$out/bondpads.v" \
  || { echo "BIST SIM FAIL compile"; exit 1; }

start=$(date +%s)
timeout 3600 vvp -n "$out/sim.vvp" "$@" | tee "$out/sim.log"
echo "wall time $(( $(date +%s) - start )) s" | tee -a "$out/sim.log"
grep -q "^BIST SIM PASS" "$out/sim.log" && ! grep -q "^BIST SIM FAIL" "$out/sim.log"
