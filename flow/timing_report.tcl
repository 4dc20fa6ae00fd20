# Timing, clock and repair figures that the back-end stages print

# Worst and total negative slack of each clock, setup and hold, at each
# loaded corner. Scan inputs of the flops (SCD) are timed in every mode,
# so the worst setup path that ends elsewhere is given too.
proc report_timing_summary {title} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach corner $::env(CORNERS) {
      set line [format "%s %-8s %-4s" $title $clock $corner]
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_group $clock -corner $corner -path_delay $delay \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        set total 0.0
        foreach path $paths {
          set total [expr {$total + [get_property $path slack]}]
        }
        set worst [find_timing_paths -path_group $clock -corner $corner -path_delay $delay]
        set slack [expr {[llength $worst] ? [format %.3f [get_property $worst slack]] : "none"}]
        append line [format "  %s WNS %s TNS %.3f (%d)" $check $slack $total [llength $paths]]
        if {$check eq "setup"} {
          foreach path [find_timing_paths -path_group $clock -corner $corner -path_delay max \
              -group_path_count 50 -endpoint_path_count 1] {
            if {![string match */SCD [get_full_name [get_property $path endpoint]]]} {
              append line [format " functional %.3f" [get_property $path slack]]
              break
            }
          }
        }
      }
      puts $line
    }
  }
}

# Hold endpoints within the repair margin, and slew, capacitance and
# fanout violations, at each loaded corner. The violating pins go to a
# report of their own.
proc report_margin_and_limits {title report} {
  set margin $::env(HOLD_SLACK_MARGIN)
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -corner $corner -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    set worst [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    puts [format "%s hold %-4s %d endpoints under the %.3f ns margin, worst %s" \
      $title $corner [llength $paths] $margin $worst]
  }

  # sta::max_fanout_violation_count crashes here, so the report is counted.
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set counts {"max slew" 0 "max capacitance" 0 "max fanout" 0}
  set check ""
  set violations 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[dict exists $counts $line]} {
      set check $line
    } elseif {[string match "*(VIOLATED)" $line]} {
      incr violations
      if {$check ne ""} {
        dict incr counts $check
      }
    }
  }
  close $file
  if {$violations != [tcl::mathop::+ {*}[dict values $counts]]} {
    error "$report has violations under an unknown heading"
  }
  puts [format "%s electrical %s  slew %d  capacitance %d  fanout %d" $title $::env(CORNERS) \
    {*}[dict values $counts]]
}

# Commands in an openroad session of its own, with only the given corners
# loaded. Its output is returned, and a failing session stops the stage.
proc run_session {name corners commands} {
  set script $::env(OBJECTS_DIR)/$name.tcl
  set file [open $script w]
  puts $file [join $commands "\n"]
  close $file
  exec env CORNERS=$corners $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads 1 $script 2>@1
}

# Flow figures are timed in a session for each corner, as sign-off times
# them. With both corners loaded, a generated clock takes one corner's
# latency at the other as well, and the forwarded cell_clk then shows the
# cell bus about 3 ns short of hold at the fast corner. The parasitics
# are the placement or global routes' estimate, or the SPEF files of a
# stem, one for each corner. The worst setup and hold slack over every clock and
# corner are returned, the hold slack with the test-mode registers free too.
proc report_timing_by_corner {title database parasitics} {
  set stem [string map {" " _} [string tolower $title]]
  foreach corner $::env(CORNERS) {
    if {$parasitics eq "global_route"} {
      set load {estimate_parasitics -global_routing}
    } elseif {$parasitics eq "placement"} {
      set load {set_wire_rc -clock -layer Metal4; estimate_parasitics -placement}
    } else {
      set load [list read_spef ${parasitics}_$corner.spef]
    }
    set output [run_session timing_${stem}_$corner $corner [list \
      "source flow/load.tcl" \
      "source flow/timing_report.tcl" \
      "read_db $database" \
      "set ::clock_tree_built 1" \
      "load_repair_constraints" \
      $load \
      [list report_timing_summary $title] \
      "lift_mode_holds" \
      [list report_margin_and_limits $title $::env(REPORTS_DIR)/electrical_${stem}_$corner.rpt]]]
    foreach line [split $output "\n"] {
      if {[string match "$title *" $line] || [string match {*ERROR*} $line]} {
        puts $line
      }
      foreach check {setup hold} {
        if {[regexp "^$title .* $check WNS (\\S+)" $line -> slack] && [string is double -strict $slack]} {
          lappend slacks($check) $slack
        }
      }
      if {[regexp "^$title hold \\S+ +\\d+ endpoints under .* worst (\\S+)$" $line -> slack] &&
          [string is double -strict $slack]} {
        lappend slacks(hold) $slack
      }
    }
  }
  if {![info exists slacks(setup)] || ![info exists slacks(hold)]} {
    error "no slack found in the timing of $title"
  }
  return [list [tcl::mathfunc::min {*}$slacks(setup)] [tcl::mathfunc::min {*}$slacks(hold)]]
}

# With both corners loaded, a forwarded clock's latency is mixed, and
# repair spends its passes on ports that it cannot judge. A generated
# clock on an output port is therefore left out of a repair session, and
# the one-corner reports time it.
proc exclude_forwarded_clocks {} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set sources [get_property $clock sources]
    if {![llength $sources]} continue
    set forwarded 1
    foreach pin $sources {
      if {![$pin is_top_level_port]} {
        set forwarded 0
      }
    }
    if {$forwarded} {
      set_false_path -to $clock
      puts "Repair leaves out the paths to [get_name $clock], forwarded on [lmap pin $sources {get_full_name $pin}]"
    }
  }
}

# Spread of the register clock arrivals of each clock, macros left out.
# The active edge is taken as at_mean_arrival takes it for port budgets.
proc report_clock_latencies {} {
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set by_corner {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend by_corner $corner [expr {$time * 1e9}]
      }
    }
    dict for {corner times} $by_corner {
      set times [lsort -real $times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "Clock %-8s %-4s registers %5d latency min %.3f mean %.3f max %.3f skew %.3f" \
        $clock $corner [llength $times] [lindex $times 0] $mean [lindex $times end] \
        [expr {[lindex $times end] - [lindex $times 0]}]]
    }
  }
}

# Cell area that hold repair added, against all standard cells.
proc report_hold_buffers {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set hold_area 0.0
  set hold_count 0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  puts [format "Hold buffers: %d cells, %.0f um2, %.2f%% of %.0f um2 of cells" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
}
