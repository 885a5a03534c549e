# hooks are sourced inside a proc, and these are shared with the procs below
global sram_clocks block dbu

source [file join [file dirname [info script]] scan_restitch.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# the tap point that best trades the arrival it gives against the wire to it, priced at 0.3 ps/um
proc best_tap {points x y target} {
  set best ""
  set best_score 1e30
  foreach point $points {
    lassign $point net px py late
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    set score [expr {abs($late - $target) + 0.3 * $distance}]
    if {$score < $best_score} {
      set best $point
      set best_score $score
    }
  }
  return $best
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tap points are the inputs of the clk tree's buffers that carry the rising edge outside clock gates, with
# the net, place and arrival there. The registers that hang on the same tree give the mean arrival.
set root [[$block findBTerm clk] getNet]
set queue [list [list $root 0]]
set points {}
set leaves {}
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net inverted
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
      lappend leaves [arrival $iterm]
    }
  }
}
if {[llength $leaves] == 0} {
  error "cts_repair: no register hangs on the clk tree"
}
set mean [expr {[tcl::mathop::+ {*}$leaves] / double([llength $leaves])}]
set target [expr {$mean - $advance}]

# Each macro gets a buffer of its own beside its clock pin, so that its 25-fF pin and its wire stay off the
# register tree. The first choice takes 25 ps for the buffer. A second round takes the delay measured from
# the buffer's input to the macro, and moves the buffer's input where that misses the target.
set tap_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set taps {}
foreach item $sram_clocks {
  lassign $item inst old_net
  set pin [$inst findITerm clk]
  lassign [centre [$pin getBBox]] x y
  set index [llength $taps]
  set buffer [odb::dbInst_create $block $tap_master macro_clock_$index]
  set tap_net [odb::dbNet_create $block macro_clock_net_$index]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect [lindex [best_tap $points $x $y [expr {$target - 25.0}]] 0]
  [$buffer findITerm Y] connect $tap_net
  $pin connect $tap_net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend taps [list $inst $buffer $x $y]
}
detailed_placement
estimate_parasitics -placement

foreach tap $taps {
  lassign $tap inst buffer x y
  set input [$buffer findITerm A]
  set offset [expr {[arrival [$inst findITerm clk]] - [arrival $input]}]
  set net [lindex [best_tap $points $x $y [expr {$target - $offset}]] 0]
  if {$net ne [$input getNet]} {
    $input disconnect
    $input connect $net
  }
}
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/cts_macros.txt w]
puts $report "mean register clock arrival [format %.1f $mean] ps, macro target [format %.1f $target] ps"
foreach tap $taps {
  lassign $tap inst buffer
  puts $report "[$inst getName] from [[[$buffer findITerm A] getNet] getName],\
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
