# Design repair and legal placement
source flow/load.tcl
load_stage $::env(PLACE_START)
load_constraints constraints/func.sdc

check_constraints

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Held, the test-mode, BIST-enable and EXTEST register outputs kept up to
# 71 loads.
lift_mode_holds
estimate_parasitics -placement
repair_design
load_constraints constraints/func.sdc

detailed_placement
check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
foreach clock {core_clk line_clk cell_clk tck} {
  set path [find_timing_paths -corner slow -path_delay max -path_group $clock]
  puts [format "Placed WNS %s %.3f ns" $clock [get_property $path slack]]
}
report_checks -corner slow -path_delay max -group_path_count 1 -format end
foreach clock {core_clk line_clk cell_clk tck} {
  report_checks -corner slow -path_delay max -path_group $clock -fields {slew cap input_pins} -digits 3
}
report_checks -corner fast -path_delay min -group_path_count 1 -format end
report_tns
report_design_area

save_stage 3_2_place.odb
