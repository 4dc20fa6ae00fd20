#!/bin/bash
# Scan shift in Icarus through every chain: scan_shift_sim.sh [NETLIST CHAIN_LIST]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -ms "${1:-$root/build/flow/6_final.v}")
chain_list=$(realpath -ms "${2:-$root/build/flow/scan_chains.tsv}")
cd "$root"

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
out=${SCAN_SHIFT_DIR:-build/scan_shift}
mkdir -p "$out"

for file in "$netlist" "$chain_list"; do
  if [ ! -s "$file" ]; then
    echo "SCAN SHIFT FAIL $file is missing or empty"
    exit 1
  fi
done

# Flops per chain from the stitching stage's list. A lockup latch is open
# while its launching clock is low, so it passes the bit in the same cycle
# and adds no stage.
lengths=$(awk -F '\t' '
  NR == 1 {
    if ($0 != "chain\tposition\tinstance\tcell\tclock\tscan_in\tscan_out") {
      print "unexpected header: " $0 > "/dev/stderr"
      bad = 1
      exit 1
    }
    next
  }
  $4 ~ /^sg13g2_sdfrbp/ {
    if (flops[$1] == 0 && $6 != "line_data_i[" $1 "]") {
      print "chain " $1 " does not start at line_data_i[" $1 "]" > "/dev/stderr"
      bad = 1
      exit 1
    }
    flops[$1]++
    last[$1] = $7
    next
  }
  $4 == "sg13g2_dllrq_1" {
    next
  }
  {
    print "unexpected cell in the chain list: " $0 > "/dev/stderr"
    bad = 1
    exit 1
  }
  END {
    if (bad) {
      exit 1
    }
    if (length(flops) != 8) {
      print "the chain list holds " length(flops) " chains, not 8" > "/dev/stderr"
      exit 1
    }
    for (chain = 0; chain < 8; chain++) {
      if (flops[chain] == 0 || last[chain] != "cell_data_o[" chain "]") {
        print "chain " chain " is missing or does not end at cell_data_o[" chain "]" > "/dev/stderr"
        exit 1
      }
      printf "+length%d=%d ", chain, flops[chain]
    }
  }' "$chain_list") || { echo "SCAN SHIFT FAIL chain list $chain_list"; exit 1; }

# With zero delays, a flop behind more clock buffers than the flop before it
# can take that flop's new value, depending on the order in which Icarus
# evaluates the edge. Flop and latch outputs get 100 ps in a copy of the cell
# models, so every clock edge settles first.
sed -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/not (int_fwire_IQN, int_fwire_IQ);/not #0.1 (int_fwire_IQN, int_fwire_IQ);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"
if [ "$(grep -c '#0.1 (' "$out/sg13g2_stdcell.v")" -ne 21 ]; then
  echo "SCAN SHIFT FAIL the cell models no longer match the output delay edit"
  exit 1
fi

# Bond pads carry no logic and the kit has no model of them.
for pad in $(grep -o '^ *bondpad_[0-9a-z_]* ' "$netlist" | sort -u); do
  echo "module $pad (inout pad); endmodule"
done > "$out/bondpads.v"

sram=()
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  sram+=("$kit/sg13g2_sram/verilog/$macro.v")
done

echo "netlist $netlist"
echo "chain list $chain_list"
iverilog -g2012 -DFUNCTIONAL -o "$out/sim.vvp" -s scan_shift_tb \
  tb/scan_shift_tb.sv "$netlist" \
  "${sram[@]}" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$out/sg13g2_stdcell.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" \
  "$out/bondpads.v" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }

timeout 600 vvp -n "$out/sim.vvp" $lengths | tee "$out/sim.log"
grep -q "^SCAN SHIFT PASS" "$out/sim.log"
