# Detailed route with antenna repair rounds, shared by the route and ECO stages

# Antennas that the detailed routes still break get diodes, and the
# changed nets are routed again, at most three times. SRAM inputs within
# the margin with the macro's own metal then get diodes of their own
# (macro_pin_diodes). Routing those diodes can move other nets into a
# macro pin, so both repairs take turns until a turn adds no SRAM diode,
# at most three turns. The router reads back wires that OpenRCX has
# extracted in the same session as non-orthogonal (DRT-1010), so no
# extraction may come before this.
proc route_with_antenna_rounds {drc_report antenna_report args} {
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 {*}$args
  set rounds 0
  set turn 0
  while {1} {
    set turn_rounds 0
    while {[check_antennas] && $turn_rounds < 3} {
      repair_antennas sg13g2_antennanp -iterations 1
      detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
      incr turn_rounds
      incr rounds
    }
    incr turn
    set macro_report $antenna_report.macro_pins[expr {$turn > 1 ? "_$turn" : ""}]
    if {![macro_pin_diodes $macro_report]} {
      break
    }
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    if {$turn == 3} {
      if {[llength [macro_pins_over_limit $antenna_report.macro_pins_after]]} {
        error "macro pins still over the antenna limit after their diodes: see $antenna_report.macro_pins_after"
      }
      break
    }
  }
  check_antennas -report_file $antenna_report
  global_connect

  set violations 0
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
  puts "Detailed route: $violations violations after $rounds antenna rounds and $turn turns of SRAM-input diodes"
  check_open_nets
}

# The antenna check counts a macro pin's routed wires alone and leaves out
# the macro's own metal behind the pin, which the macro's LEF gives as
# ANTENNAPARTIALMETALAREA. On build J3 two SRAM inputs whose nets reach
# their drivers only on Metal4 came to 212.8 and 220.4 at Metal3 with that
# metal, against the limit of 200, while the check read 193.4 and 148.8.
# A macro input whose ratio with its own metal comes within
# macro_antenna_margin of the limit, on a layer that no diffusion of its
# net joins yet, gets a diode in front of the pin.
set ::macro_antenna_margin 0.1

# pin of each block macro (the SRAMs; not the pads) -> its own metal area
# over its gate area, from the macros' LEFs
proc macro_own_ratios {} {
  set ratios {}
  foreach lef $::env(ADDITIONAL_LEFS) {
    set file [open $lef]
    set macro ""
    set pin ""
    while {[gets $file line] >= 0} {
      if {[regexp {^MACRO (\S+)} $line -> macro]} {
        set pin ""
        set class ""
      } elseif {$macro ne "" && $pin eq "" && [regexp {^\s+CLASS (\S+)} $line -> class]} {
        continue
      } elseif {$macro ne "" && [regexp {^\s+PIN (\S+)} $line -> pin]} {
        set metal 0.0
        set gate 0.0
      } elseif {$pin ne "" && [regexp {ANTENNAPARTIALMETALAREA (\S+)} $line -> area]} {
        set metal [expr {$metal + $area}]
      } elseif {$pin ne "" && [regexp {ANTENNAGATEAREA (\S+)} $line -> area]} {
        set gate [expr {max($gate, $area)}]
      } elseif {$pin ne "" && [string trim $line] eq "END $pin"} {
        if {$class eq "BLOCK" && $metal > 0 && $gate > 0} {
          dict set ratios $macro $pin [expr {$metal / $gate}]
        }
        set pin ""
      }
    }
    close $file
  }
  if {![dict size $ratios]} {
    error "no macro pin with antenna areas in $::env(ADDITIONAL_LEFS)"
  }
  return $ratios
}

# Macro input pins whose cumulative ratio with the macro's own metal
# comes within the margin of the limit on a layer without diffusion, from
# the check's verbose report, which is written to the file given; each
# with its worst figures, also written to the file's .tsv.
proc macro_pins_over_limit {report} {
  set ratios [macro_own_ratios]
  check_antennas -verbose -report_file $report
  set file [open $report]
  set net ""
  set pin ""
  set master ""
  set layer ""
  set cumulative ""
  set seen 0
  set over {}
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+) \((\S+)\)} $line -> pin master]} continue
    if {[regexp {^\s+Layer: (\S+)} $line -> layer]} {
      set cumulative ""
      continue
    }
    if {$cumulative eq "" && [regexp {^\s+Cumulative area ratio:\s+(\S+)} $line -> cumulative]} continue
    if {$cumulative ne "" && [regexp {^\s+Required ratio:\s+(\S+) \(Cumulative area\)} $line -> required]} {
      set terminal [lindex [split $pin /] end]
      if {[dict exists $ratios $master $terminal]} {
        incr seen
        set total [expr {$cumulative + [dict get $ratios $master $terminal]}]
        # Without a diffusion the limit is the gate rule's; one joined
        # gives the diffusion rule's, thousands.
        if {$required > 0 && $required < 1000 && $total > $required * (1.0 - $::macro_antenna_margin)} {
          set key [list $net $pin]
          if {![dict exists $over $key] || [lindex [dict get $over $key] 0] < $total} {
            dict set over $key [list $total $cumulative $required $layer]
          }
        }
      }
      set cumulative ""
    }
  }
  close $file
  if {!$seen} {
    error "the antenna report $report names no macro pin"
  }
  set table [open $report.tsv w]
  puts $table "net\tpin\twith_own_metal\tchecked\tlimit\tlayer"
  dict for {key figures} $over {
    puts $table [join [concat $key $figures] "\t"]
  }
  close $table
  puts "Macro pins within [expr {round($::macro_antenna_margin * 100)}]% of the antenna limit with their own metal: [dict size $over] of $seen layer entries read"
  return [dict keys $over]
}

# A diode in front of each such pin, legalized alone, and the nets routed
# again from incremental global routes. Returns the number of diodes.
proc macro_pin_diodes {report} {
  set block [ord::get_db_block]
  set pins [macro_pins_over_limit $report]
  if {![llength $pins]} {
    return 0
  }
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  set index 0
  set serial 0
  foreach key $pins {
    lassign $key net_name pin_name
    set net [$block findNet $net_name]
    set instance_name [join [lrange [split $pin_name /] 0 end-1] /]
    # flattened names keep the escapes of generate-block indices
    set macro [$block findInst $instance_name]
    if {$net eq "NULL" || $macro eq "NULL"} {
      error "no net $net_name or macro $instance_name for a diode"
    }
    set iterm [$macro findITerm [lindex [split $pin_name /] end]]
    set box [$iterm getBBox]
    set outline [$macro getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    # in front of the macro edge that the pin lies on
    if {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax]} {
      set y [expr {[$outline yMin] - $row_height}]
    } else {
      set y [expr {[$outline yMax]}]
    }
    # a later stage's diodes follow the earlier ones' names
    incr index
    set name macro_pin_diode_[incr serial]
    while {[$block findInst $name] ne "NULL"} {
      set name macro_pin_diode_[incr serial]
    }
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Macro pin diode: $name for $pin_name ($net_name)"
  }
  detailed_placement -max_displacement {500 100}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  global_route -end_incremental
  return $index
}

# The router's violation count misses a pin that its net's wires do not
# reach: 55 clock nets routed again under a non-default rule came out so.
# Every signal net's shapes are therefore traced from pin to pin on a copy
# of the database, and an open net stops the stage.
proc check_open_nets {} {
  set copy $::env(OBJECTS_DIR)/open_nets_check.odb
  write_db $copy
  set failed [catch {exec $::env(OPENROAD_EXE) -python -no_init -no_splash -exit flow/open_nets.py $copy 2>@1} output]
  file delete $copy
  foreach line [split $output "\n"] {
    if {[string match "OPEN *" $line] || [string match "Open nets:*" $line]} {
      puts $line
    }
  }
  if {$failed || ![regexp {Open nets: 0 of [1-9]} $output]} {
    error "detailed route leaves open nets or could not be traced"
  }
}
