# Core power grid from the four core supply pad pairs
source flow/load.tcl
load_stage 2_3_scan.odb

set block [ord::get_db_block]

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and straps on the two top metals, Metal1 rails in the rows.
# The ring is tied to the core supply bus of the pad ring at every pad,
# and that bus is fed by the VDD and VSS pads alone. The two rings stand
# 5 um apart: on TopMetal2, lines wider than 5 um with a parallel run of
# more than 50 um need 5 um of space (the kit's layout rules, TopMetal2,
# TM2.bR). The ring takes 27.5 um outside the core: 2.5 um offset, two
# 10 um rings and the 5 um space.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 2.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The SRAMs' supply pins run upright on Metal4 across the whole macro.
# Metal5 stripes cross them and meet the TopMetal1 straps above.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -halo 2.0 -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Feed points for drop analysis lie on the core rings, level with the
# middle of each VDD or VSS pad, so that sign-off feeds the grid from
# those eight pads alone.
set sources [open $::env(REPORTS_DIR)/grid_sources.toml w]
foreach {net_name pad_master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set net [$block findNet $net_name]
  set points {}
  foreach pad [$block getInsts] {
    if {[[$pad getMaster] getName] ne $pad_master} continue
    set pad_box [$pad getBBox]
    set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    set best {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getWireShapeType] ne "RING"} continue
        set x [expr {min(max($pad_x, [$wire xMin]), [$wire xMax])}]
        set y [expr {min(max($pad_y, [$wire yMin]), [$wire yMax])}]
        set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [[$wire getTechLayer] getName] $x $y]
        }
      }
    }
    if {$best eq ""} {
      error "$net_name has no ring"
    }
    lassign $best distance layer x y
    lappend points [format {["%s", %.3f, %.3f]} $layer \
      [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

# Every supply pin is on its net, and each net is one connected grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -dont_require_terminals -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

save_stage 2_4_grid.odb
