# Port registers: those whose D (or scan input) comes from a data input, or whose Q reaches a data output or
# scan_out, through logic that the mode leaves enabled, so scan_en and test_mode add none (the clock report's
# definition). Returns a dict from the name of each such register that the dict keep holds to its instance.
proc port_registers {block keep} {
  set found {}
  set data_inputs [get_ports -filter "direction == input" {acc_* net_* tm_*}]
  set data_outputs [get_ports -filter "direction == output" {acc_* net_* tm_* scan_out*}]
  foreach pin [concat [get_fanout -from $data_inputs -flat -endpoints_only -trace_arcs enabled] \
    [get_fanin -to $data_outputs -flat -startpoints_only -trace_arcs enabled]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [dict exists $keep [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return $found
}
