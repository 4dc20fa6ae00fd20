# Icarus compile shared by the four-state, scan shift and BIST simulations, sourced from the repository root

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

# With zero delays, a flop behind more clock buffers than the flop before it
# can take that flop's new value, depending on the order in which Icarus
# evaluates the edge. Flop and latch outputs get 100 ps in a copy of the cell
# models, so every clock edge settles first.
delayed_cell_models() {
  local out=$1
  sed -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
      -e 's/not (int_fwire_IQN, int_fwire_IQ);/not #0.1 (int_fwire_IQN, int_fwire_IQ);/' \
      "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v" || return 1
  [ "$(grep -c '#0.1 (' "$out/sg13g2_stdcell.v")" -eq 21 ]
}

# Bond pads carry no logic and the kit has no model of them.
bondpad_models() {
  local netlist=$1
  local out=$2
  local pad
  for pad in $(grep -o '^ *bondpad_[0-9a-z_]* ' "$netlist" | sort -u); do
    echo "module $pad (inout pad); endmodule"
  done > "$out/bondpads.v"
}

# icarus_compile OUT TOP CELL_MODELS SOURCES...
icarus_compile() {
  local out=$1
  local top=$2
  local cells=$3
  shift 3

  local sram=()
  local macro
  for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
    sram+=("$kit/sg13g2_sram/verilog/$macro.v")
  done

  iverilog -g2012 -DFUNCTIONAL -I tb -o "$out/sim.vvp" -s "$top" \
    "$@" \
    "${sram[@]}" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$cells" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; return 1; }
}
