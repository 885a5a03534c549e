# Port registers and macros of clk, moved on the routed block to the tree nets that clock them where the
# clock report wants them: port registers near the mean register, macros about 50 ps ahead of it.
#
# The tree stage places both on the placement estimate of the tree, and the routed arrivals stray from it.
# On route-7 the port registers spread 39.3 ps at SS after the tree stage had put their estimates within
# 22 ps, and the macros ranged from 0 to 80 ps ahead against 20 to 80. Here the arrivals come from the
# extracted wires of the route, the wires that sign-off reads. Registers on one leaf lie within 1.5 ps of
# each other (median over route-7's leaves), so the arrival of a tree net's sink is a good guess of what a
# pin that joins the net beside that sink will see, plus the short wire to it. Each move is made once, and
# the touched nets are routed again and extracted by the caller before the hold repair.
#
# The guess leaves out the load that a move takes off the leaf that the register leaves, so the registers
# left there arrive earlier. The caller therefore runs the port phase twice: on route-10, with one phase,
# the earliest port registers (u_net_out_skid, whose leaves gave up many registers) read 378 ps before the
# phase and 365 ps after it, and the port registers spread 37.4 ps at SS; on route-11, with two, 33.7 ps.
#
# The arrivals are read from the file that clock_arrivals.tcl writes (ECO_ARRIVALS): the slow corner alone,
# midway between early and late, as the clock report takes them. Within this session both corners are
# loaded, so its own early arrival would be the fast corner's, and the late one alone ranks leaves
# differently (early and late differ by 50 to 60 ps on a path, and not by the same on every path).
#
# Sourced by route_repair.tcl once the route is extracted and the arrivals written, with clock_eco_phase
# set to macros, then, each time after the touched nets are routed and extracted again, twice to ports, so
# that the port registers are placed on arrivals that already hold the macros' new load and the first
# port phase's. Sets clock_eco_moves.
# Hooks are sourced inside a proc, so the names that the procs below read are global.
global eco_block eco_dbu eco_times eco_ports eco_nets eco_joined eco_per_net eco_wire

set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
set eco_times {}
set file [open $::env(ECO_ARRIVALS)]
while {[gets $file line] >= 0} {
  # names keep their backslashes, so the line is split on blanks, not read as a list
  lassign [regexp -all -inline {\S+} $line] inst pin time
  dict set eco_times $inst/$pin $time
}
close $file
if {[dict size $eco_times] == 0} {
  error "clock_eco: $::env(ECO_ARRIVALS) holds no arrival"
}
# ps off the mean register that a port register may stay, and um to the nearest sink of the net that it may
# join; the wire to that sink is priced at this many ps per um; a net takes at most three new pins, since
# each one loads the net's other sinks too (in a model on route-8's arrivals that let registers join any
# tree net, a cap of two left 73 of 594 registers more than 9 ps off, a cap of four and 40 um none)
set eco_window 9.0
set eco_reach 30.0
set eco_wire 0.15
set eco_per_net 3
# the macro advance that the clock report wants (20 to 80 ps), the band left alone around it, the band
# that a move must land in, and the reach from the macro's tap to the net that it may join: on route-8's
# arrivals a reach of 60 um landed 6 of the 11 macros outside the band, and 150 um all 11.
# Each um of wire to the new net counts as 0.1 ps of miss, so the nearest net that serves is taken.
set eco_advance 50.0
set eco_band 18.0
set eco_landing 12.0
set eco_macro_reach 150.0
set eco_macro_weight 0.1

proc eco_arrival {iterm} {
  set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $::eco_times $key]} {
    error "clock_eco: no arrival of clk at $key"
  }
  return [dict get $::eco_times $key]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::eco_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::eco_dbu}]]
}

proc eco_input_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The nets of the clk tree reached through buffers and an even number of inverters and through no clock
# gate: only among these may a pin change its net. A port register joins only a leaf (a net that feeds no
# buffer or inverter), since a pin that joins a net higher in the tree delays every leaf below it. A
# macro's tap may join a net higher up, since the late macros need taps earlier than any leaf; on route-10
# the ten taps so moved widened the spread over all registers from 51.5 to 70.0 ps at SS, and the port
# registers are placed after them, on the new arrivals. Each net has its sinks with place and arrival; a
# net that feeds one sink alone is a macro's own chain and takes no other pin.
set root [[$eco_block findBTerm clk] getNet]
set queue [list [list $root 0]]
set eco_nets {}
set eco_registers {}
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net inverted
  set sinks [eco_input_sinks $net]
  set leaf 1
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set leaf 0
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    } elseif {!$inverted && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
              ![string match ICG* $master]} {
      dict set eco_registers [$inst getName] $net
    }
  }
  if {!$inverted && ($leaf || $clock_eco_phase eq "macros") && [llength $sinks] > 1 && $net ne $root} {
    set points {}
    # a clock gate's clock pin carries no arrival of its own in the file, and is no guide for a new pin
    foreach iterm $sinks {
      if {[dict exists $eco_times [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
        lappend points [list {*}[eco_centre [$iterm getInst]] [eco_arrival $iterm]]
      }
    }
    dict set eco_nets [$net getName] $points
  }
}
if {[dict size $eco_registers] == 0} {
  error "clock_eco: no register hangs on the clk tree"
}

# the mean over every register of clk, gated or not, as the clock report takes it
set sum 0.0
set count 0
foreach inst [$eco_block getInsts] {
  set master [$inst getMaster]
  set pin [$inst findITerm CLK]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && $pin ne "NULL" &&
      [dict exists $eco_times [$inst getName]/CLK]} {
    set sum [expr {$sum + [dict get $eco_times [$inst getName]/CLK]}]
    incr count
  }
}
set eco_mean [expr {$sum / $count}]

# the net beside (x, y) whose sink there, with the wire to it, comes nearest the arrival wanted; a weight
# above 0 adds that many ps per um to the choice, so that of two nets that both serve the nearer wins
proc eco_best_net {x y wanted reach skip {weight 0.0}} {
  set best ""
  set best_miss 1e30
  set best_score 1e30
  dict for {net points} $::eco_nets {
    if {$net in $skip || ([dict exists $::eco_joined $net] && [dict get $::eco_joined $net] >= $::eco_per_net)} {
      continue
    }
    set near ""
    foreach point $points {
      lassign $point px py time
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance <= $reach && ($near eq "" || $distance < [lindex $near 0])} {
        set near [list $distance $time]
      }
    }
    if {$near eq ""} {
      continue
    }
    lassign $near distance time
    set miss [expr {abs($time + $::eco_wire * $distance - $wanted)}]
    set score [expr {$miss + $weight * $distance}]
    if {$score < $best_score} {
      set best $net
      set best_miss $miss
      set best_score $score
    }
  }
  return [list $best $best_miss]
}

proc eco_move {iterm net} {
  $iterm disconnect
  $iterm connect [$::eco_block findNet $net]
  dict incr ::eco_joined $net
}

if {$clock_eco_phase ni {macros ports}} {
  error "clock_eco: clock_eco_phase is '$clock_eco_phase', not macros or ports"
}
set eco_joined {}
set clock_eco_moves 0
global_route -start_incremental

set port_moves 0
if {$clock_eco_phase eq "ports"} {
  source [file join [file dirname [info script]] port_registers.tcl]
  set eco_ports [port_registers $eco_block $eco_registers]
  set before {}
  foreach name [dict keys $eco_ports] {
    set inst [$eco_block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set late [eco_arrival $clock_pin]
    lappend before $late
    set miss [expr {abs($late - $eco_mean)}]
    if {$miss <= $eco_window} {
      continue
    }
    lassign [eco_centre $inst] x y
    lassign [eco_best_net $x $y $eco_mean $eco_reach [list [[$clock_pin getNet] getName]]] net predicted
    if {$net ne "" && $predicted < $miss - 3.0} {
      eco_move $clock_pin $net
      incr port_moves
    }
  }
  puts "clock_eco: [dict size $eco_ports] port registers, mean register [format %.1f $eco_mean] ps; routed arrival\
    [format %.1f [tcl::mathfunc::min {*}$before]] to [format %.1f [tcl::mathfunc::max {*}$before]] ps;\
    $port_moves moved to another net"
}

set macro_moves 0
if {$clock_eco_phase eq "macros"} {
  # macros: the chain of one-sink buffers above a macro's clock pin ends at its tap, the pin on a shared tree
  # net; the tap moves to the net nearby that gives the macro the advance wanted
  foreach inst [$eco_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm clk]
    set arrival [eco_arrival $clock_pin]
    set advance [expr {$eco_mean - $arrival}]
    if {abs($advance - $eco_advance) <= $eco_band} {
      continue
    }
    set tap $clock_pin
    set chain {}
    while {[llength [eco_input_sinks [$tap getNet]]] == 1} {
      lappend chain [[$tap getNet] getName]
      set driver ""
      foreach iterm [[$tap getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
      set tap [$driver findITerm A]
    }
    if {[llength [eco_input_sinks [$tap getNet]]] == 1} {
      puts "clock_eco: [$inst getName] has no tap on a shared tree net; left as it is"
      continue
    }
    set through [expr {$arrival - [eco_arrival $tap]}]
    set wanted [expr {$eco_mean - $eco_advance - $through}]
    lassign [eco_centre [$tap getInst]] x y
    set skip [concat $chain [list [[$tap getNet] getName]]]
    lassign [eco_best_net $x $y $wanted $eco_macro_reach $skip $eco_macro_weight] net predicted
    if {$net ne "" && $predicted <= $eco_landing} {
      puts "clock_eco: [$inst getName] [format %.1f $advance] ps ahead; tap from [[$tap getNet] getName] to $net,\
        expected within [format %.1f $predicted] ps of $eco_advance ps"
      eco_move $tap $net
      incr macro_moves
    } else {
      puts "clock_eco: [$inst getName] [format %.1f $advance] ps ahead; no net within reach lands it within\
        $eco_landing ps of $eco_advance ps"
    }
  }
}
global_route -end_incremental
set clock_eco_moves [expr {$port_moves + $macro_moves}]
puts "clock_eco: $clock_eco_phase: $port_moves port registers and $macro_moves macro taps moved"

