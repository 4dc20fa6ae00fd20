# Functional mode
create_clock -name core_clk -period 9.645 [get_ports core_clk_i]
create_clock -name line_clk -period 12.860 [get_ports line_clk_i]
create_clock -name tck -period 100.0 [get_ports tck_i]

# The cell bus is timed at the pins against the forwarded line clock.
create_generated_clock -name cell_clk -source [get_ports line_clk_i] -divide_by 1 [get_ports cell_clk_o]

set_clock_uncertainty -setup 0.290 [get_clocks core_clk]
set_clock_uncertainty -setup 0.386 [get_clocks {line_clk cell_clk}]
set_clock_uncertainty -setup 3.000 [get_clocks tck]
set_clock_uncertainty -hold 0.050 [all_clocks]

source constraints/common.sdc
source constraints/asynchronous.sdc

# The TAP holds no test instruction in normal operation.
set_case_analysis 0 [register_output u_core.u_tap.test_mode*]
# BIST runs only under its own instruction.
set_case_analysis 0 [register_output u_core.u_bist.bist_en*]
# The pads carry the core's outputs, not the boundary register's.
set_case_analysis 0 [register_output u_core.u_tap.extest*]

source constraints/scan_idle.sdc

# mean clock arrival, for the back end's clock reports
source /opt/signoff/sdc.tcl

# The line input is timed at the pins against line_clk_i, so the line
# clock tree's latency counts against these paths.
set line_inputs [get_ports {line_valid_i line_data_i[*]}]
set_input_delay -clock line_clk -max 5.8 $line_inputs
set_input_delay -clock line_clk -min 1.0 $line_inputs

# cell output against the forwarded clock
set cell_outputs [get_ports {cell_soc_o cell_data_o[*]}]
set_output_delay -clock cell_clk -max 6.4 $cell_outputs
set_output_delay -clock cell_clk -min 0.0 $cell_outputs

source constraints/jtag_pins.sdc

# The SPI pins are sampled through synchronizers, the resets are
# released through them, and scan enable is static outside test mode.
# None has a clock at the board, so each is bounded by one core period.
set asynchronous_inputs [get_ports {spi_sclk_i spi_cs_n_i spi_mosi_i rst_n_i trst_n_i scan_en_i}]
set_max_delay -ignore_clock_latency 9.645 -from $asynchronous_inputs
# No clock at the board, so no hold relation.
set_false_path -hold -from $asynchronous_inputs

# The host samples MISO on its own SCLK, about 50 ns after the part
# changes it, so the pin is bounded by one core period.
set_max_delay -ignore_clock_latency 9.645 -to [get_ports spi_miso_o]
# The host's sampling edge is asynchronous to the core clock.
set_false_path -hold -to [get_ports spi_miso_o]
