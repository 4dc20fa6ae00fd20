# Anchors for the hash ways' decode and compare logic
#
# Each way's result registers are fed by the SEC-DED decoder and tag
# compare from the registered macro word. Left free, the placer pulled
# these gates toward the way select and the host read mux, some to the
# far side of the macro row, and their global routes detoured round it
# (runs/back_end_first_pass.rst). The placer's fences diverged here
# (GPL-0305, with a negative region utilization), so instead each way's
# output and result registers are held in the channel that its macro's
# pins face while the gates between them are placed, and released for
# legalization afterwards.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set ::way_anchors {}
set anchored 0
foreach macro $macros {
  set name [string map {\\ {}} [$macro getName]]
  if {![regexp {g_way\[([0-9]+)\]\.u_way\.} $name -> way]} continue
  set prefix [string range $name 0 [expr {[string first .u_table. $name] - 1}]]

  # rows a halo and a row clear of the pin edge
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set near [expr {[$box yMax] + $halo + $row_height}]
    set step $row_height
  } else {
    set near [expr {[$box yMin] - $halo - 2 * $row_height}]
    set step [expr {-$row_height}]
  }

  set outputs 0
  set results {}
  foreach inst [$block getInsts] {
    if {![string match *dfr* [[$inst getMaster] getName]]} continue
    set inst_name [string map {\\ {}} [$inst getName]]
    if {![string equal -length [string length $prefix.] $prefix. $inst_name]} continue
    set local [string range $inst_name [string length $prefix.] end]
    if {[string match u_table.dout_q* $local]} {
      # beside the macro pin that drives it
      set source ""
      foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[[$iterm getInst] isBlock]} {
          set source $iterm
        }
      }
      if {$source eq ""} {
        error "$inst_name is not driven by its macro"
      }
      set pin_box [$source getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      $inst setLocation $x [expr {$near + ($outputs % 2) * $step}]
      $inst setPlacementStatus FIRM
      lappend ::way_anchors $inst
      incr outputs
    } elseif {![string match u_table.* $local]} {
      lappend results $inst
    }
  }

  # result registers two rows further out, about the middle of the macro
  set spacing [expr {round(12 * $dbu)}]
  set x [expr {([$box xMin] + [$box xMax] - [llength $results] * $spacing) / 2}]
  foreach inst $results {
    $inst setLocation $x [expr {$near + 2 * $step}]
    $inst setPlacementStatus FIRM
    lappend ::way_anchors $inst
    incr x $spacing
  }
  puts "Way $way anchors: $outputs output registers, [llength $results] result registers"
  if {$outputs != 64 || [llength $results] < 12} {
    error "way $way has an unexpected register set"
  }
  incr anchored
}
if {$anchored < 3} {
  error "found $anchored hash ways to anchor"
}
