# a unit alone at the main clock; its ports are left unconstrained, since only its latency is measured
create_clock -name clk -period 711.111 [get_ports clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
