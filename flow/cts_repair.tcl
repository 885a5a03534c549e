# hooks are sourced inside a proc, and these are shared with the procs below
global sram_clocks block dbu clock_target far drive_master

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(TIMER_TCL)]} {
  source $::env(TIMER_TCL)
}

# the macros are clocked this much ahead of the mean register, for their read path and their input hold
set advance 50.0

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Tap points are the inputs of the clk tree's buffers that carry the rising edge outside clock gates, with
# the net, place and arrival there. Leaves are the tree nets that clock registers, with their driver's place.
proc walk_tree {} {
  set root [[$::block findBTerm clk] getNet]
  set queue [list [list $root 0]]
  set points {}
  set leaves {}
  set registers {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set clocked 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [output_of $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        lappend queue [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
        if {!$inverted} {
          lappend points [list $net {*}[centre [$inst getBBox]] [arrival $iterm]]
        }
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
        lappend registers [list $inst [arrival $iterm]]
        set clocked 1
      }
    }
    if {$clocked && !$inverted} {
      set driver [output_of_net $net]
      if {$driver ne "NULL"} {
        lappend leaves [list $net {*}[centre [[$driver getInst] getBBox]]]
      }
    }
  }
  return [list $points $leaves $registers]
}

proc output_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc mean_arrival {registers} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [lindex $register 1]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# clock arrival at the registers of one leaf
proc leaf_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set sum [expr {$sum + [arrival $iterm]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 1e30}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

lassign [walk_tree] points leaves registers
if {[llength $registers] == 0} {
  error "cts_repair: no register hangs on the clk tree"
}
set mean [mean_arrival $registers]
set clock_target $mean

# Port budgets count from the mean register arrival, so each register at a clk port should be clocked near
# it. The tree builder balances leaves, not registers by role, and left the skid registers of one edge up to
# 40 ps apart from those of another. A port register off the mean by more than the window moves to a leaf
# nearby whose registers are clocked nearer the mean.
set window 8.0
set reach 40.0
set on_tree {}
foreach register $registers {
  dict set on_tree [[lindex $register 0] getName] 1
}
source [file join [file dirname [info script]] port_registers.tcl]
set port_registers [port_registers $block $on_tree]
# Each register that joins a leaf adds to its load and delays every register on it, so a leaf takes at most
# two new registers in a round, each round is timed again, and a move that the new timing shows farther
# from the mean than before is taken back. Unbounded, one pass moved 219 registers onto the best leaves and
# widened the spread from 35 to 66 ps.
set per_leaf 2
set rounds 4
set before {}
dict for {name inst} $port_registers {
  lappend before [arrival [$inst findITerm CLK]]
}
set moved 0
set undone 0
for {set round 0} {$round < $rounds} {incr round} {
  set leaf_times {}
  foreach leaf $leaves {
    lassign $leaf net x y
    lappend leaf_times [list $net $x $y [leaf_arrival $net]]
  }
  set joined {}
  set trial {}
  dict for {name inst} $port_registers {
    set clock_pin [$inst findITerm CLK]
    set late [arrival $clock_pin]
    if {abs($late - $mean) <= $window} {
      continue
    }
    lassign [centre [$inst getBBox]] x y
    set best ""
    set best_score [expr {abs($late - $mean)}]
    foreach leaf $leaf_times {
      lassign $leaf net px py time
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance > $reach || ([dict exists $joined $net] && [dict get $joined $net] >= $per_leaf)} {
        continue
      }
      set score [expr {abs($time + 0.2 * $distance - $mean)}]
      if {$score < $best_score - 3.0} {
        set best $net
        set best_score $score
      }
    }
    set old [$clock_pin getNet]
    if {$best ne "" && $best ne $old} {
      $clock_pin disconnect
      $clock_pin connect $best
      dict incr joined $best
      lappend trial [list $inst $old [expr {abs($late - $mean)}]]
    }
  }
  if {[llength $trial] == 0} {
    break
  }
  estimate_parasitics -placement
  set back 0
  foreach move $trial {
    lassign $move inst old miss
    set clock_pin [$inst findITerm CLK]
    if {abs([arrival $clock_pin] - $mean) > $miss} {
      $clock_pin disconnect
      $clock_pin connect $old
      incr back
    }
  }
  if {$back} {
    estimate_parasitics -placement
  }
  incr moved [expr {[llength $trial] - $back}]
  incr undone $back
}
set after {}
dict for {name inst} $port_registers {
  lappend after [arrival [$inst findITerm CLK]]
}
puts "cts_repair: [dict size $port_registers] port registers, $moved moves to another leaf kept and $undone taken back; arrival\
  [format %.1f [tcl::mathfunc::min {*}$before]] to [format %.1f [tcl::mathfunc::max {*}$before]] ps before,\
  [format %.1f [tcl::mathfunc::min {*}$after]] to [format %.1f [tcl::mathfunc::max {*}$after]] ps after,\
  mean register [format %.1f $mean] ps"

source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement
lassign [walk_tree] points leaves registers
set mean [mean_arrival $registers]
set target [expr {$mean - $advance}]

# Each macro gets a buffer of its own beside its clock pin, so that its 25-fF pin stays off the register
# tree. Where the tree point that gives the right arrival is far off, a second buffer beside that point
# drives the wire to it, so that the long wire hangs on neither the tree net nor the small buffer. The first
# choice takes 25 ps for the buffers; a second round takes the delay measured from the tree point to the
# macro, and moves the buffers' input where that misses the target.
set tap_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set drive_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set far 20.0

# The nearest tap point whose arrival lies within 12 ps of the target, or else the one that best trades the
# arrival it gives against the wire to it. Routed arrivals stray furthest from the estimate at the end of a
# long wire, so the wire is kept short where the arrival allows.
proc best_tap {points x y target} {
  set best ""
  set best_score 1e30
  foreach point $points {
    lassign $point net px py late
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    set miss [expr {abs($late - $target)}]
    set score [expr {$miss <= 12.0 ? $distance : 1e6 + $miss + 0.1 * $distance}]
    if {$score < $best_score} {
      set best $point
      set best_score $score
    }
  }
  return $best
}

# hangs a macro's buffers on a tree point: the drive buffer, if any, stands beside the point
proc hang {tap point} {
  lassign $tap inst buffer x y drive
  lassign $point net px py
  set input [$buffer findITerm A]
  set distance [expr {abs($px - $x) + abs($py - $y)}]
  if {$distance > $::far} {
    if {$drive eq ""} {
      set drive [odb::dbInst_create $::block $::drive_master [$buffer getName]_drive]
      set wire [odb::dbNet_create $::block [$buffer getName]_drive_net]
      $wire setSigType CLOCK
      [$drive findITerm Y] connect $wire
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $wire
    }
    set drive_input [$drive findITerm A]
    if {[$drive_input getNet] ne "NULL"} {
      $drive_input disconnect
    }
    $drive_input connect $net
    $drive setLocation [expr {round($px * $::dbu)}] [expr {round($py * $::dbu)}]
    $drive setPlacementStatus PLACED
  } else {
    if {$drive ne ""} {
      set wire [[$drive findITerm Y] getNet]
      $input disconnect
      odb::dbInst_destroy $drive
      odb::dbNet_destroy $wire
      set drive ""
    } elseif {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
  }
  return [list $inst $buffer $x $y $drive]
}

set taps {}
foreach item $sram_clocks {
  lassign $item inst old_net
  set pin [$inst findITerm clk]
  lassign [centre [$pin getBBox]] x y
  set index [llength $taps]
  set buffer [odb::dbInst_create $block $tap_master macro_clock_$index]
  set tap_net [odb::dbNet_create $block macro_clock_net_$index]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  $pin connect $tap_net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend taps [hang [list $inst $buffer $x $y ""] [best_tap $points $x $y [expr {$target - 25.0}]]]
}
detailed_placement
estimate_parasitics -placement

proc tap_input {tap} {
  lassign $tap inst buffer x y drive
  if {$drive ne ""} {
    return [$drive findITerm A]
  }
  return [$buffer findITerm A]
}

for {set round 0} {$round < 3} {incr round} {
  set next {}
  foreach tap $taps {
    lassign $tap inst buffer x y drive
    set offset [expr {[arrival [$inst findITerm clk]] - [arrival [tap_input $tap]]}]
    set point [best_tap $points $x $y [expr {$target - $offset}]]
    if {[lindex $point 0] ne [[tap_input $tap] getNet]} {
      set tap [hang $tap $point]
    }
    lappend next $tap
  }
  set taps $next
  detailed_placement
  estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/cts_macros.txt w]
puts $report "mean register clock arrival [format %.1f $mean] ps, macro target [format %.1f $target] ps"
foreach tap $taps {
  lassign $tap inst buffer x y drive
  puts $report "[$inst getName] from [[[tap_input $tap] getNet] getName][expr {$drive ne "" ? " through a drive buffer" : ""}],\
    clocked at [format %.1f [arrival [$inst findITerm clk]]] ps"
}
close $report

# port budgets count from the mean register arrival once the tree stands, so the constraints are read again
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
