# Bad input for scripts/scan_timing.tcl: capture constraints that hold
# scan_en_i by case analysis, which leaves the scan enable tree untimed
source constraints/scan.sdc
set_case_analysis 0 [get_ports scan_en_i]
set budgeted_ports {}
set held_ports [get_ports scan_en_i]
source constraints/unbudgeted.sdc
