# Two timing fingerprints agree when they list the same clocks with the
# same endpoint counts, worst slacks within 1 ps, and slack sums within
# 0.1 ps an endpoint. write_sdc prints times to 0.1 ps, so a written SDC
# can move each slack by up to 0.05 ps.
proc fingerprints_agree {first second} {
  set first_lines [split [string trim $first] "\n"]
  set second_lines [split [string trim $second] "\n"]
  if {![llength $first_lines] || [llength $first_lines] != [llength $second_lines]} {
    return 0
  }
  foreach line $first_lines other $second_lines {
    set pattern {^(max|min) +(\S+) +endpoints +(\d+) +worst +(\S+) +sum +(\S+)$}
    if {![regexp $pattern $line -> delay clock count worst sum] ||
        ![regexp $pattern $other -> other_delay other_clock other_count other_worst other_sum]} {
      return 0
    }
    if {$delay ne $other_delay || $clock ne $other_clock || $count != $other_count} {
      return 0
    }
    if {abs($worst - $other_worst) > 0.001 || abs($sum - $other_sum) > 0.0001 * $count} {
      return 0
    }
  }
  return 1
}
