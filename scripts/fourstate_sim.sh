#!/bin/bash
# Four-state simulation in Icarus of the RTL, or of a netlist given as $1
set -euo pipefail
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=build/fourstate
mkdir -p "$out"

# Bond pads carry no logic and the kit has no model of them.
: > "$out/bondpads.v"
if [ $# -ge 1 ]; then
  design=("$1")
  for pad in $(grep -o '^ *bondpad_[0-9a-z_]* ' "$1" | sort -u); do
    printf 'module %s (inout pad);\nendmodule\n' "$pad"
  done > "$out/bondpads.v"
else
  design=($(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
fi

sram=()
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  sram+=("$kit/sg13g2_sram/verilog/$macro.v")
done

iverilog -g2012 -DFUNCTIONAL -o "$out/sim.vvp" -s fourstate_tb \
  "${design[@]}" tb/fourstate_tb.sv "$out/bondpads.v" \
  "${sram[@]}" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" 2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }

vvp -n "$out/sim.vvp" | tee "$out/sim.log"
# vvp reports $finish after the bench's own verdict
grep -qx "FOURSTATE PASS" "$out/sim.log" && ! grep -q "FOURSTATE FAIL" "$out/sim.log"
