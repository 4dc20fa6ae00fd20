# Memory BIST mode
create_clock -name core_clk -period 9.645 [get_ports core_clk_i]
create_clock -name line_clk -period 12.860 [get_ports line_clk_i]
create_clock -name tck -period 100.0 [get_ports tck_i]

# forwarded line clock
create_generated_clock -name cell_clk -source [get_ports line_clk_i] -divide_by 1 [get_ports cell_clk_o]

set_clock_uncertainty -setup 0.290 [get_clocks core_clk]
set_clock_uncertainty -setup 0.386 [get_clocks {line_clk cell_clk}]
set_clock_uncertainty -setup 3.000 [get_clocks tck]
set_clock_uncertainty -hold 0.050 [all_clocks]

source constraints/common.sdc
source constraints/asynchronous.sdc

# The BIST instruction is not the scan instruction.
set_case_analysis 0 [register_output u_core.u_tap.test_mode*]
# BIST instruction loaded and the engine running.
set_case_analysis 1 [register_output u_core.u_bist.bist_en*]
# The pads carry the core's outputs, not the boundary register's.
set_case_analysis 0 [register_output u_core.u_tap.extest*]

source constraints/scan_idle.sdc

set budgeted_ports {}
set held_ports {}
source constraints/unbudgeted.sdc
