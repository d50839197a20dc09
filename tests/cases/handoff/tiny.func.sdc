# Constraints of tiny, a hand-off check case (ps, fF)
create_clock -name clk -period 1000.000000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 200.000000 -clock [get_clocks {clk}] -max -add_delay [get_ports {a[0]}]
set_input_delay 200.000000 -clock [get_clocks {clk}] -max -add_delay [get_ports {a[1]}]
set_output_delay 300.000000 -clock [get_clocks {clk}] -max -add_delay [get_ports {y}]
set_max_delay 800.000000\
    -through [get_pins {g/Y}]\
    -to [get_ports {y}]
set_load -pin_load 3.000000 [get_ports {y}]
