# Scan data while the chains are held still

# The core's scan enable is test_mode AND scan_en_i, and every mode that
# sources this file holds test_mode at 0 by case analysis, so no flop
# takes its SCD pin. OpenSTA times SCD whatever the enable is, so the
# shift paths would otherwise set the setup slack of these modes.
set line_scan_data [get_pins -of_objects [all_registers -cells -clock line_clk] -filter "name == SCD"]
set core_scan_data [get_pins -of_objects [all_registers -cells -clock core_clk] -filter "name == SCD"]

# Scan enable held at 0 by case analysis, as above. Hold stays timed,
# because it is the shift mode's hold check too, and the back end
# repairs hold from the functional constraints.
set_false_path -setup -from [get_clocks line_clk] -to $line_scan_data
# Scan enable held at 0, and hold kept, as above.
set_false_path -setup -from [get_clocks core_clk] -to $core_scan_data

# The lockup latch, where a chain passes from the line clock to the core
# clock, and line_data_i, which enters the chains that start on the core
# clock, reach core clock scan flops. These paths carry nothing here
# either, but they cross between asynchronous clocks, so they keep a
# bound of one core period like a synchronizer input.
set_max_delay -ignore_clock_latency 9.645 -from [get_clocks line_clk] -to $core_scan_data
# Asynchronous launch and capture, so no hold relation.
set_false_path -hold -from [get_clocks line_clk] -to $core_scan_data
