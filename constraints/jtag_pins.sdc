# TDI and TMS are launched, and TDO captured, by the tester on the
# falling edge of TCK, at the pins.
set_input_delay -clock tck -clock_fall -max 40.0 [get_ports {tdi_i tms_i}]
set_input_delay -clock tck -clock_fall -min 0.0 [get_ports {tdi_i tms_i}]
set_output_delay -clock tck -clock_fall -max 45.0 [get_ports tdo_o]
set_output_delay -clock tck -clock_fall -min 0.0 [get_ports tdo_o]
