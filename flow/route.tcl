# Global route, antenna repair and detailed route
source flow/load.tcl
source flow/timing_report.tcl
source flow/extraction.tcl
source flow/detail_route.tcl
load_stage 4_cts.odb
set ::clock_tree_built 1
load_repair_constraints

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

global_route_adjustments

# The resizer leaves a macro output over its capacitance limit (64 fF):
# the input FIFO's read data drives flops up to 340 um away, about 80 fF
# of wire. A macro output whose net spans more than 200 um therefore
# gets a buffer just off the macro pin before global routing, which
# legalization moves into the nearest free site. The buffer is made in the
# database, because insert_buffer crashes in the legalizer on this
# database (SIGFPE in pointOffMacro).
proc buffer_long_macro_outputs {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getBTerms]]} continue
      set xs {}
      set ys {}
      foreach pin [$net getITerms] {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      if {$span < 200.0} continue

      incr count
      set buffer [odb::dbInst_create $block $master macro_output_buffer_$count]
      set output [odb::dbNet_create $block macro_output_net_$count]
      foreach pin [$net getITerms] {
        if {$pin eq $iterm} continue
        $pin disconnect
        $pin connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      lassign [$iterm getAvgXY] found x y
      set box [$inst getBBox]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - 4 * $dbu}]
      } else {
        set y [expr {[$box yMax] + $dbu}]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  puts "Buffered $count macro outputs"
}

buffer_long_macro_outputs
detailed_placement
check_placement -verbose

pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# global route before repair, one corner at a time
write_db $::env(OBJECTS_DIR)/5_1_grt_unrepaired.odb
report_timing_by_corner "Global route" $::env(OBJECTS_DIR)/5_1_grt_unrepaired.odb global_route

# hold and setup with global route parasitics
exclude_forwarded_clocks
global_route -start_incremental
lift_mode_holds
repair_design
restore_mode_holds
repair_timing -setup -hold -setup_margin $::env(GLOBAL_ROUTE_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -verbose

# Repair puts long-wire buffers on the Steiner points of the global
# routes, some of them over a macro row, farther from a free row than
# the legalizer's default reach.
detailed_placement -max_displacement {2000 600}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt

report_hold_buffers

# antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

save_stage 5_1_grt.odb
report_timing_by_corner "Repaired global route" $::env(RESULTS_DIR)/5_1_grt.odb global_route

# Detailed routing takes most of the run, so it starts only from a
# global route without overflow and with setup in reach. cell_clk is left
# out: with both corners loaded the forwarded clock takes latencies from
# both, which shows a setup miss of about 1 ns that sign-off, one corner
# at a time, does not see.
estimate_parasitics -global_routing
set worst_functional 0.0
foreach group {core_clk line_clk tck} {
  foreach path [find_timing_paths -corner slow -path_delay max -path_group $group -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if {![string match */SCD [get_full_name [get_property $path endpoint]]]} {
      set worst_functional [expr {min($worst_functional, [get_property $path slack])}]
      break
    }
  }
}
if {$worst_functional < -0.5} {
  error [format "functional setup is %.3f ns at global route: not routing in detail" $worst_functional]
}

route_with_antenna_rounds $::env(REPORTS_DIR)/route_drc.rpt $::env(REPORTS_DIR)/antennas.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log

save_stage 5_2_route.odb

# timing on extracted wires
extract_in_own_session $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route
report_timing_by_corner "Routed" $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route
report_hold_buffers
