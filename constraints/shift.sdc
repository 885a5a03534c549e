# scan shift mode; both clocks at 100 MHz; times in ps, loads in fF
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# shift: scan enable on, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]

# every port takes 4 ns of the 10-ns cycle; chain 15 and the APB side are in pclk, the rest in clk
set clk_inputs {}
set pclk_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name in {scan_en test_mode}} continue
  if {[regexp {^(apb_|presetn$|scan_in\[15\]$)} $name]} {
    lappend pclk_inputs $port
  } else {
    lappend clk_inputs $port
  }
}
set clk_outputs {}
set pclk_outputs {}
foreach port [all_outputs] {
  if {[regexp {^(apb_|scan_out\[15\]$)} [get_full_name $port]]} {
    lappend pclk_outputs $port
  } else {
    lappend clk_outputs $port
  }
}

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 4000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 4000 $pclk_inputs
set_input_delay {*}$apb_outside -min 0 $pclk_inputs
set_output_delay {*}$apb_outside -max 4000 $pclk_outputs
set_output_delay {*}$apb_outside -min 0 $pclk_outputs

# the resets are held inactive through a shift and are asynchronous to both clocks, so they have no hold
# relation to either, and one shift cycle bounds their paths
set_false_path -hold -from [get_ports {rst_n presetn}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n presetn}]

# clock domain crossings
# the functional crossings between clk and pclk stay bounded in this mode; no chain mixes the two clocks
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks; the setup bound above stays
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
