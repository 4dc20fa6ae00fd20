# Scan-mode paths that the constraints must leave timed: scan_en_i to
# every scan enable pin in capture, and hold into every synchronizer
# first stage that the core or line clock reaches in shift and capture
set database $::env(SCAN_TIMING_ODB)
set mode $::env(SCAN_TIMING_MODE)
set sdc [expr {[info exists ::env(SCAN_TIMING_SDC)] && $::env(SCAN_TIMING_SDC) ne "" ? $::env(SCAN_TIMING_SDC) : "constraints/$mode.sdc"}]

source flow/load.tcl
if {![file readable $database]} {
  error "$database does not exist"
}
read_db $database
load_constraints $sdc
set failures 0

# Scan enable pins: the SCE pin of every scan flop and clock gate. The
# tester switches scan_en_i around the capture edge, so in capture each
# must have a setup and a hold check from the port.
if {$mode eq "capture"} {
  set enables [get_pins -hierarchical */SCE]
  if {![llength $enables]} {
    error "no SCE pin found in $database"
  }
  set missing {}
  foreach pin $enables {
    foreach side {max min} {
      if {![llength [find_timing_paths -from [get_ports scan_en_i] -to $pin -path_delay $side]]} {
        lappend missing "[get_full_name $pin] ($side)"
      }
    }
  }
  puts [format "scan enable: %d SCE pins, %d checks missing" [llength $enables] [llength $missing]]
  foreach item [lrange $missing 0 9] {
    puts "  not timed from scan_en_i: $item"
  }
  if {[llength $missing]} {
    incr failures
  }
}

# Synchronizer first stages on the core and line clocks. One tester
# clock drives both clock pads, so a first stage that the other clock
# reaches has a hold relation like any other register. TCK is held
# still in scan, so its own first stages are left out.
set tck_registers [lmap register [all_registers -cells -clock tck] {get_full_name $register}]
set stages {}
foreach cell [get_cells -hierarchical *.sync_stage1*] {
  if {[get_full_name $cell] in $tck_registers} continue
  lappend stages {*}[get_pins -of_objects $cell -filter "name == D"]
}
if {![llength $stages]} {
  error "no synchronizer first stage on the core or line clock found in $database"
}
set reached 0
set missing {}
foreach pin $stages {
  foreach clock {core_clk line_clk} {
    if {![llength [find_timing_paths -from [get_clocks $clock] -to $pin -path_delay max]]} continue
    incr reached
    if {![llength [find_timing_paths -from [get_clocks $clock] -to $pin -path_delay min]]} {
      lappend missing "[get_full_name $pin] from $clock"
    }
  }
}
puts [format "first stages: %d, %d reached from core_clk or line_clk, %d without a hold check" \
  [llength $stages] $reached [llength $missing]]
foreach item [lrange $missing 0 9] {
  puts "  no hold check: $item"
}
if {[llength $missing] || !$reached} {
  incr failures
}

if {$failures} {
  error "$mode: scan-mode timing is cut in $failures places"
}
puts "$mode: PASS"
