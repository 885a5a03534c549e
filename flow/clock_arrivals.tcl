# Clock arrival at every input pin on a clock net of the routed block, at the slow corner alone, midway
# between early and late (the underated latency that the clock report and the port budgets count from).
# Run it in openroad, in a session of its own, on the extracted wires: with both corners in one session the
# early arrival is the fast corner's. Writes one line per pin: instance, pin, arrival in ps.
foreach name {ARRIVAL_DEF ARRIVAL_SPEF ARRIVAL_LEFS ARRIVAL_LIBS ARRIVAL_SDC ARRIVAL_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_arrivals: $name is not set"
  }
}
foreach lef $::env(ARRIVAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_def $::env(ARRIVAL_DEF)
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
# the arrivals are kept only once the design is timed
sta::worst_slack_cmd max

set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [expr {[$clock period] * 1e12}]
}

# the rising edge of clk at a pin, early and late; a falling edge behind an inverter counts half a period on
proc midway {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set best ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge] || $clock ne "clk"} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$edge eq "v"} {
        set time [expr {$time - [dict get $::periods clk] / 2.0}]
      }
      set best [expr {$best eq "" ? $time : [tcl::mathfunc::$side $best $time]}]
    }
    $paths finish
    if {$best eq ""} {
      return ""
    }
    lappend times $best
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

set out [open $::env(ARRIVAL_OUT) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set time [midway [get_pins $name]]
    if {$time ne ""} {
      puts $out "[[$iterm getInst] getName] [[$iterm getMTerm] getName] $time"
      incr count
    }
  }
}
close $out
if {$count == 0} {
  error "clock_arrivals: no pin on a clock net has an arrival of clk"
}
puts "clock_arrivals: $count clock pins of clk written to $::env(ARRIVAL_OUT)"
