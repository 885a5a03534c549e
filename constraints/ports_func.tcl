# port budgets of the functional mode, from the mean clock arrival at the port registers

set outside [at_mean_arrival clk]

# access circuits, west edge
set_input_delay {*}$outside -max 285 [get_ports -filter "direction == input" acc_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" acc_*]
set_output_delay {*}$outside -max 285 [get_ports -filter "direction == output" acc_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" acc_*]

# network MAC, on the notch
set_input_delay {*}$outside -max 320 [get_ports -filter "direction == input" net_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" net_*]
set_output_delay {*}$outside -max 320 [get_ports -filter "direction == output" net_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" net_*]

# traffic manager, south edge
set_input_delay {*}$outside -max 355 [get_ports -filter "direction == input" tm_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" tm_*]
set_output_delay {*}$outside -max 355 [get_ports -filter "direction == output" tm_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" tm_*]

# APB, west edge
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 4000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb_outside -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb_outside -max 4000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_outside -min 0 [get_ports -filter "direction == output" apb_*]
