# Hold-buffer share, core utilization, sign-off feed points and supply current density
set database $::env(PHYSICAL_ODB)
set ir_folder $::env(PHYSICAL_IR)
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "PASS $message"
}

proc need_file {path} {
  if {![file readable $path]} {
    error "$path does not exist"
  }
}

need_file $database
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# cell areas
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    # Timing repair names its hold buffers hold1, hold2 and so on, at the
    # tree stage and again at global route.
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
}
if {$cell_area == 0.0} {
  error "$database holds no standard cells"
}

# hold buffers
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set message [format "hold buffers %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells (limit 8%%)" \
  $hold_count $hold_area $hold_share $cell_area]
if {$hold_share < 8.0} {
  pass $message
} else {
  fail $message
}

# Utilization of the core by standard cells and macros, fill left out.
# The floorplan check holds the placed design to 51 to 70%, and the
# tree, repair and antenna diodes may only add to it.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set message [format "utilization %.1f%% of %.0f um2 of core (%.0f um2 of cells, %.0f um2 of macros; 51 to 70%%)" \
  $utilization $core_area $cell_area $macro_area]
if {$utilization >= 51.0 && $utilization <= 70.0} {
  pass $message
} else {
  fail $message
}

# Feed points. The grid stage writes the points on the core rings beside
# the supply pads, and sign-off must use exactly those.
set grid_sources $::env(REPORTS_DIR)/grid_sources.toml
need_file $grid_sources
need_file signoff/crossbill_upc.toml
set stream [open signoff/crossbill_upc.toml]
set section ""
set power_lines {}
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {[regexp {^\[+([^\]]+)\]+$} $line -> section]} continue
  if {$section eq "power"} {
    lappend power_lines [regsub -all {\s+} $line " "]
  }
}
close $stream
set stream [open $grid_sources]
set missing {}
set points 0
foreach line [split [read $stream] "\n"] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {$line eq ""} continue
  if {![regexp {^sources\.(VDD|VSS) = \[(.*)\]$} $line -> net list]} {
    error "$grid_sources: unparsed line: $line"
  }
  incr points [regexp -all {\[} $list]
  if {$line ni $power_lines} {
    lappend missing $net
  }
}
close $stream
if {$points == 0} {
  error "$grid_sources names no feed points"
}
if {[llength $missing]} {
  fail "the \[power\] sources of signoff/crossbill_upc.toml for [join $missing { and }] differ from $grid_sources"
} else {
  pass "sign-off feeds the grid at the $points points of $grid_sources"
}

# Current limits from the technology LEF: mA per um of width on a
# routing layer, mA per cut on a cut layer.
set tech_lef $::env(TECH_LEF)
need_file $tech_lef
set stream [open $tech_lef]
set layer ""
set limits {}
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  set line [string trim [regsub {#.*$} $line {}]]
  if {[regexp {^LAYER (\S+)$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && $line eq "END $layer"} {
    set layer ""
  } elseif {$layer ne "" && [string match DCCURRENTDENSITY* $line]} {
    if {![regexp {^DCCURRENTDENSITY AVERAGE ([0-9.]+) ;$} $line -> value]} {
      error "$tech_lef line $number: unparsed current limit: $line"
    }
    dict set limits $layer $value
  }
}
close $stream

# Shapes of each supply net, in buckets of 20 um, so that each segment
# is looked up among a few shapes only: the grid's wires and vias, and
# the supply pins of macros and cells.
set bucket [expr {20 * $dbu}]
set via_reach [expr {5 * $dbu}]

proc add_shape {kind layer x_low y_low x_high y_high value {reach 0}} {
  global bucket shapes
  for {set x [expr {($x_low - $reach) / $bucket}]} {$x <= ($x_high + $reach) / $bucket} {incr x} {
    for {set y [expr {($y_low - $reach) / $bucket}]} {$y <= ($y_high + $reach) / $bucket} {incr y} {
      lappend shapes($kind,$layer,$x,$y) [list $x_low $y_low $x_high $y_high $value]
    }
  }
}

proc shapes_at {kind layer x y} {
  global bucket shapes
  set key $kind,$layer,[expr {$x / $bucket}],[expr {$y / $bucket}]
  set found {}
  if {[info exists shapes($key)]} {
    foreach shape $shapes($key) {
      lassign $shape x_low y_low x_high y_high
      if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
        lappend found $shape
      }
    }
  }
  return $found
}

# A via's shapes about its origin: metal boxes, and the cut count of its
# cut layer.
proc via_shapes {via} {
  global via_shapes
  if {[info exists via_shapes($via)]} {
    return $via_shapes($via)
  }
  set metals {}
  set cuts {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      dict incr cuts [$layer getName]
    } else {
      lappend metals [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict size $cuts] != 1} {
    error "via [$via getName] has cuts on [dict size $cuts] layers"
  }
  set via_shapes($via) [list $metals {*}$cuts]
  return $via_shapes($via)
}

proc index_net {net} {
  global block
  array unset ::shapes
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [via_shapes $via] metals cut_layer cuts
        add_shape via $cut_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts $::via_reach
        lassign [$box getViaXY] x y
        foreach metal $metals {
          lassign $metal layer x_low y_low x_high y_high
          add_shape wire $layer [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}] 0
        }
      } else {
        add_shape wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
      }
    }
  }
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      add_shape wire [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
    }
  }
}

# The width that carries a wire segment: the widest shape that holds both
# ends, measured across the segment. A cell's pin joins its rail at a
# slant and from a shape of its own, so a segment that no one shape
# holds takes the narrower of the shapes at its two ends, each at its
# narrower side.
proc across {shape x1 y1 x2 y2} {
  lassign $shape x_low y_low x_high y_high
  if {$y1 == $y2} {
    return [expr {$y_high - $y_low}]
  } elseif {$x1 == $x2} {
    return [expr {$x_high - $x_low}]
  }
  return [expr {min($x_high - $x_low, $y_high - $y_low)}]
}

proc segment_width {layer x1 y1 x2 y2} {
  set width 0
  set first 0
  foreach shape [shapes_at wire $layer $x1 $y1] {
    lassign $shape x_low y_low x_high y_high
    if {$x2 >= $x_low && $x2 <= $x_high && $y2 >= $y_low && $y2 <= $y_high} {
      set width [expr {max($width, [across $shape $x1 $y1 $x2 $y2])}]
    }
    set first [expr {max($first, [across $shape $x1 $y1 $x2 $y2])}]
  }
  if {$width > 0 || $first == 0} {
    return $width
  }
  set second 0
  foreach shape [shapes_at wire $layer $x2 $y2] {
    set second [expr {max($second, [across $shape $x1 $y1 $x2 $y2])}]
  }
  return [expr {min($first, $second)}]
}

# The cuts of the via between two nodes. The solver puts the nodes of a
# via on the wires next to it, at times a few microns off its shapes,
# so the via is one that holds either end or lies within via_reach of
# both, and of several the nearest.
proc distance {shape x y} {
  lassign $shape x_low y_low x_high y_high
  expr {max($x_low - $x, 0, $x - $x_high) + max($y_low - $y, 0, $y - $y_high)}
}

proc via_at {cut_layer x1 y1 x2 y2} {
  global bucket shapes via_reach
  set best ""
  foreach {x y} [list $x1 $y1 $x2 $y2] {
    set key via,$cut_layer,[expr {$x / $bucket}],[expr {$y / $bucket}]
    if {![info exists shapes($key)]} continue
    foreach shape $shapes($key) {
      set near [distance $shape $x1 $y1]
      set far [distance $shape $x2 $y2]
      if {$near > 0 && $far > 0 && ($near > $via_reach || $far > $via_reach)} continue
      if {$best eq "" || $near + $far < $best_distance} {
        set best [lindex $shape 4]
        set best_distance [expr {$near + $far}]
      }
    }
  }
  return $best
}

# supply current density
set number_pattern {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?}
set row_pattern "^(\\w+),($number_pattern),($number_pattern),(\\w+),($number_pattern),($number_pattern),($number_pattern)\$"
foreach net_name {VDD VSS} {
  set path $ir_folder/$net_name.current.csv
  need_file $path
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "$database has no net $net_name"
  }
  index_net $net

  set stream [open $path]
  set header [gets $stream]
  if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
    error "$path: unparsed header: $header"
  }
  set number 1
  set segments 0
  set unmatched {}
  set over 0
  set worst {}
  while {[gets $stream line] >= 0} {
    incr number
    if {![regexp $row_pattern $line -> layer1 x1 y1 layer2 x2 y2 current]} {
      error "$path line $number: unparsed: $line"
    }
    incr segments
    foreach name {x1 y1 x2 y2} {
      set $name [expr {round([set $name] * $dbu)}]
    }
    set milliamperes [expr {abs($current) * 1000.0}]
    if {$layer1 eq $layer2} {
      set layer $layer1
      set width [segment_width $layer $x1 $y1 $x2 $y2]
      if {$width == 0} {
        lappend unmatched "$layer1 ($x1 $y1) to ($x2 $y2)"
        continue
      }
      set density [expr {$milliamperes * $dbu / $width}]
      set unit "mA/um over [format %.2f [expr {double($width) / $dbu}]] um"
    } else {
      set lower [$tech findLayer $layer1]
      set upper [$tech findLayer $layer2]
      if {$lower eq "NULL" || $upper eq "NULL"} {
        error "$path line $number: unknown layer in $line"
      }
      if {[$lower getRoutingLevel] > [$upper getRoutingLevel]} {
        lassign [list $upper $lower] lower upper
      }
      set cut [$lower getUpperLayer]
      if {$cut eq "NULL" || [$cut getUpperLayer] ne $upper} {
        error "$path line $number: $layer1 and $layer2 are not neighbours"
      }
      set layer [$cut getName]
      set cuts [via_at $layer $x1 $y1 $x2 $y2]
      if {$cuts eq ""} {
        lappend unmatched "$layer at ($x1 $y1)"
        continue
      }
      set density [expr {$milliamperes / $cuts}]
      set unit "mA/cut over $cuts cuts"
    }
    if {![dict exists $limits $layer]} {
      error "$tech_lef gives $layer no current limit"
    }
    set ratio [expr {$density / [dict get $limits $layer]}]
    if {$ratio > 1.0} {
      incr over
    }
    if {![dict exists $worst $layer] || $ratio > [lindex [dict get $worst $layer] 0]} {
      dict set worst $layer [list $ratio $density $unit $x1 $y1 $milliamperes]
    }
  }
  close $stream
  if {$segments == 0} {
    error "$path holds no segments"
  }

  foreach layer [dict keys $worst] {
    lassign [dict get $worst $layer] ratio density unit x y milliamperes
    puts [format "     %s %-9s worst %.3f %s (%.3f mA) at (%.1f, %.1f): %.0f%% of the limit %s" \
      $net_name $layer $density $unit $milliamperes [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {100.0 * $ratio}] [dict get $limits $layer]]
  }
  set highest [tcl::mathfunc::max {*}[lmap entry [dict values $worst] {lindex $entry 0}]]
  set message [format "%s current density at most %.0f%% of the technology limits over %d segments" \
    $net_name [expr {100.0 * $highest}] $segments]
  if {[llength $unmatched]} {
    fail "$net_name: [llength $unmatched] segments lie on no shape of the net, such as [lindex $unmatched 0]"
  } elseif {$over} {
    fail "$message; $over segments over"
  } else {
    pass $message
  }
}

if {$failures} {
  error "$failures physical checks failed"
}
