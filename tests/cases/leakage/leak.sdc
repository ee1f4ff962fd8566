# Tiny leakage block constraints

create_clock -name virtual_clock -period 1000
set_input_delay 0 -clock virtual_clock [get_ports a]
set_output_delay 0 -clock virtual_clock [get_ports y]
