#!/bin/bash
# Switching activity of the BIST and workload runs on the final netlist, over each run's load window
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/6_final.v}
out=${LOADS_DIR:-build/loads}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
[ -f "$netlist" ] || { echo "missing netlist $netlist"; exit 1; }

# cell models
# Verilator takes no specify block, and the kit's models feed their
# logic through the delayed copies of the inputs that only timing checks
# drive, so the cells are built from their Liberty functions. The clock
# gates have a state table there, which Yosys does not read, and the
# bond pads have no model at all.
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v"
cat > "$out/more_cells.v" <<'EOF'
module bondpad_70x70 (inout pad);
endmodule

module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (output GCLK, input GATE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
EOF

# BIST runs on all macros at once, so one macro's BIST_EN marks it.
macro=$(grep -m1 -oE '^ *RM_IHPSG13_\w+ +\\\S+ ' "$netlist" | awk '{print $2}') \
  || { echo "no SRAM macro in $netlist"; exit 1; }

# The wrapper prints the BIST window and the bench's throughput window,
# and traces the design from time zero up to stop_ns.
cat > "$out/load_trace.sv" <<EOF
\`timescale 1ns / 1ps
module load_trace;
  crossbill_upc_tb bench ();

  realtime bist_start = -1.0;
  realtime bist_end = -1.0;
  always @(posedge bench.dut.$macro .A_BIST_EN) if (bist_start < 0) bist_start = \$realtime;
  always @(negedge bench.dut.$macro .A_BIST_EN) bist_end = \$realtime;

  final begin
    \$display("WINDOW bist %0.3f %0.3f", bist_start, bist_end);
    if (bench.delivered > bench.parameter_word(1)) begin
      \$display("WINDOW workload %0.3f %0.3f", bench.delivered_time[bench.parameter_word(0)],
                bench.delivered_time[bench.parameter_word(1)]);
    end
  end

  string file_name;
  real stop_ns;
  initial begin
    if (\$value\$plusargs("trace=%s", file_name)) begin
      \$dumpfile(file_name);
      \$dumpvars(0, bench.dut);
    end
    if (\$value\$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      \$finish;
    end
  end
endmodule
EOF

sram=()
for name in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  sram+=("$kit/sg13g2_sram/verilog/$name.v")
done
sources=("$netlist" tb/crossbill_upc_tb.sv "$out/load_trace.sv" "$out/cells.v" "$out/more_cells.v" "${sram[@]}"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v")
options=(--binary -j 4 --timing -Itb -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN -DFUNCTIONAL --top-module load_trace)

# One model runs each whole run fast. The traced one is built with
# Verilator's optimizations off, because 5.046 stops with an internal
# error (V3Localize) on the bench's fork when tracing is on, and runs
# far slower.
verilator "${options[@]}" -Mdir "$out/run" -o simulation "${sources[@]}" > "$out/build_run.log" 2>&1 \
  || { tail -20 "$out/build_run.log"; exit 1; }
verilator "${options[@]}" -O0 --trace-saif --trace-underscore -Mdir "$out/trace" -o simulation "${sources[@]}" \
  > "$out/build_trace.log" 2>&1 || { tail -20 "$out/build_trace.log"; exit 1; }

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
for run in bist workload; do
  # whole run: it must pass, and gives the window
  "$out/run/simulation" +test=$run +period_ns=$period > "$out/$run.log" 2>&1
  grep -q "^BENCH PASS" "$out/$run.log" || { echo "$run fails on $netlist"; tail -5 "$out/$run.log"; exit 1; }
  read -r start end < <(awk -v run=$run '$1 == "WINDOW" && $2 == run {print $3, $4}' "$out/$run.log")
  if [ -z "${start:-}" ] || ! awk -v start="$start" -v end="$end" 'BEGIN {exit !(start > 0 && end > start)}'; then
    echo "$run: no window in $out/$run.log"
    exit 1
  fi
  echo "$run window $start to $end ns"

  # Traced runs to the start and to the end of the window. The counts
  # of the first are taken from those of the second.
  "$out/trace/simulation" +test=$run +period_ns=$period +trace=$out/${run}_start.saif +stop_ns=$start > "$out/${run}_start.log" 2>&1 &
  first=$!
  "$out/trace/simulation" +test=$run +period_ns=$period +trace=$out/${run}_end.saif +stop_ns=$end > "$out/${run}_end.log" 2>&1 &
  second=$!
  status=0
  wait $first || status=1
  wait $second || status=1
  [ $status = 0 ] || { echo "$run: a traced run failed"; exit 1; }
  python3 scripts/saif_window.py "$out/${run}_start.saif" "$out/${run}_end.saif" "$out/$run.saif"
  rm "$out/${run}_start.saif" "$out/${run}_end.saif"
done
