# Scan capture mode

source constraints/scan.sdc

# The tester changes scan_en_i while both clocks are low, 20 ns ahead of
# their rising edge, and it falls before the capture edge and rises
# after it, so it is timed to every SCE pin and to the BIST clock gate.
set_input_delay -clock core_clk 30.0 [get_ports scan_en_i]

set budgeted_ports [get_ports scan_en_i]
set held_ports {}
source constraints/unbudgeted.sdc
