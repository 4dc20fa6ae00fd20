#!/usr/bin/env tclsh
# The views' constraint check on its cases: a written SDC from build J0
# that moved a slack sum by 1 ps must agree with its source, and the same
# figures with 11.457 ns less hold slack in core_clk must not.
source flow/fingerprint.tcl

proc read_file {name} {
  set channel [open tests/cases/$name]
  set text [read $channel]
  close $channel
  return $text
}

set source [read_file fingerprint_capture_source.timing]
set failures 0
foreach {name expected} {fingerprint_capture_written.timing 1 fingerprint_capture_slower.timing 0} {
  set agree [fingerprints_agree $source [read_file $name]]
  puts [format "%s %s: %s" [expr {$agree == $expected ? "PASS" : "FAIL"}] $name \
    [expr {$agree ? "agrees" : "differs"}]]
  if {$agree != $expected} {
    incr failures
  }
}
exit [expr {$failures > 0}]
