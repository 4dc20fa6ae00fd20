#!/bin/bash
# Four-state simulation in Icarus of the RTL, or of a netlist given as $1
set -euo pipefail
cd "$(dirname "$0")/.."

source scripts/gate_sim.sh

out=build/fourstate
mkdir -p "$out"

if [ $# -ge 1 ]; then
  design=("$1")
  bondpad_models "$1" "$out"
else
  design=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
  : > "$out/bondpads.v"
fi

# The kit's cell models as they are, without the output delays of the scan
# and BIST simulations.
icarus_compile "$out" fourstate_tb "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "${design[@]}" tb/fourstate_tb.sv "$out/bondpads.v" || exit 1

vvp -n "$out/sim.vvp" | tee "$out/sim.log"
# vvp reports $finish after the bench's own verdict, and a failed
# assertion of the RTL only as an ERROR line
grep -qx "FOURSTATE PASS" "$out/sim.log" && ! grep -q "FOURSTATE FAIL" "$out/sim.log" \
  && ! grep -q "^ERROR" "$out/sim.log"
