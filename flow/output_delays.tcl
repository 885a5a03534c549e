# Output delays that count from a reference pin are stated again against the clock itself, with the pin's
# arrival folded into the value. Sign-off times the reference pin on the side of the data (its late arrival
# for setup, its early one for hold) and gives no reconvergence credit. The router's timer takes the pin as
# the capturing clock instead, and on route-4 read the outputs 20 ps worse at FF hold and 37 ps worse at SS
# setup than sign-off. Run this after the constraints and the parasitics. With both corners loaded, the late
# arrival is the slow corner's and the early one the fast corner's, so output hold at SS and output setup at
# FF read too well.

# output delays as the timer holds them
set written [file tempfile written_sdc .sdc]
close $written
write_sdc -no_timestamp $written_sdc
set reader [interp create -safe]
foreach object {clocks pins ports} {
  $reader eval [list proc get_$object {args} {return [lindex $args end]}]
}
$reader eval {
  set delays {}
  proc set_output_delay {args} {lappend ::delays $args}
  proc unknown {args} {}
}
$reader invokehidden source $written_sdc
set delays [$reader eval {set delays}]
interp delete $reader
file delete $written_sdc

# Every arrival is read before the first delay changes, since each change sends the timer round again.
set restated {}
foreach delay $delays {
  set value [lindex $delay 0]
  set options [dict create]
  set flags {}
  set port ""
  for {set index 1} {$index < [llength $delay]} {incr index} {
    set word [lindex $delay $index]
    if {$word in {-clock -reference_pin}} {
      dict set options $word [lindex $delay [incr index]]
    } elseif {[string match -* $word]} {
      lappend flags $word
    } else {
      set port $word
    }
  }
  if {![dict exists $options -reference_pin]} {
    continue
  }
  set side [expr {"-min" in $flags ? "min" : "max"}]
  set edge [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
  set arrival [get_property [get_pins [dict get $options -reference_pin]] arrival_${side}_$edge]
  set kept [lmap flag $flags {expr {$flag in {-rise -fall -clock_fall} ? $flag : [continue]}}]
  lappend restated [list [expr {$value - $arrival}] [dict get $options -clock] -$side $kept $port]
}
foreach item $restated {
  lassign $item value clock side kept port
  set_output_delay $value -clock $clock $side {*}$kept -source_latency_included -network_latency_included \
    [get_ports $port]
}
