# Timing repair on the routed wires, with a route of the changed nets only
source flow/load.tcl
source flow/timing_report.tcl
source flow/extraction.tcl
source flow/detail_route.tcl
load_stage 5_2_route.odb
set ::clock_tree_built 1
load_repair_constraints

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
global_route_adjustments
exclude_forwarded_clocks

# pins of a net, with the master, place and orientation of each cell
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# repair_design leaves some slew and capacitance misses on extracted
# wires as they were, though it counts their nets as repaired: on the
# clean build a buf_1 on 600 um of rerouted wire (2.6 ns) and a size-1
# NAND on a way's A_MEN, and on the 1.0.1 trial a buffer 20 fF over its
# limit through three rounds. The driver of each such net gets four times
# its drive, or the most there is. A macro pin whose driver has no larger
# size gets a buffer of its own beside it, since the slew is then the
# wire's: a buf_16 left a policer macro's A_ADDR[8] at 0.39 ns against the
# fast corner's 0.38 through two rounds.
proc size_up_drivers {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::redirectStringEnd]
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      dict set iterms [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] $iterm
    }
  }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set resized {}
  set buffered {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    if {![dict exists $iterms $name]} continue
    set net [[dict get $iterms $name] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $resized [$inst getName]] || ![regexp {^(sg13g2_\w+)_([0-9]+)$} $master -> base drive]} continue
      # swapMaster passes over dont-touch, and a spare must keep its size.
      if {[string match spare_* [$inst getName]]} continue
      set choice ""
      foreach size {2 4 8 16} {
        if {$size > $drive && [[ord::get_db] findMaster ${base}_$size] ne "NULL"} {
          set choice ${base}_$size
          if {$size >= 4 * $drive} break
        }
      }
      if {$choice eq ""} {
        set load [dict get $iterms $name]
        if {[[[$load getInst] getMaster] isBlock] && ![dict exists $buffered $name]} {
          set pin [sta::find_pin $name]
          if {$pin eq "NULL" || $pin eq ""} {
            error "$name is no pin"
          }
          set box [$load getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          set buffer_name slew_buffer_[incr ::slew_buffers]
          insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
          dict set buffered $name $buffer_name
          puts "Buffered: $name by $buffer_name, since [$inst getName] is $master"
        }
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $choice]
      dict set resized [$inst getName] $master
      puts "Sized: [$inst getName] from $master to $choice for $name"
    }
  }
  return [expr {[dict size $resized] + [dict size $buffered]}]
}

# Spares keep their size, because they are FIRM and a larger one is not
# legalized off its neighbour: in build H2 repair_design upsized
# spare_7_flop_line, whose scan output runs 1.6 mm to the next flop of
# its chain, and the stage stopped on the overlap (DPL-0033). Such a
# spare gets its own cell back and a buffer beside it for its loads, and
# the resizer then repairs the buffer's net. Dont-touch is no way out,
# since the resizer stops (RSZ-3006) on a net with a dont-touch load.
proc keep_spare_sizes {spare_masters} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  dict for {name master} $spare_masters {
    set inst [$block findInst $name]
    if {[$inst getMaster] eq $master} continue
    puts "Spare $name: [[$inst getMaster] getName] back to [$master getName], loads buffered"
    $inst swapMaster $master
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
          if {$pin eq "NULL" || $pin eq ""} {
            error "no timing pin for [[$load getInst] getName]/[[$load getMTerm] getName]"
          }
          lappend loads $pin
        }
      }
    }
    lassign [$inst getLocation] x y
    set buffer_name load_buffer_spare_[incr ::spare_buffers]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr count
  }
  if {$count} {
    repair_design -slew_margin 20 -cap_margin 20
  }
}

# The extraction is read over an estimate. The resizer then times the
# nets that it leaves on their extracted wires, and the nets that it
# changes on the estimate; with the SPEF alone it took those for nets
# without wire.
proc repair_and_route {round parasitics estimate} {
  set block [ord::get_db_block]
  estimate_parasitics $estimate
  read_corner_parasitics $parasitics

  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }
  set masters_before {}
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  set spare_masters {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set spare_masters [$inst getName] [$inst getMaster]
    }
  }
  # The electrical repairs cover the test modes' nets too (lift_mode_holds
  # in flow/load.tcl): on build I the scan-enable tree kept two buf_1
  # fanout buffers at 309 and 325 fF in capture at the slow corner,
  # against 300.
  lift_mode_holds
  repair_design -slew_margin 20 -cap_margin 20
  keep_spare_sizes $spare_masters
  restore_mode_holds

  # No pin swaps. A swap drops the extracted wires of both nets, and the
  # estimate that replaces them made way 1's hit_q look 0.5 ns better on
  # trial S, which its routed wires took back in every round.
  repair_timing -setup -hold -skip_pin_swap -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.3 -repair_tns 100 -verbose
  lift_mode_holds

  # Hold again with the test-mode registers free. On build J0 the scan
  # input of a contract flop that follows bist_en in its chain missed hold
  # by 0.073 ns in shift and capture at the fast corner, a path that the
  # functional case analysis leaves untimed.
  repair_timing -hold -skip_pin_swap -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  keep_spare_sizes $spare_masters
  size_up_drivers
  restore_mode_holds

  # Only new and resized cells are legalized. The others are locked
  # meanwhile, so that their pins stay under their wires.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} continue
    if {[dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {500 100}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The resizer drops the wires of the nets that it changes. Any other
  # net whose pins changed or moved loses its wires here.
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    incr changed
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  puts "ECO round $round: [llength $held] cells held, $changed nets to route"
  if {$changed} {
    route_with_antenna_rounds $::env(REPORTS_DIR)/eco_drc.rpt $::env(REPORTS_DIR)/eco_antennas.rpt
  }
}

# Slew and capacitance misses that a round left on the core's pins. The
# pads drive the board's 5 pF, over their Liberty limit, and stay listed
# in the report.
proc electrical_misses {stem} {
  set misses 0
  foreach corner $::env(CORNERS) {
    set check ""
    set file [open $::env(REPORTS_DIR)/electrical_${stem}_$corner.rpt]
    foreach line [split [read $file] "\n"] {
      if {$line in {"max slew" "max capacitance" "max fanout"}} {
        set check $line
      } elseif {$check ne "max fanout" && [string match "*(VIOLATED)" $line] && ![string match "u_pad*" $line]
                && ![string match "g_cell_data*.u_pad/*" $line]} {
        incr misses
      }
    }
    close $file
  }
  return $misses
}

# The first round repairs the route stage's wires. Where a round leaves a
# miss on its own extracted wires, the next repairs that, up to five
# rounds. A round's antenna diodes reroute their nets too: on build K two
# diodes on a BIST address net took two way pins from under the fast
# corner's 0.38 ns to 0.405 ns, and the third round could only size the
# driver up. A net that a round changes is timed on an estimate, so its new
# wire can still miss: a buf_1 that the second round left on 600 um of
# rerouted wire showed 2.6 ns of slew. The global routes held here no
# longer reach the pins that the first round added (EST-0026, RSZ-0074),
# so later rounds estimate from placement.
set parasitics $::env(RESULTS_DIR)/5_2_route
set estimate -global_routing
foreach round {1 2 3 4 5} {
  repair_and_route $round $parasitics $estimate

  set stem $::env(OBJECTS_DIR)/5_3_eco_$round
  write_db $stem.odb
  extract_in_own_session $stem.odb $stem
  lassign [report_timing_by_corner "ECO round $round" $stem.odb $stem] setup hold
  report_hold_buffers
  set misses [electrical_misses eco_round_$round]
  puts "ECO round $round: $misses slew and capacitance misses on core pins"
  if {$setup >= 0.0 && $hold >= 0.0 && !$misses} break
  set parasitics $stem
  set estimate -placement
}

save_stage 5_3_eco.odb

extract_in_own_session $::env(RESULTS_DIR)/5_3_eco.odb $::env(RESULTS_DIR)/5_3_eco
report_timing_by_corner "Repaired routed" $::env(RESULTS_DIR)/5_3_eco.odb $::env(RESULTS_DIR)/5_3_eco
report_hold_buffers
