# functional mode; times in ps, loads in fF
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 711.111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# test controls are held off in this mode; the flow leaves scan_en free so that shift paths get hold repair
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] common.tcl]

source [file join [file dirname [info script]] ports_func.tcl]

# clock domain crossings
# the APB request, acknowledge, ready and busy levels and the held table data cross between clk and pclk through
# two-flop synchronizers; the data words are stable while the request is high, so one clk period bounds every path
set_max_delay -ignore_clock_latency 711 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 711 -from [get_clocks pclk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks; the setup bound above stays
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# resets are asynchronous inputs that only reach the first stage of their synchronizers in this mode; each
# is launched from its own clock so that the first stage has a capture check, which the bound below replaces
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay -ignore_clock_latency 711 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 711 -from [get_ports presetn]
# the reset ports have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]

# scan ports carry no traffic in this mode; they get half the period from the mean clock arrival, chain 15
# in pclk, the others in clk
set scan_clk_ports {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  if {![string match {*\[15\]} [get_full_name $port]]} {
    lappend scan_clk_ports $port
  }
}
set scan_clk_inputs [get_ports -filter "direction == input" $scan_clk_ports]
set scan_clk_outputs [get_ports -filter "direction == output" $scan_clk_ports]
set_input_delay {*}$outside -max 355 $scan_clk_inputs
set_input_delay {*}$outside -min 0 $scan_clk_inputs
set_output_delay {*}$outside -max 355 $scan_clk_outputs
set_output_delay {*}$outside -min 0 $scan_clk_outputs
set_input_delay {*}$apb_outside -max 355 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 355 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]
