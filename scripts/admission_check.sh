#!/bin/bash
# Header-read waits of every cell in the bench runs against the admission rules; --bad-input must fail on tightened bounds
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/admission
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
monitor=tb/admission_monitor.sv
bad_input=tests/cases/admission_tight.plusargs
classes="prompt behind_cell held behind_host after_init"

mode=check
case "${1:-}" in
  "") ;;
  --bad-input) mode=bad ;;
  *) echo "usage: $0 [--bad-input]"; exit 2 ;;
esac

for tool in verilator yosys python3 timeout awk; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done

# sources from design.json
[ -s design.json ] || { echo "missing design.json"; exit 1; }
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
read -r top period < <(python3 -c '
import json
design = json.load(open("design.json"))
print(design["bench"]["top"], design["clocks"][0]["period_ns"])')
mapfile -t inc < <(python3 -c '
import json, os
design = json.load(open("design.json"))
files = design["files"] + design["bench"]["files"]
dirs = design["bench"]["inc"] + design["inc"] + [os.path.dirname(path) for path in files] + ["."]
print("\n".join(dict.fromkeys(dirs)))')
[ ${#rtl[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] || { echo "design.json names no RTL or no bench"; exit 1; }
[ ${#runs[@]} -eq 12 ] || { echo "design.json has ${#runs[@]} bench runs, not 12"; exit 1; }

sram=()
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  sram+=("$kit/sg13g2_sram/verilog/$macro.v")
done
sram+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
       "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
pads=$kit/sg13g2_io/verilog/sg13g2_io.v

for file in "${rtl[@]}" "${bench[@]}" "$monitor" "${sram[@]}" "$liberty" "$pads"; do
  [ -s "$file" ] || { echo "missing $file"; exit 1; }
done
if [ $mode = bad ]; then
  [ -s "$bad_input" ] || { echo "missing $bad_input"; exit 1; }
fi

mkdir -p "$out"

# cell models
# The RTL's few kit cells are built from their Liberty functions. The
# clock gate has a state table there, which Yosys does not read.
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  || { echo "cell models failed, see $out/cells.log"; exit 1; }
cat > "$out/clock_gates.v" <<'EOF'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# bench and monitor, with the options of sign-off's bench check
# The kit's pad models drive their own input ports, which Verilator
# otherwise stops on.
echo "== build"
build_start=$SECONDS
if ! verilator --binary -j 4 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-ASSIGNIN -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --top-module "$top" -Mdir "$out/bench" -o bench \
    "${inc[@]/#/-I}" "${rtl[@]}" "${sram[@]}" "$pads" "$out/cells.v" "$out/clock_gates.v" \
    "${bench[@]}" "$monitor" > "$out/build.log" 2>&1; then
  grep -m 5 "%Error" "$out/build.log" || tail -5 "$out/build.log"
  echo "FAIL the bench with the monitor does not build, see $out/build.log"
  exit 1
fi
echo "built in $((SECONDS - build_start)) s"

# check_log RUN VERDICT LOG FOLDER prints the run's verdict, adds its class
# lines to FOLDER/summary.tsv and its counts to FOLDER/runs.tsv, and fails
# on anything but a clean pass
check_log() {
  awk -v run="$1" -v verdict="$2" -v folder="$4" -v classes="$classes" '
    BEGIN {
      count = split(classes, names, " ")
      for (i = 1; i <= count; i++) wanted[names[i]] = 1
    }

    # Verilator ends the time step after $finish, and the final block prints after that
    /^- .*: Verilog \$finish/ || /^- S i m u l a t i o n/ {ended = 1}
    !ended && NF && !/^(ADMISSION |FIGURE |SIGNOFF |- )/ {last = $0}
    /BENCH FAIL/ {bench_fail = 1}
    /%Error|%Fatal/ {if ($0 ~ /: ADMISSION /) reported++; else other++}

    /^ADMISSION class / {
      if (!($3 in wanted) || ($3 in line)) {bad = bad " [" $0 "]"}
      else if (NF == 5 && $4 == "not" && $5 == "exercised") {line[$3] = run "\t" $3 "\t0\t\t"}
      else if (NF == 9 && $4 == "cells" && $6 == "largest_wait" && $8 == "largest_over") {line[$3] = run "\t" $3 "\t" $5 "\t" $7 "\t" $9}
      else bad = bad " [" $0 "]"
      next
    }
    /^ADMISSION misses / {
      if (NF == 7 && $4 == "faults" && $6 == "tighten" && !totals++) {misses = $3; faults = $5}
      else bad = bad " [" $0 "]"
      next
    }
    /^ADMISSION/ {bad = bad " [" $0 "]"}

    END {
      problem = ""
      if (verdict != "ok") problem = problem ", " verdict
      if (last != "BENCH PASS") problem = problem ", last line \"" last "\""
      if (bench_fail) problem = problem ", BENCH FAIL"
      if (other) problem = problem ", " other " errors besides the monitor"
      if (bad != "") problem = problem ", unparsed" bad
      if (totals != 1) problem = problem ", no monitor totals"
      for (i = 1; i <= count; i++) if (!(names[i] in line)) problem = problem ", no line for " names[i]
      if (reported != misses + faults) problem = problem ", " reported " monitor errors against " misses + faults " counted"
      if (faults) problem = problem ", " faults " header reads not matched to a cell"

      for (i = 1; i <= count; i++) if (names[i] in line) print line[names[i]] >> (folder "/summary.tsv")
      print run "\t" (problem == "") "\t" misses + 0 >> (folder "/runs.tsv")

      if (misses) problem = problem ", " misses " cells over their bound"
      if (problem != "") {
        print run ": FAIL" substr(problem, 2)
        exit 1
      }
      print run ": pass"
    }' "$3"
}

# run_all FOLDER PLUSARGS... runs the 12 runs with PLUSARGS and writes FOLDER/report.txt
run_all() {
  local folder=$1
  shift
  local status=0
  local run name log verdict
  local args=()
  mkdir -p "$folder/runs"
  : > "$folder/summary.tsv"
  : > "$folder/runs.tsv"

  for run in "${runs[@]}"; do
    read -r -a args <<< "$run"
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
    log=$folder/runs/$name.log

    # The error limit is lifted so that every miss is listed.
    verdict=ok
    timeout 300 "$out/bench/bench" +verilator+seed+1 +verilator+error+limit+1000000 "${args[@]}" "$@" \
      +period_ns="$period" > "$log" 2>&1 || verdict="exit $?"
    check_log "$name" "$verdict" "$log" "$folder" || status=1
  done

  write_report "$folder" "$*" $status
  return $status
}

# write_report FOLDER PLUSARGS STATUS
write_report() {
  local folder=$1
  local extra=$2
  local status=$3
  {
    echo "Admission check on ${#runs[@]} bench runs${extra:+ with $extra}, core clock $period ns"
    echo "Waits run from reaching the head to the header read, over is the wait minus the bound, in core cycles."
    echo
    printf "%-20s %-12s %6s %13s %13s\n" run class cells "largest wait" "largest over"
    awk -F'\t' '{
      if ($3 == 0) printf "%-20s %-12s %6d  not exercised\n", $1, $2, 0
      else printf "%-20s %-12s %6d %13d %13d\n", $1, $2, $3, $4, $5
    }' "$folder/summary.tsv"
    echo
    echo "Totals"
    echo
    printf "%-12s %6s %13s %13s\n" class cells "largest wait" "largest over"
    awk -F'\t' -v classes="$classes" '
      $3 > 0 {
        if (!cells[$2] || $4 > wait[$2]) wait[$2] = $4
        if (!cells[$2] || $5 > over[$2]) over[$2] = $5
        cells[$2] += $3
        total += $3
      }
      END {
        count = split(classes, names, " ")
        for (i = 1; i <= count; i++) {
          name = names[i]
          if (cells[name]) printf "%-12s %6d %13d %13d\n", name, cells[name], wait[name], over[name]
          else printf "%-12s %6d  not exercised\n", name, 0
        }
        printf "%-12s %6d\n", "all", total
      }' "$folder/summary.tsv"
    echo
    awk -F'\t' '{misses += $3; if (!$2) broken = broken " " $1}
      END {printf "cells over their bound: %d\nruns that did not end cleanly:%s\n", misses, broken == "" ? " none" : broken}' \
      "$folder/runs.tsv"
    awk 'FNR == 1 {run = FILENAME; sub(/.*\//, "", run); sub(/\.log$/, "", run)}
      /: ADMISSION / {
        if (++listed <= 40) {sub(/^.*: ADMISSION /, ""); print run ": " $0}
      }
      END {if (listed > 40) print "and " listed - 40 " more"}' "$folder"/runs/*.log
    echo
    if [ "$status" -eq 0 ]; then
      echo "ADMISSION PASS"
    else
      echo "ADMISSION FAIL"
    fi
  } > "$folder/report.txt"
}

if [ $mode = check ]; then
  echo "== ${#runs[@]} runs"
  status=0
  run_all "$out" || status=1
  sed -n '/^Totals/,$p' "$out/report.txt"
  echo "report in $out/report.txt"
  exit $status
fi

# The drain cells of the backlog run meet their bound exactly, so one
# cycle less must fail them, while every run still ends with BENCH PASS
# and a full summary.
read -r -a tight <<< "$(grep -v '^#' "$bad_input" | tr '\n' ' ')"
[ ${#tight[@]} -gt 0 ] || { echo "no plusargs in $bad_input"; exit 1; }
for arg in "${tight[@]}"; do
  [[ $arg == +* ]] || { echo "unparsed plusarg $arg in $bad_input"; exit 1; }
done
echo "== ${#runs[@]} runs with ${tight[*]}"
folder=$out/bad_input
if run_all "$folder" "${tight[@]}"; then
  echo "FAIL the check passes with ${tight[*]}"
  exit 1
fi
if [ "$(awk -F'\t' '$2 == 1' "$folder/runs.tsv" | wc -l)" -ne ${#runs[@]} ]; then
  echo "FAIL with ${tight[*]} a run did not end cleanly, see $folder/report.txt"
  exit 1
fi
drain=$(grep -c ": ADMISSION MISS .* class behind_cell " "$folder/runs/test=backlog.log" || true)
if [ "$drain" -eq 0 ]; then
  echo "FAIL with ${tight[*]} no drain cell of the backlog run misses its bound"
  exit 1
fi
echo "PASS the check fails with ${tight[*]}: $(awk -F'\t' '{n += $3} END {print n}' "$folder/runs.tsv") cells over their bound, $drain of them backlog drain cells"
echo "report in $folder/report.txt"
