# Boundary scan mode
create_clock -name core_clk -period 9.645 [get_ports core_clk_i]
create_clock -name line_clk -period 12.860 [get_ports line_clk_i]
create_clock -name tck -period 100.0 [get_ports tck_i]

set_clock_uncertainty -setup 0.290 [get_clocks core_clk]
set_clock_uncertainty -setup 0.386 [get_clocks line_clk]
set_clock_uncertainty -setup 3.000 [get_clocks tck]
set_clock_uncertainty -hold 0.050 [all_clocks]

source constraints/common.sdc
source constraints/asynchronous.sdc

# EXTEST is not the scan instruction.
set_case_analysis 0 [register_output u_core.u_tap.test_mode*]
# EXTEST is not the BIST instruction.
set_case_analysis 0 [register_output u_core.u_bist.bist_en*]
# EXTEST loaded, so the boundary register's update stage drives the pads.
set_case_analysis 1 [register_output u_core.u_tap.extest*]

source constraints/scan_idle.sdc

source constraints/jtag_pins.sdc

set budgeted_ports [get_ports {tdi_i tms_i tdo_o}]
set held_ports {}
source constraints/unbudgeted.sdc
