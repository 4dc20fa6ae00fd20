# Scan chains in placement order, with lockup latches between clock domains
source flow/load.tcl
load_stage 3_2_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock of a flop is named by the pad net at the root of its clock
# pin, through clock gates and buffers.
proc clock_root {net} {
  set source [driver $net]
  if {$source eq ""} {
    error "clock net [$net getName] has no driver"
  }
  set inst [$source getInst]
  if {[[$inst getMaster] isPad]} {
    return [$net getName]
  }
  foreach pin {CLK A} {
    set input [$inst findITerm $pin]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [clock_root [$input getNet]]
    }
  }
  error "clock net [$net getName] starts at [$inst getName], which is no pad, buffer or clock gate"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops and their clocks
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SCAN_FLOPS)} continue
  if {[string match $::env(SCAN_EXCLUDE) [$inst getName]]} {
    error "[$inst getName] is a scan flop, but the TAP stays out of the chains"
  }
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      error "[$inst getName]/$pin is connected already: the database is stitched"
    }
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend flops_by_clock $clock $inst
  set clock_of($inst) $clock
}
dict for {clock flops} $flops_by_clock {
  puts "Scan flops on $clock: [llength $flops]"
}

# Each clock's flops are ordered in a serpentine over bands of rows, the
# line clock upwards and the core clock downwards, so that the one chain
# that holds both changes clock where the two orders meet.
set band [expr {8 * round(3.78 * $dbu)}]
proc serpentine {flops band downwards} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    if {$downwards} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}
set order {}
foreach {clock downwards} {line_clk 0 core_clk 1} {
  if {[dict exists $flops_by_clock $clock]} {
    lappend order {*}[serpentine [dict get $flops_by_clock $clock] $band $downwards]
    dict unset flops_by_clock $clock
  }
}
if {[dict size $flops_by_clock]} {
  error "scan flops on unexpected clocks: [dict keys $flops_by_clock]"
}

# balanced chains, each starting at its south end
set total [llength $order]
set base [expr {$total / $chain_count}]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $total % $chain_count)}]
  set members [lrange $order $first [expr {$first + $length - 1}]]
  if {[lindex [center [lindex $members 0]] 1] > [lindex [center [lindex $members end]] 1]} {
    set members [lreverse $members]
  }
  lappend chains $members
  incr first $length
}

# A chain must not end on the first stage of a synchronizer, which
# would then drive a pad in test mode, nor feed a lockup latch from one.
# A spare flop may become such a first stage in a metal fix, which cannot
# stitch again, so it is kept out of both places as well. Such a flop
# trades places with the one before it.
proc first_stage {inst} {
  expr {[string match *sync_stage1* [$inst getName]] || [string match *release_stage1* [$inst getName]]
    || [string match spare_* [$inst getName]]}
}
set chains [lmap members $chains {
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    set next [lindex $members $index+1]
    if {![first_stage $inst] || ($next ne "" && $clock_of($next) eq $clock_of($inst))} continue
    set before [lindex $members $index-1]
    if {$index == 0 || [first_stage $before] || $clock_of($before) ne $clock_of($inst)} {
      error "no place in its chain for [$inst getName]"
    }
    puts "[$inst getName] trades places with [$before getName] in its chain"
    set members [lreplace $members $index-1 $index $inst $before]
  }
  set members
}]

# scan enable
set scan_enable [$block findNet u_core.scan_enable]
if {$scan_enable eq "NULL" || [driver $scan_enable] eq ""} {
  error "the core's scan enable net is missing"
}

# scan in after the line data pads, scan out at the cell data muxes
proc scan_in_net {chain} {
  set net [[ord::get_db_block] findNet "line_data\\\[$chain\\\]"]
  if {$net eq "NULL" || ![[[[driver $net] getInst] getMaster] isPad]} {
    error "line_data\[$chain\] is not driven by its pad"
  }
  return $net
}

proc scan_out_pin {chain} {
  set mux [[ord::get_db_block] findInst "u_core.g_scan_out\\\[$chain\\\].u_scan_out.u_select"]
  if {$mux eq "NULL"} {
    error "scan out mux $chain is missing"
  }
  return [$mux findITerm A1]
}

# The tie cells that held the scan outputs low go away with their nets.
proc release_tie {pin} {
  set net [$pin getNet]
  set tie [[driver $net] getInst]
  if {[[$tie getMaster] getName] ne "sg13g2_tielo"} {
    error "[[$pin getInst] getName]/A1 is not tied low"
  }
  $pin disconnect
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

proc place_near {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set lockups 0
set description [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $description "chain\tposition\tinstance\tcell\tclock\tscan_in\tscan_out"
set chain 0
foreach members $chains {
  set scan_in [scan_in_net $chain]
  set scan_out [scan_out_pin $chain]
  set previous ""
  set position 0
  foreach inst $members {
    set clock $clock_of($inst)
    if {$previous eq ""} {
      set shift_net $scan_in
    } else {
      set shift_net [[$previous findITerm Q] getNet]
      set previous_clock $clock_of($previous)
      if {$clock ne $previous_clock} {
        # Lockup latch, open while the launching clock is low, so that
        # the capturing domain takes the old bit even when its edge
        # comes late.
        set name "scan_lockup_${chain}_$lockups"
        set latch [odb::dbInst_create $block $lockup_master $name]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set tie_net [odb::dbNet_create $block ${name}_reset_n]
        set latch_net [odb::dbNet_create $block ${name}_q]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $shift_net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        place_near $latch $previous
        place_near $tie $previous
        puts $description [join [list $chain $position $name sg13g2_dllrq_1 $previous_clock "" ""] "\t"]
        incr position
        incr lockups
        set shift_net $latch_net
      }
    }
    [$inst findITerm SCD] connect $shift_net
    [$inst findITerm SCE] connect $scan_enable
    set in_port [expr {$previous eq "" ? "line_data_i\[$chain\]" : ""}]
    set out_port [expr {$inst eq [lindex $members end] ? "cell_data_o\[$chain\]" : ""}]
    puts $description [join [list $chain $position [string map {\\ {}} [$inst getName]] \
      [[$inst getMaster] getName] $clock $in_port $out_port] "\t"]
    incr position
    set previous $inst
  }
  release_tie $scan_out
  $scan_out connect [[$previous findITerm Q] getNet]
  puts [format "Scan chain %d: %d flops, line_data_i\[%d\] to cell_data_o\[%d\]" $chain [llength $members] $chain $chain]
  incr chain
}
close $description
puts "Scan chains: $total flops in $chain_count chains, $lockups lockup latches"

load_constraints constraints/func.sdc
check_constraints

# Held, the scan enable and the TAP's mode nets would keep fanouts in
# the thousands.
lift_mode_holds

# scan enable tree, new nets and latches
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
report_design_area

save_stage 3_3_scan.odb
