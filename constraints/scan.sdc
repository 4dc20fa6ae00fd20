# Scan test at 20 MHz, shared by the shift and capture modes

# One tester clock drives both clock pads, so the core and line domains
# are timed as one, synchronizer inputs included.
create_clock -name core_clk -period 50.0 [get_ports core_clk_i]
create_clock -name line_clk -period 50.0 [get_ports line_clk_i]
create_clock -name tck -period 100.0 [get_ports tck_i]

set_clock_uncertainty -setup 1.500 [get_clocks {core_clk line_clk}]
set_clock_uncertainty -setup 3.000 [get_clocks tck]
set_clock_uncertainty -hold 0.050 [all_clocks]

source constraints/common.sdc

# SCAN_MODE loaded in the TAP.
set_case_analysis 1 [register_output u_core.u_tap.test_mode*]
# SCAN_MODE is not the EXTEST instruction.
set_case_analysis 0 [register_output u_core.u_tap.extest*]

# The tester holds TCK still while it scans, so the TAP's registers
# launch nothing into the core's synchronizers.
set_false_path -hold -from [get_clocks tck] -to $first_stages
# TCK still, as above, so the boundary register, the BIST data register
# and DONE's synchronizer capture nothing.
set_false_path -hold -from [get_clocks {core_clk line_clk}] -to $tap_data
