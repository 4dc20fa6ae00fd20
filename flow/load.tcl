# Stage database loading and the constraint checks every stage shares

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

proc load_stage {database} {
  read_db $::env(RESULTS_DIR)/$database
}

# A constraint that matches nothing only warns in OpenSTA, so the log of
# read_sdc is searched for it, and check_setup is held to no finding.
proc load_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*(not found|no valid objects).*$} $messages line]} {
    error "$sdc matches nothing: $line"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# The flow repairs from the functional constraints, but the scan capture
# mode times hold into the synchronizer first stages as well, since one
# tester clock drives both clock pads there. core_clk and line_clk share
# a rising edge every 38.58 ns (four and three periods), so with the
# functional mode's hold exception on those pins lifted the check here is
# the capture mode's.
proc load_repair_constraints {} {
  load_constraints constraints/func.sdc
  unset_path_exceptions -hold -to [get_pins -of_objects [get_cells *.sync_stage1*] -filter "name == D"]
}

# The functional constraints hold the test-mode, BIST-enable and EXTEST
# registers at 0, and repair_design and the slew and capacitance reports
# pass over a net that case analysis holds. The nets behind those
# registers, the scan-enable tree among them, are active in the test
# modes and judged there, so electrical repairs and reports lift the
# holds while they run.
set ::mode_registers {u_core.u_tap.test_mode* u_core.u_bist.bist_en* u_core.u_tap.extest*}
proc lift_mode_holds {} {
  foreach pattern $::mode_registers {
    unset_case_analysis [register_output $pattern]
  }
}
proc restore_mode_holds {} {
  foreach pattern $::mode_registers {
    set_case_analysis 0 [register_output $pattern]
  }
}

# Nets between the three channels can cross the macro rows only in the
# middle gap and the side margins, so Metal2 and Metal3 keep most of their
# capacity: 0.65 and 0.5 overflowed there (runs/global_route_trials.rst).
proc global_route_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.25
  set_global_routing_layer_adjustment Metal3 0.25
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

# Scan inputs stay open until the chains are stitched after global
# placement, so an open pin is no finding. OpenSTA also lists an
# endpoint that only a bounded asynchronous pin reaches, though
# set_max_delay times it, and the port of a forwarded clock.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set report [utl::redirectStringEnd]
  set findings {}
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning:*" $line]} continue
    set pin [sta::find_pin $line]
    if {$pin ne "NULL" && ![$pin is_top_level_port] && [$pin net] eq "NULL"} continue
    if {$pin ne "NULL" && [sta::is_clock_src $pin]} continue
    if {$pin ne "NULL" && [llength [find_timing_paths -to $pin -path_delay max]]} continue
    lappend findings $line
  }
  if {[llength $findings]} {
    puts $report
    error "check_setup finds [llength $findings] problems: [lrange $findings 0 9]"
  }
}

proc save_stage {database} {
  write_db $::env(RESULTS_DIR)/$database
}
