# Clock trees for core_clk, line_clk and tck, then timing repair on the built trees
source flow/load.tcl
source flow/timing_report.tcl
load_stage 3_3_scan.odb
load_constraints constraints/func.sdc

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)

# The trunks are long and go on the upper layers, so the tree is sized
# with Metal4 wires rather than the platform's clock estimate, which is
# Metal2's.
set_wire_rc -clock -layer Metal4

# Each clock net is built in three parts. Its register clock pins are cut
# into groups of nearby sinks, and each group gets a buffer among its
# sinks and a tree of its own from the tree builder. A trunk of placed
# buffers then joins the group buffers to the pad. Last, the groups that
# come out early are delayed to the latest one of their clock and edge.
set buffer [[ord::get_db] findMaster sg13g2_buf_16]

set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] $pin
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock nets from the pads down through gates and inverters
set root_nets {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    if {[get_property $port direction] ne "input"} continue
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
      set out [output_iterm [$iterm getInst]]
      if {$out ne "NULL"} {
        lappend root_nets [[$out getNet] getName]
      }
    }
  }
}
set tree_nets $root_nets
set child_nets {}
for {set i 0} {$i < [llength $tree_nets]} {incr i} {
  foreach iterm [[$block findNet [lindex $tree_nets $i]] getITerms] {
    if {![$iterm isInputSignal] || [dict exists $register_pins $iterm]} continue
    set out [output_iterm [$iterm getInst]]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    foreach load [[$out getNet] getITerms] {
      if {[dict exists $register_pins $load]} {
        lappend tree_nets [[$out getNet] getName]
        dict set child_nets $iterm [[$out getNet] getName]
        break
      }
    }
  }
}
puts "Clock nets: [join $tree_nets {, }]"

# Buffers go on the nearest row, which keeps them off the macros and out
# of the keep-out, from where the legalizer would move them far.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [expr {[$box xMax] - [$buffer getWidth]}]]
}
proc free_location {x y} {
  set best ""
  foreach row $::rows {
    lassign $row row_x row_y row_end
    set free_x [expr {min(max($x, $row_x), $row_end)}]
    set distance [expr {abs($free_x - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set location [list $free_x $row_y]
    }
  }
  return $location
}

# the buffer and its net need different names in the written netlist
proc add_buffer {name x y} {
  set driver [odb::dbInst_create $::block $::buffer ${name}_driver]
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  $driver setLocation {*}[free_location $x $y]
  $driver setPlacementStatus PLACED
  return $driver
}

proc move_to {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc spread {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Points are {iterm x y} and are halved across their longer side. The
# trunk cuts at the median, so that every load is the same number of
# buffers from the top. Sink groups are cut in the widest gap of the
# middle half, which keeps a channel stretch or a side of the ring whole.
# A group with sinks on both sides of a macro is cut in the widest gap
# anywhere along either side instead, which puts them apart.
proc halves {points how} {
  lassign [spread $points] width height
  set axes [expr {$how eq "macro" ? {1 2} : ($width >= $height ? 1 : 2)}]
  set count [llength $points]
  set widest -1
  foreach axis $axes {
    set sorted [lsort -integer -index $axis $points]
    if {$how eq "median"} {
      return [list [lrange $sorted 0 [expr {$count / 2 - 1}]] [lrange $sorted [expr {$count / 2}] end]]
    }
    set first [expr {$how eq "macro" ? 1 : max(1, $count / 4)}]
    set last [expr {$how eq "macro" ? $count - 1 : min($count - 1, 3 * $count / 4)}]
    for {set i $first} {$i <= $last} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set halves [list [lrange $sorted 0 [expr {$i - 1}]] [lrange $sorted $i end]]
      }
    }
  }
  return $halves
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc across_macro {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    set across_x [expr {$x_min < $right && $x_max > $left}]
    set across_y [expr {$y_min < $top && $y_max > $bottom}]
    if {($across_x && $y_min < $bottom && $y_max > $top) || ($across_y && $x_min < $left && $x_max > $right)} {
      return 1
    }
  }
  return 0
}

# A group spans at most 450 um each way: a stretch of a channel or of one
# side of the boundary register, under one buffer with short leaves.
set group_side 450.0
proc cut_groups {sinks most avoid_macros} {
  lassign [spread $sinks] width height
  if {[llength $sinks] == 1} {
    return [list $sinks]
  }
  if {$width > $::group_side * 1000 || $height > $::group_side * 1000 || [llength $sinks] > $most} {
    set how side
  } elseif {$avoid_macros && [across_macro $sinks]} {
    set how macro
  } else {
    return [list $sinks]
  }
  concat {*}[lmap half [halves $sinks $how] {cut_groups $half $most $avoid_macros}]
}

# a buffer midway between the two halves, down to single loads
proc trunk {name points} {
  if {[llength $points] == 1} {
    return [lindex $points 0]
  }
  set children {}
  set index 0
  foreach half [halves $points median] {
    lappend children [trunk $name$index $half]
    incr index
  }
  set x [expr {([lindex $children 0 1] + [lindex $children 1 1]) / 2}]
  set y [expr {([lindex $children 0 2] + [lindex $children 1 2]) / 2}]
  set driver [add_buffer $name $x $y]
  foreach child $children {
    move_to [lindex $child 0] [[$driver findITerm X] getNet]
  }
  lassign [$driver getLocation] x y
  list [$driver findITerm A] $x $y
}

# Nets behind a gate or an inverter are built first, so that the gate
# can be moved to the top of its own trunk before its parent is built.
set group_sinks {}
set group_nets {}
set child_levels {}
set fixed_loads {}
set macro_drivers {}
foreach net_name [lreverse $tree_nets] {
  set net [$block findNet $net_name]
  set base [string map {. _ [ _ ] _ \\ _} $net_name]
  set sinks {}
  set macro_pins {}
  set loads {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
      continue
    }
    set box [$iterm getBBox]
    set point [list $iterm [$box xMin] [$box yMin]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $point
    } elseif {[dict exists $register_pins $iterm]} {
      lappend sinks $point
    } else {
      lappend loads $point
      if {[dict exists $child_nets $iterm]} {
        lappend gates $iterm
      } else {
        lappend fixed_loads [$iterm getInst]
      }
    }
  }

  # Sink groups. SRAM clock pins get groups of their own, of at most
  # eight pins, which their buffer drives directly.
  set index 0
  foreach {kind pins most} [list registers $sinks [llength $sinks] macros $macro_pins 8] {
    if {![llength $pins]} continue
    foreach group [cut_groups $pins $most [expr {$kind eq "registers"}]] {
      set name ${base}_group$index
      set xs [lmap sink $group {lindex $sink 1}]
      set ys [lmap sink $group {lindex $sink 2}]
      set driver [add_buffer $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      foreach sink $group {
        move_to [lindex $sink 0] [[$driver findITerm X] getNet]
      }
      lassign [$driver getLocation] x y
      lappend loads [list [$driver findITerm A] $x $y]
      if {$kind eq "registers"} {
        lappend group_nets $name
        dict set group_sinks $name [lmap sink $group {dict get $register_pins [lindex $sink 0]}]
      } else {
        lappend fixed_loads $driver
        lappend macro_drivers $driver
      }
      lassign [spread $group] width height
      puts [format "Group %-34s %4d %-9s %4.0f by %4.0f um at %4.0f %4.0f um" $name [llength $group] $kind \
        [expr {$width / 1e3}] [expr {$height / 1e3}] [expr {$x / 1e3}] [expr {$y / 1e3}]]
      incr index
    }
  }

  # trunk, fed by a buffer beside the pad or by the gate moved to its top
  if {![llength $loads]} continue
  set top [trunk ${base}_trunk $loads]
  set levels [expr {int(ceil(log([llength $loads]) / log(2)))}]
  if {$net_name in $root_nets} {
    lassign [$source getLocation] x y
    set feed [add_buffer ${base}_feed $x $y]
    move_to [lindex $top 0] [[$feed findITerm X] getNet]
    [$feed findITerm A] connect $net
  } else {
    move_to [lindex $top 0] $net
    $source setLocation {*}[free_location {*}[lrange $top 1 2]]
    dict set child_levels $net_name [expr {$levels + 1}]
  }
  puts "Trunk $net_name: [llength $loads] loads, $levels levels"

  # A clock gate and its own trunk put the gate's groups that many
  # buffers deeper than the groups beside it, so the gate's input is moved
  # that many levels up this trunk. An inverter's sinks act on the other
  # edge and are balanced among themselves.
  foreach iterm $gates {
    set gate [$iterm getInst]
    if {[get_property [get_lib_cells -of_objects [get_cells [string map {\\ {}} [$gate getName]]]] is_inverter]} continue
    for {set level 0} {$level < [dict get $child_levels [dict get $child_nets $iterm]]} {incr level} {
      set upper NULL
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match ${base}_trunk* [[$driver getInst] getName]]} {
          set upper [[[$driver getInst] findITerm A] getNet]
        }
      }
      if {$upper eq "NULL"} break
      move_to $iterm $upper
    }
    puts "Gate [$gate getName] joins the trunk of $net_name at [[$iterm getNet] getName]"
  }
}
detailed_placement

# Liberty's fanout limit of 8 binds the clock nets too. Trunks and group
# trees keep the default width and spacing on Metal3 to Metal5: at the
# default width the routed trunks stay under a fifth of the current limit
# and their slew well inside the clock slew limit, and few signal wires
# run beside them. The group trees are built of buf_8, because with the
# tree builder's own choice of buf_16 they took half as much power again
# for no gain in slew. repair_clock_nets buffers the longest trunk wires
# as well.
clock_tree_synthesis -clk_nets $group_nets -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 -apply_ndr none \
  -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_8
repair_clock_nets

# The tree builder hangs up to 16 cluster buffers on the root of a large
# group, twice the fanout limit. Such a net's loads are cut into runs of
# at most 8 along its longer side, each behind a buffer of its own, before
# the balancing, which then sees the extra stage.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set split_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= 8 || $driver eq "NULL" || [[[$driver getInst] getMaster] isPad]} continue

  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set parts [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $parts - 1) / $parts}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set part [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {double([tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]]) / [llength $part] / $dbu}]
    set y [expr {double([tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]]) / [llength $part] / $dbu}]
    set pins [lmap load $part {
      set iterm [lindex $load 0]
      sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    set name clock_split_$split_count
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name $name
    [[lindex $part 0 0] getNet] setSigType CLOCK
    incr split_count
  }
  puts "Clock net [$net getName]: [llength $loads] loads split in $parts"
}
puts "Clock fanout: $split_count split buffers"

detailed_placement

# group balance
set ::clock_tree_built 1
load_constraints constraints/func.sdc
set_wire_rc -clock -layer Metal4

# latency of the active edge at each pin, by clock and edge, in ns
proc edge_latencies {pins corner} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex [::clock_arrival::active_edge $vertex] $side] {
        lassign $key clock at edge
        if {$at eq $corner} {
          dict lappend times "$clock $edge" $time
        }
      }
    }
    dict for {class values} $times {
      dict lappend found $class [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2e-9}]
    }
  }
  return $found
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_parent {inst} {
  set input [clock_iterm $inst]
  if {$input eq "NULL"} {
    return NULL
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The trunks run for hundreds of microns around the macro rows, and on
# the routed wires of a trial they took up to ten times the delay that
# the placement estimate gave them, so a group that the estimate showed
# early came out 0.5 ns late behind two balance buffers. The balance
# therefore times the tree on global routes, which follow the detours.
global_route_adjustments
global_route -congestion_iterations 30

# Each round puts one buffer (about 0.13 ns at slow) in front of every
# group that is more than the window ahead of the latest group of its
# clock and edge. Where every group under a trunk buffer is early, the
# buffer goes in front of that trunk buffer instead.
set balance_window 0.15
set balance_cell sg13g2_buf_4

# After a balance buffer, the estimate of a rerouted clock net can be far
# off. On build J0 the BIST engine's first group, 350 um from its clock
# gate, read 0.713 ns later after one buffer, 0.5 ns behind every other
# group, and the rounds that followed delayed the others to it. On build
# J2's routed wires that group was the earliest of core_clk, 0.614 ns
# ahead of the latest register. A group whose estimate jumps by more than
# jump_limit in a round is therefore taken at its last estimate plus one
# buffer from then on, and is balanced no further.
set jump_limit 0.3
set buffer_delay 0.13
set previous_means {}
set pinned {}
for {set round 0} {$round < 14} {incr round} {
  estimate_parasitics -global_routing
  set spans {}
  set groups {}
  set means_now {}
  dict for {group pins} $group_sinks {
    dict for {class values} [edge_latencies $pins slow] {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {![dict exists $pinned $group] && [dict exists $previous_means $group] &&
          $mean - [dict get $previous_means $group] > $jump_limit} {
        dict set pinned $group [expr {[dict get $previous_means $group] + $buffer_delay}]
        puts [format "Balance round %d: %s reads %.3f ns later than in the last round, taken at %.3f ns" \
          $round $group [expr {$mean - [dict get $previous_means $group]}] [dict get $pinned $group]]
      }
      if {[dict exists $pinned $group]} {
        set mean [dict get $pinned $group]
      }
      dict set groups $class $group $mean
      dict set means_now $group $mean
      dict lappend spans $class {*}$values
    }
  }
  set previous_means $means_now

  set early {}
  dict for {class means} $groups {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set count 0
    dict for {group mean} $means {
      if {$mean < $latest - $balance_window && ![dict exists $pinned $group]} {
        dict set early $group 1
        incr count
      }
    }
    set values [dict get $spans $class]
    puts [format "Balance round %d %-14s %2d groups, sinks %.3f to %.3f ns at slow, %d groups early" \
      $round $class [dict size $means] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $count]
  }
  if {![dict size $early]} break

  # SRAM clock pins and the forwarded clock keep their place.
  set below {}
  foreach group $group_nets {
    set inst [$block findInst ${group}_driver]
    while {$inst ne "NULL"} {
      dict lappend below [$inst getName] $group
      set inst [clock_parent $inst]
    }
  }
  foreach inst $fixed_loads {
    while {$inst ne "NULL"} {
      dict lappend below [$inst getName] fixed
      set inst [clock_parent $inst]
    }
  }
  set delayed {}
  foreach group [dict keys $early] {
    set inst [$block findInst ${group}_driver]
    while {1} {
      set parent [clock_parent $inst]
      if {$parent eq "NULL"} break
      set late 0
      foreach other [dict get $below [$parent getName]] {
        if {![dict exists $early $other]} {
          set late 1
          break
        }
      }
      if {$late} break
      set inst $parent
    }
    dict set delayed [$inst getName] $inst
  }
  global_route -start_incremental
  set index 0
  dict for {name inst} $delayed {
    set input [clock_iterm $inst]
    set pin [get_pins "[string map {\\ {}} $name]/[[$input getMTerm] getName]"]
    set buffer_name clock_balance${round}_$index
    insert_buffer -buffer_cell $balance_cell -load_pins $pin -buffer_name $buffer_name -net_name $buffer_name
    [[clock_iterm $inst] getNet] setSigType CLOCK
    incr index
  }
  puts "Balance round $round: $index buffers"
  detailed_placement
  global_route -end_incremental
}
if {[dict size $early]} {
  puts "WARNING: [dict size $early] clock groups are still more than $balance_window ns early at slow"
}

# SRAM groups have no tree below their buffer, so they come out 0.4 to
# 0.7 ns ahead of the mean register arrival at slow, and skew over the
# registers and SRAM clock pins together would pass the limit. Each round
# puts one buffer in front of every SRAM group that is more than
# macro_lead ahead of the mean of its clock's registers. Some lead is
# kept, because it gives the SRAM read paths time and covers part of the
# hold time that the macro inputs ask for.
set macro_lead 0.25
set register_sinks [concat {*}[dict values $group_sinks]]
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -global_routing
  set means {}
  dict for {class values} [edge_latencies $register_sinks slow] {
    dict set means $class [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  set delayed {}
  foreach driver $macro_drivers {
    set pins {}
    foreach iterm [[[$driver findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL"} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend pins $pin
    }
    # Every SRAM port acts on the rising edge, and a write-only port has
    # no clock-to-output arc, which edge_latencies needs.
    foreach pin $pins {
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        set lead [expr {[dict get $means "$clock rise"] - [dict get $corners slow] * 1e9}]
        if {$lead > $macro_lead} {
          dict set delayed [$driver getName] $lead
        }
      }
    }
  }
  puts [format "Macro round %d: %d of %d SRAM groups more than %.2f ns early" $round \
    [dict size $delayed] [llength $macro_drivers] $macro_lead]
  if {![dict size $delayed]} break
  global_route -start_incremental
  set index 0
  foreach name [dict keys $delayed] {
    set buffer_name clock_macro${round}_$index
    insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $name/A] -buffer_name $buffer_name -net_name $buffer_name
    [[[$block findInst $name] findITerm A] getNet] setSigType CLOCK
    incr index
  }
  detailed_placement
  global_route -end_incremental
}
if {[dict size $delayed]} {
  puts "WARNING: [dict size $delayed] SRAM groups are still more than $macro_lead ns early at slow"
}

# The cell bus is timed at the pins against cell_clk_o, which takes the
# line clock from its trunk through the boundary register's output logic. The gates on that path come out of synthesis at the
# smallest drive, and through them and the long wire to the north-east
# pad the forwarded edge left about 2 ns after the data at the slow
# corner. They are given full drive here.
proc pad_inputs {pattern} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [string map {\\ {}} [$bterm getName]]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isPad]} {
        lappend pins [get_pins [$inst getName]/c2p]
      }
    }
  }
  return $pins
}

proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      return $pin
    }
  }
  return ""
}

set forwarded_cells {}
set pin [pad_inputs cell_clk_o]
while {$pin ne ""} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_IOPad* $master]} break
  lappend forwarded_cells $cell
  set pin [clock_input $cell]
}
foreach cell $forwarded_cells {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  regsub {_[0-9]+$} $master {} base
  foreach drive {4 2} {
    if {[llength [get_lib_cells -quiet */${base}_$drive]]} {
      replace_cell $cell ${base}_$drive
      puts "Forwarded clock: [get_full_name $cell] from $master to ${base}_$drive"
      break
    }
  }
}
detailed_placement

# The data pads then still switched ahead of the clock pad, whose rising
# edge is 0.85 ns slower than their falling one into the 5 pF load.
# Four delay cells in front of every cell bus pad move the data into its
# window, leaving about 0.6 ns of hold at the fast corner and 1.1 ns of
# setup at the slow one on the routed wires. With three, hold stayed
# under 0.1 ns, because the output stage's registers are only a group
# buffer and its tree behind the point where the forwarded clock leaves
# the trunk. The cells are dont-touch, so that later repairs keep them.
# Those repairs load both corners, which mixes the forwarded clock's
# latency, so they also leave the paths to cell_clk out, and the
# one-corner reports time the cell bus.
estimate_parasitics -placement
foreach pad_input [concat [pad_inputs cell_data_o*] [pad_inputs cell_soc_o]] {
  set name [string map {. _ [ _ ] {} / _} [get_full_name $pad_input]]
  foreach stage {1 2 3 4} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pad_input \
      -buffer_name ${name}_delay$stage -net_name ${name}_delay$stage
  }
}
set_dont_touch [get_cells *_c2p_delay*]
set_dont_touch $forwarded_cells
detailed_placement
save_stage 4_1_tree.odb

# timing on the built tree
set ::clock_tree_built 1
load_repair_constraints
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend register_clock_pins $pin
  }
}
foreach corner {slow fast} {
  dict for {class values} [edge_latencies $register_clock_pins $corner] {
    set values [lsort -real $values]
    puts [format "Clock %-14s %-4s registers %5d latency min %.3f mean %.3f max %.3f skew %.3f" $class $corner \
      [llength $values] [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }
}

# Every SRAM clock pin is on the core clock but the FIFOs' B ports,
# which are on the line clock. The SRAM groups hang on the trunks beside
# the register groups, delayed above to at most macro_lead ahead of the
# mean register arrival at the slow corner. Their inputs come straight
# from registers with several nanoseconds to spare.
set means {}
foreach clock {core_clk line_clk} {
  foreach corner {slow fast} {
    dict set means $clock $corner [mean_clock_arrival $clock $corner]
  }
}
foreach cell [get_cells -hierarchical *] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects $cell -filter "name =~ *CLK"] {
    set name [get_property $pin lib_pin_name]
    set expected [expr {$name eq "B_CLK" && [string match *u_cell_buffer* [get_full_name $cell]] ? "line_clk" : "core_clk"}]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict keys $arrivals] ne $expected} {
      error "[get_full_name $pin] is clocked by [dict keys $arrivals], not $expected"
    }
    set line [format "Macro clock %-72s %-8s" [get_full_name $pin] $expected]
    dict for {corner time} [dict get $arrivals $expected] {
      set offset [expr {$time * 1e9 - [dict get $means $expected $corner]}]
      append line [format "  %s %+.3f" $corner $offset]
      if {$offset > 0.05 || $offset < -$macro_lead - 0.15} {
        puts "WARNING: [get_full_name $pin] is [format %.3f $offset] ns off the mean register arrival at $corner"
      }
    }
    puts $line
  }
}

report_timing_by_corner "Tree" $::env(RESULTS_DIR)/4_1_tree.odb placement

exclude_forwarded_clocks
repair_timing -setup -hold -setup_margin $::env(TREE_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
report_hold_buffers
report_design_area

save_stage 4_cts.odb
report_timing_by_corner "Repaired tree" $::env(RESULTS_DIR)/4_cts.odb placement
