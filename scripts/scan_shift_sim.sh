#!/bin/bash
# Scan shift in Icarus through every chain: scan_shift_sim.sh [NETLIST CHAIN_LIST]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -ms "${1:-$root/build/flow/6_final.v}")
chain_list=$(realpath -ms "${2:-$root/build/flow/scan_chains.tsv}")
cd "$root"

source scripts/gate_sim.sh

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

delayed_cell_models "$out" || {
  echo "SCAN SHIFT FAIL the cell models no longer match the output delay edit"
  exit 1
}
bondpad_models "$netlist" "$out"

echo "netlist $netlist"
echo "chain list $chain_list"
icarus_compile "$out" scan_shift_tb "$out/sg13g2_stdcell.v" tb/scan_shift_tb.sv "$netlist" "$out/bondpads.v" || exit 1

timeout 600 vvp -n "$out/sim.vvp" $lengths | tee "$out/sim.log"
grep -q "^SCAN SHIFT PASS" "$out/sim.log"
