# Scan shift mode

source constraints/scan.sdc

# Shift enable held for the whole mode.
set_case_analysis 1 [get_ports scan_en_i]

set budgeted_ports {}
set held_ports [get_ports scan_en_i]
source constraints/unbudgeted.sdc
