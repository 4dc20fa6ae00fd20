# Power of one load at the slow corner: the BIST or workload run's activity, or the scan shift estimate
set load $::env(LOAD)
set database $::env(PHYSICAL_ODB)
set loads $::env(LOADS_DIR)
set modes {bist bist workload func shift shift}
if {![dict exists $modes $load]} {
  error "LOAD is $load, not one of [dict keys $modes]"
}
set mode [dict get $modes $load]

# The slow corner, as in sign-off's power run, whose drop limit is 2% of
# its 1.08 V.
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
if {![file exists $database]} {
  error "$database does not exist"
}
read_db $database
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source flow/extraction.tcl
load_check_parasitics slow $::env(OBJECTS_DIR)/load_power_$load

if {$load eq "shift"} {
  # No simulation of the chains gives activity, so shift is estimated.
  # Every register output takes a new random bit on half of the 50 ns
  # shift cycles, the scan inputs likewise, other inputs stand still, and
  # the timer carries the activity on through the logic that they feed.
  # Densities are in transitions a nanosecond.
  set rate [expr {0.5 / 50.0}]
  set_power_activity -input -density 0 -duty 0
  set_power_activity -input_ports [get_ports {line_data_i[0] line_data_i[1] line_data_i[2] line_data_i[3]
    line_data_i[4] line_data_i[5] line_data_i[6] line_data_i[7]}] -density $rate -duty 0.5
  set outputs {}
  foreach cell [all_registers -cells] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    lappend outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
  set_power_activity -pins $outputs -density $rate -duty 0.5
  set window "estimate, [llength $outputs] register outputs at 0.5 a cycle"
} else {
  set saif $loads/$load.saif
  if {![file exists $saif]} {
    error "$saif does not exist"
  }
  set stream [open $saif]
  set duration ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\(DURATION ([0-9]+)\)$} $line -> duration]} break
  }
  close $stream
  if {$duration eq ""} {
    error "$saif gives no DURATION"
  }
  read_saif -scope load_trace/bench/dut $saif

  # As for sign-off's power, 95% of the pins must have their activity
  # from the run.
  utl::redirectStringBegin
  report_activity_annotation
  set report [utl::redirectStringEnd]
  set counts {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\w+)\s+([0-9]+)$} [string trim $line] -> source count]} {
      dict set counts $source $count
    }
  }
  if {![dict exists $counts unannotated] || ![dict exists $counts saif]} {
    error "report_activity_annotation gave no counts: $report"
  }
  # A pin that the SAIF gives both as a net and as a port of a cell is
  # counted twice, and the count of unannotated pins then wraps below 0.
  if {[dict get $counts unannotated] >= 2**63} {
    dict set counts unannotated 0
  }
  set pins [tcl::mathop::+ {*}[dict values $counts]]
  set annotated [expr {100.0 * (1 - double([dict get $counts unannotated]) / $pins)}]
  if {$annotated < 95.0} {
    error [format "%s: only %.1f%% of %d pins have activity from %s" $load $annotated $pins $saif]
  }
  set window [format "%.1f us of the %s run, %.1f%% of %d pins annotated" \
    [expr {$duration * 1e-6}] $load $annotated $pins]
}

report_power
set power [sta::design_power [sta::cmd_scene]]
lassign $power internal switching leakage total
set macro [lindex $power 19]
set pad [lindex $power 23]

# The pads draw mostly from the I/O supply, and sign-off's drop analysis
# leaves their current out, so loads are compared without them.
set core [expr {$total - $pad}]
set line [join [list $load $mode {*}[lmap watts [list $core $total $internal $switching $leakage $macro $pad] {
  format %.3f [expr {$watts * 1e3}]
}] $window] "\t"]
puts "LOAD $line"
set stream [open $loads/$load.power w]
puts $stream $line
close $stream
