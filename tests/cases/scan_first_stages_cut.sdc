# Bad input for scripts/scan_timing.tcl: shift constraints that cut hold
# into every synchronizer first stage, as if the clocks were asynchronous
source constraints/shift.sdc
set_false_path -hold -to $first_stages
