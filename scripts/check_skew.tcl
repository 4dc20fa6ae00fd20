# Clock skew at the registers of each clock and active edge, at the corner named in SKEW_CORNER
set corner $::env(SKEW_CORNER)
set database $::env(PHYSICAL_ODB)
set limit 0.6
set clocks {core_clk line_clk tck}

source scripts/check_database.tcl
load_checked_database $corner $database func $::env(OBJECTS_DIR)/check_skew
set block [ord::get_db_block]

# Skew is read from the nominal arrivals, so the on-chip variation derates
# of the constraints are taken off.
unset_timing_derate

# Latency of the active edge at each register and SRAM clock pin (the
# FIFOs' B ports are on the line clock). Pins are sorted by the edge of
# the clock at its pad that they act on: the boundary register's update
# stage and the lockup latches work on the falling edge, half a period
# from the rest, and are compared only with each other. The spread is
# taken from the arrivals directly, because report_clock_skew reads far
# more than it on this kit.
sta::worst_slack_cmd max
set macros [::clock_arrival::macros]
set sinks {}
set macro_instances {}
foreach pin [sta::all_registers -clock_pins] {
  set macro [expr {[[[$pin instance] cell] name] in $macros}]
  if {$macro} {
    dict set macro_instances [get_full_name [$pin instance]] 1
  }
  set vertex [lindex [$pin vertices] 0]
  set active [::clock_arrival::active_edge $vertex]
  # A write-only SRAM port has no clock-to-output arc, and every SRAM
  # port acts on the rising edge.
  if {$macro && $active eq ""} {
    set active rise
  }
  if {$active eq ""} continue
  set times {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex $active $side] {
      lassign $key clock at edge
      dict lappend times [list $clock $edge] $time
    }
  }
  dict for {class values} $times {
    set latency [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2e-9}]
    dict lappend sinks $class [list $latency [get_full_name $pin] $macro]
  }
}

set failures 0
puts [format "\nSkew at the %s corner, limit %.3f ns" $corner $limit]
if {[dict size $macro_instances] != 11} {
  error "expected the clock pins of eleven SRAMs, found [dict size $macro_instances]"
}
puts [format "%-9s %-5s %9s %6s %10s %10s %8s %10s  %s" clock edge registers macros "earliest" "latest" skew "registers" verdict]
set details {}
foreach clock $clocks {
  set edges {}
  foreach class [dict keys $sinks] {
    lassign $class name edge
    if {$name eq $clock} {
      lappend edges $edge
    }
  }
  if {![llength $edges]} {
    puts [format "%-9s %-5s %9d %6s %10s %10s %8s %10s  %s" $clock - 0 - - - - - FAIL]
    incr failures
    continue
  }
  foreach edge [lsort $edges] {
    set rows [lsort -real -index 0 [dict get $sinks [list $clock $edge]]]
    lassign [lindex $rows 0] earliest earliest_pin
    lassign [lindex $rows end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set register_times [lmap row $rows { if {[lindex $row 2]} continue; lindex $row 0 }]
    set macro_rows [llength [lmap row $rows { if {![lindex $row 2]} continue; set row }]]
    set register_skew [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]
    set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%-9s %-5s %9d %6d %10.3f %10.3f %8.3f %10.3f  %s" $clock $edge \
      [expr {[llength $rows] - $macro_rows}] $macro_rows $earliest $latest $skew $register_skew $verdict]
    lappend details [format "%s %s earliest %s\n%s %s latest   %s" $clock $edge $earliest_pin $clock $edge $latest_pin]
  }
}
puts ""
puts [join $details "\n"]

if {$failures} {
  error "$failures clock edges miss the skew limit at $corner"
}
