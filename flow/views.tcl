# Hand-off views from the final database, one step a session (VIEWS_STEP)
set step $::env(VIEWS_STEP)
if {$step in {database constraints corner check_constraints check_parasitics}} {
  source flow/load.tcl
}
set views $::env(VIEWS_DIR)
set logs $views/logs
set design crossbill_upc

# Worst slack, endpoint count and slack sum of each capture clock, setup
# and hold. A written SDC must give the figures of its sources on the
# same netlist, to the rounding of write_sdc (flow/fingerprint.tcl).
proc write_timing_fingerprint {file} {
  set lines {}
  foreach delay {max min} {
    set figures {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      set clock [get_property $path endpoint_clock]
      set name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
      set slack [get_property $path slack]
      if {![dict exists $figures $name]} {
        dict set figures $name [list 0 $slack 0.0]
      }
      lassign [dict get $figures $name] count worst sum
      dict set figures $name [list [incr count] [expr {min($worst, $slack)}] [expr {$sum + $slack}]]
    }
    foreach name [lsort [dict keys $figures]] {
      lassign [dict get $figures $name] count worst sum
      lappend lines [format "%s %-10s endpoints %6d worst %9.3f sum %12.3f" $delay $name $count $worst $sum]
    }
  }
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
}

source flow/fingerprint.tcl

# Runs a read command and fails on any warning or error that it prints.
# OpenROAD's messages pass through its logger, OpenSTA's through its
# report.
proc read_quietly {args} {
  set openroad [llength [info commands utl::teeStringBegin]]
  if {$openroad} {
    utl::teeStringBegin
  } else {
    sta::redirect_string_begin
  }
  set failed [catch {uplevel 1 $args} result]
  if {$openroad} {
    set messages [utl::teeStringEnd]
  } else {
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
  }
  if {$failed} {
    error "$args: $result"
  }
  if {[regexp -line {^(Warning|Error|\[WARNING|\[ERROR).*$} $messages line]} {
    error "$args: $line"
  }
}

switch $step {
  database {
    load_stage 6_final.odb

    # The plain netlist leaves out every cell without signal pins, as
    # the flow's own does. The one with supplies keeps the supply pads
    # and leaves out only fill, pad fillers and corners.
    set physical_only {}
    set spacers {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signal_pins [lmap mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} continue
          set mterm
        }]
        if {![llength $signal_pins]} {
          lappend physical_only [$master getName]
        }
        if {[$master getType] in {CORE_SPACER PAD_SPACER}} {
          lappend spacers [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $views/$design.v
    write_verilog -include_pwr_gnd -remove_cells $spacers $views/${design}_power.v

    # The die is a wire-bonded part, so every layer is blocked over the
    # whole die, and the bond pads on TopMetal2 are its pins.
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }

  constraints {
    set mode $::env(VIEWS_MODE)
    load_stage 6_final.odb
    set ::clock_tree_built 1
    load_constraints constraints/$mode.sdc

    set written $logs/write_sdc_$mode.sdc
    write_sdc -no_timestamp $written
    set channel [open $written]
    set body [read $channel]
    close $channel
    set channel [open $views/${design}_$mode.sdc w]
    puts $channel "# $design, $mode mode, written by write_sdc from constraints/$mode.sdc"
    puts $channel "# on the final database, with clocks propagated through the built trees"
    puts $channel "set_units -time ns -capacitance pF"
    puts -nonewline $channel $body
    close $channel

    write_timing_fingerprint $logs/constraints_$mode.timing
  }

  corner {
    set corner $::env(CORNERS)
    if {[llength $corner] != 1} {
      error "a timing view is written with one corner loaded, not $corner"
    }
    load_stage 6_final.odb

    # LEF cut resistances and the corner's capacitance, as in the flow
    source flow/extraction.tcl
    extract_corners [list $corner] $views/$design

    # Model constraints: the functional ones without the board's driver
    # on the clock pads, whose delay would enter every arc of the model,
    # and without the forwarded clock, because a clock defined on an
    # output port makes timing groups from that port. Commands that
    # write_sdc continues over several lines are joined first.
    set channel [open $views/${design}_func.sdc]
    set functional [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set clock_ports [regexp -all -inline {create_clock [^\n]*\[get_ports \{([^\}]+)\}\]} $functional]
    set clock_ports [lmap {match port} $clock_ports {set port}]
    set forwarded {}
    set forwarded_ports {}
    foreach {match clock port} [regexp -all -inline {create_generated_clock -name (\S+) [^\n]*\[get_ports \{([^\}]+)\}\]} $functional] {
      lappend forwarded $clock
      lappend forwarded_ports $port
    }
    set kept {}
    foreach line [split $functional "\n"] {
      if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]} $line -> port] && $port in $clock_ports} continue
      set named 0
      foreach clock $forwarded {
        if {[regexp "\\m$clock\\M" $line]} {
          set named 1
        }
      }
      if {!$named} {
        lappend kept $line
      }
    }
    set model_sdc $logs/model_$corner.sdc
    set channel [open $model_sdc w]
    puts $channel [join $kept "\n"]
    close $channel

    read_quietly read_sdc $model_sdc
    read_spef $views/${design}_$corner.spef
    report_parasitic_annotation
    report_worst_slack -max
    report_worst_slack -min
    set model $views/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $model

    # write_timing_model gives a forwarded clock's output both tables on
    # each edge arc. The crossed ones (a fall after the rising edge, a
    # rise after the falling edge) went negative and changed from one
    # run to the next, so only the output's own edge is kept.
    set channel [open $model]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set pin ""
    set edge ""
    set skip ""
    foreach line $lines {
      if {$skip ne ""} {
        if {$line eq $skip} {
          set skip ""
        }
        continue
      }
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\) \{$} $line]} {
        set edge ""
      }
      regexp {timing_type : (rising|falling)_edge;} $line -> edge
      if {$pin in $forwarded_ports
          && [regexp {^(\s*)(cell_|)(rise|fall)(_transition|)\(\S+\) \{$} $line -> indent - direction]
          && (($edge eq "rising" && $direction eq "fall") || ($edge eq "falling" && $direction eq "rise"))} {
        set skip "$indent\}"
        continue
      }
      lappend kept $line
    }
    set channel [open $model w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
  }

  check_liberty {
    set corner $::env(VIEWS_CORNER)
    read_quietly read_liberty $views/${design}_$corner.lib

    # One clock-to-output arc, line clock to start-of-cell, at the
    # board's 5 pF
    set wrapper $logs/check_liberty_$corner.v
    set channel [open $wrapper w]
    puts $channel "module check_wrapper (line_clk_i, cell_soc_o);"
    puts $channel "  input line_clk_i;"
    puts $channel "  output cell_soc_o;"
    puts $channel "  $design u_model (.line_clk_i(line_clk_i), .cell_soc_o(cell_soc_o));"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design check_wrapper
    set_load 5.0 [get_ports cell_soc_o]
    set edges [get_timing_edges -from u_model/line_clk_i -to u_model/cell_soc_o]
    if {[llength $edges] != 1} {
      error "[llength $edges] arcs from line_clk_i to cell_soc_o in the $corner view"
    }
    set rise [get_property $edges delay_max_rise]
    set fall [get_property $edges delay_max_fall]
    set channel [open $logs/check_liberty_$corner.txt w]
    puts $channel "$corner $rise $fall"
    close $channel
    puts "$corner view: line_clk_i to cell_soc_o rise $rise ns, fall $fall ns at 5 pF"
  }

  check_corners {
    # The fast view must be clearly faster than the slow one, with the
    # typical view between them. A fast view that carries the slow
    # corner's clock-to-output fails here.
    set delays {}
    foreach corner {slow typ fast} {
      set channel [open $logs/check_liberty_$corner.txt]
      lassign [read $channel] name rise fall
      close $channel
      dict set delays $corner $rise
    }
    set slow [dict get $delays slow]
    set typ [dict get $delays typ]
    set fast [dict get $delays fast]
    puts [format "line_clk_i to cell_soc_o: slow %.3f, typ %.3f, fast %.3f ns (fast/slow %.2f)" \
      $slow $typ $fast [expr {$fast / $slow}]]
    if {!($fast < $typ && $typ < $slow && $fast < 0.8 * $slow)} {
      error "the corner views are not ordered slow > typ > fast with fast under 0.8 of slow"
    }
  }

  check_constraints {
    set mode $::env(VIEWS_MODE)
    set sdc $views/${design}_$mode.sdc
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    if {[regexp -line {^\s*(source|proc|read_sdc)\M.*$} $text line]} {
      error "$sdc reads another file or defines a procedure: $line"
    }
    read_verilog $views/$design.v
    link_design $design
    read_quietly read_sdc $sdc

    # same figures as the sources gave on the database
    set fingerprint $logs/check_constraints_$mode.timing
    write_timing_fingerprint $fingerprint
    foreach file [list $logs/constraints_$mode.timing $fingerprint] {
      set channel [open $file]
      lappend figures [read $channel]
      close $channel
    }
    if {![fingerprints_agree {*}$figures]} {
      error "$sdc times differently from constraints/$mode.sdc:\n[lindex $figures 0]\n--\n[lindex $figures 1]"
    }
    puts [lindex $figures 1]
  }

  check_parasitics {
    set corner $::env(CORNERS)
    read_verilog $views/$design.v
    link_design $design
    read_quietly read_sdc $views/${design}_func.sdc
    read_quietly read_spef $views/${design}_$corner.spef
    report_parasitic_annotation
    report_worst_slack -max
    report_worst_slack -min
  }

  check_abstract {
    read_quietly read_lef $::env(TECH_LEF)
    read_quietly read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "$views/$design.lef holds no macro $design"
    }

    # size against the final DEF's die area
    set channel [open $::env(RESULTS_DIR)/6_final.def]
    set header [read $channel 100000]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $header -> dbu_per_micron] ||
        ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> x0 y0 x1 y1]} {
      error "no die area in 6_final.def"
    }
    set lef_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $lef_dbu}]
    set height [expr {double([$master getHeight]) / $lef_dbu}]
    set die_width [expr {double($x1 - $x0) / $dbu_per_micron}]
    set die_height [expr {double($y1 - $y0) / $dbu_per_micron}]
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
      error "abstract is $width by $height um, the die $die_width by $die_height um"
    }

    # signal pins against the netlist's ports, supplies by name
    set channel [open $views/$design.v]
    set netlist [read $channel]
    close $channel
    regexp {module \S+ \(([^;]*)\);} $netlist -> port_list
    set ports [lsort [lmap port [split $port_list ","] {string trim $port}]]
    set signal_pins {}
    set supply_pins {}
    foreach mterm [$master getMTerms] {
      set name [regsub {\[\d+\]$} [$mterm getName] ""]
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $name
      } elseif {$name ni $signal_pins} {
        lappend signal_pins $name
      }
      if {![llength [$mterm getMPins]]} {
        error "pin [$mterm getName] has no shape"
      }
    }
    if {[lsort $signal_pins] ne $ports} {
      error "abstract pins differ from the netlist's ports"
    }
    if {[lsort $supply_pins] ne {IOVDD IOVSS VDD VSS}} {
      error "abstract supplies are [lsort $supply_pins]"
    }
    puts [format "abstract %s: %.2f by %.2f um, %d pins (%d supplies), class %s" \
      $design $width $height [llength [$master getMTerms]] [llength $supply_pins] [$master getType]]
  }

  default {
    error "unknown step $step"
  }
}
