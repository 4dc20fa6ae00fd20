# Timing repair on the routed database
source flow/load.tcl
source flow/timing_report.tcl
load_stage 5_2_route.odb
set ::clock_tree_built 1
load_constraints constraints/func.sdc

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Sign-off extracts the slow corner with maximum and the fast one with
# minimum RC, about 11% either side of the rules used here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_timing_summary "Routed"

global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.1 -repair_tns 100 -verbose
detailed_placement -max_displacement {500 100}
check_placement -verbose

# Routed again from scratch. Rerouting only the nets that the repair
# touched failed twice: the router refused its own off-grid patches at
# macro and pad pins when it read the other nets back (DRT-1010), and with
# those nets freed too it started from 345,739 violations.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt
global_connect

save_stage 5_3_eco.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_timing_summary "Repaired routed"
report_hold_buffers
