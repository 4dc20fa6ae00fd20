# Crossings where the core, line and TCK clocks are asynchronous

# Crossings into a synchronizer are bounded by one core period, so that
# the second stage sees a settled value.
set_max_delay -ignore_clock_latency 9.645 -to $first_stages
# Launch and capture clocks are asynchronous, so there is no hold relation.
set_false_path -hold -to $first_stages

# Bounded like a synchronizer input, because a sample is taken at an
# arbitrary point of the functional clocks. The bound covers the core
# and line registers, the two clock pads, which are sampled too, and in
# the functional mode the line input pins, whose budget then counts from
# line_clk_i at the pin. Without it the pads would be timed against TCK
# on two edges 0.14 ns apart.
set_max_delay -ignore_clock_latency 9.645 -from [get_clocks {core_clk line_clk}] -to $tap_data
# Asynchronous launch and capture, as above.
set_false_path -hold -from [get_clocks {core_clk line_clk}] -to $tap_data
