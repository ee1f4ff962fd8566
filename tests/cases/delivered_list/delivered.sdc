# Delivered-list case constraints

create_clock -name clk -period 500
set_input_delay 0 -clock clk [get_ports {a b c}]
set_output_delay 0 -clock clk [get_ports y]
