# Timing repair on the routed database
source flow/load.tcl
source flow/timing_report.tcl
source flow/extraction.tcl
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

load_extracted_parasitics $::env(RESULTS_DIR)/5_2_route.spef
report_timing_summary "Routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Sign-off extracts the slow corner with 12% more and the fast one with
# 12% less capacitance than the rules used here, hence the margins.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.3 -repair_tns 100 -verbose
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

load_extracted_parasitics $::env(RESULTS_DIR)/5_3_eco.spef
report_timing_summary "Repaired routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_hold_buffers
