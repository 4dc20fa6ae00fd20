# Global placement, timing driven in the functional mode
source flow/load.tcl
load_stage 2_4_grid.odb
load_constraints constraints/func.sdc
check_constraints

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source flow/way_anchors.tcl
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
foreach inst $::way_anchors {
  $inst setPlacementStatus PLACED
}

save_stage 3_1_global_place.odb
