# Clock skew at the registers of each functional clock, at the corner named in SKEW_CORNER
set corner $::env(SKEW_CORNER)
set database $::env(PHYSICAL_ODB)
set limit 0.6

# One corner per session, because with several loaded a clock's latency
# mixes them.
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
if {![file exists $database]} {
  error "$database does not exist"
}
read_db $database
set block [ord::get_db_block]

# A routed database is extracted. Only a tree database in development,
# which has no signal wires yet, falls back to the placement estimate.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {$routed} {
  # The extraction annotates no timing corner by itself, so it is read
  # back from its SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/check_skew_$corner.spef
  write_spef $spef
  read_spef $spef
  utl::redirectStringBegin
  report_parasitic_annotation
  set annotation [utl::redirectStringEnd]
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]
      || $unannotated > 0.05 * [llength [get_nets *]]} {
    error "the extracted parasitics miss many nets: $annotation"
  }
  puts "Parasitics: extracted from the routed wires"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  puts "Parasitics: placement estimate, since $database has no signal wires"
}

# Skew is read from the nominal arrivals, so the on-chip variation derates
# of the constraints are taken off.
unset_timing_derate

# Latencies of the active edge at each register clock pin, macros left out.
# The spread is taken from these directly, because report_clock_skew reads
# far more than it on this kit.
set lockup_master sg13g2_dllrq_1
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set failures 0
foreach clock {core_clk line_clk tck} {
  if {![dict exists $arrivals $clock]} {
    puts "FAIL $clock reaches no register at $corner"
    incr failures
    continue
  }
  set flops {}
  set latches {}
  dict for {pin corners} [dict get $arrivals $clock] {
    if {![dict exists $corners $corner]} {
      error "[get_full_name $pin] has no arrival at $corner"
    }
    set time [expr {[dict get $corners $corner] * 1e9}]
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {$master eq $lockup_master} {
      lappend latches [list $time [get_full_name $pin]]
    } else {
      lappend flops [list $time [get_full_name $pin]]
    }
  }
  set flops [lsort -real -index 0 $flops]
  lassign [lindex $flops 0] earliest earliest_pin
  lassign [lindex $flops end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s skew %-8s %-4s %4d registers  latency %.3f to %.3f ns  skew %.3f ns (limit %.1f)" \
    $verdict $clock $corner [llength $flops] $earliest $latest $skew $limit]
  puts [format "     earliest %s\n     latest   %s" $earliest_pin $latest_pin]

  # A lockup latch opens on the falling edge, half a period after the
  # flops that launch into it, so it is given beside the flops' range and
  # not held to it.
  foreach latch $latches {
    lassign $latch time name
    puts [format "     lockup latch %s falling edge at %.3f ns" $name $time]
  }
}

if {$failures} {
  error "$failures clocks miss the skew limit at $corner"
}
