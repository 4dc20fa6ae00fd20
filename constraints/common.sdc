# Shared by every mode, after its clocks

# The register that holds a mode, found in the synthesized netlist. A
# pattern that matches no register, or more than one, stops the read.
proc register_output {pattern} {
  set names [lmap cell [get_cells -quiet $pattern] {get_full_name $cell}]
  set registers [lmap register [all_registers -cells] {
    if {[get_full_name $register] ni $names} continue
    set register
  }]
  if {[llength $registers] != 1} {
    error "expected one register named $pattern, found [llength $registers]"
  }
  return [get_pins -of_objects $registers -filter "direction == output"]
}

# clock tree latency, once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# Every crossing between the core, line and TCK domains enters a
# synchronizer wrapper, whose first stage takes the Gray pointers, the
# toggles and the level flags alike. Whether the launch clock is
# asynchronous depends on the mode, so the modes constrain these pins.
set first_stages [get_pins -of_objects [get_cells *.sync_stage1*] -filter "name == D"]

# The boundary register samples the pads and the core outputs in
# Capture-DR, asynchronously to the core and line clocks. The same set
# holds the BIST data register, whose FAIL bits are qualified by the
# synchronized DONE, and the first stage of DONE's synchronizer. The
# modes constrain these pins too.
set tap_data [get_pins -of_objects [all_registers -cells -clock tck] -filter "name == D"]
