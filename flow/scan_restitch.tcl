# Once the tree stands, the chains are stitched again leaf by leaf. Neighbours that hang on different
# leaves see the skew between them, and a direct QN to SI connection then misses hold and takes buffers.
global block clock_target

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 16

source [file join [file dirname [info script]] scan_units.tcl]

proc leaf_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "scan_restitch: clock net [$net getName] has no driving cell"
}

# leaves in snake order of their drivers, the units of a leaf in snake order among themselves
proc by_leaf {units} {
  set groups {}
  foreach unit $units {
    set leaf [[[lindex $unit 0] findITerm CLK] getNet]
    dict lappend groups [$leaf getName] [list {*}[[lindex $unit 0] getLocation] $unit]
  }
  set leaves [lmap leaf [dict keys $groups] {list {*}[leaf_place [$::block findNet $leaf]] $leaf}]
  set dbu [$::block getDbUnitsPerMicron]
  set ordered {}
  foreach leaf [scan_snake $leaves [expr {8.0 * $dbu}]] {
    lappend ordered {*}[scan_snake [dict get $groups $leaf] [expr {2.0 * $dbu}]]
  }
  return $ordered
}

# the stitched scan inputs, taken before any SI pin moves
set heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend heads [scan_head $block $chain]
}

set units [scan_units $block]
set order [scan_split [by_leaf [dict get $units clk]] [by_leaf [dict get $units pclk]] $chains]

# Each chain is turned round a unit near its scan ports, so that the last flop sits near scan_out and the
# first near scan_in. The one long step this costs lies inside the chain, in the shift path alone. The last
# flop of a clk chain is a port register, so it is taken among those clocked within 8 ps of the mean
# register, and the nearest of all only where none is.
set turned {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set box [[$block findBTerm scan_out\[$chain\]] getBBox]
  set nearest 0
  set best 1e30
  set chain_units [lindex $order $chain]
  for {set index 0} {$index < [llength $chain_units]} {incr index} {
    set last [lindex $chain_units $index end]
    lassign [$last getLocation] x y
    set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
    if {$chain < $chains - 1} {
      set off [expr {abs([arrival [$last findITerm CLK]] - $::clock_target)}]
      set distance [expr {$off <= 8.0 ? $distance : $distance + 1e6 + 10.0 * $off}]
    }
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  lappend turned [concat [lrange $chain_units [expr {$nearest + 1}] end] [lrange $chain_units 0 $nearest]]
}

# SI pins and the scan-out buffers are joined anew
set old_nets {}
set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
set leaf_changes 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [lindex $heads $chain]
  set previous_leaf ""
  set length 0
  foreach unit [lindex $turned $chain] {
    foreach inst $unit {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_net_${chain}_$length]
        $output connect $previous
      }
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$leaf ne $previous_leaf} {
        incr leaf_changes
        set previous_leaf $leaf
      }
      puts $record "$chain $length [$inst getName]"
      incr length
      set last $inst
    }
  }
  set input [scan_tail $block $chain]
  set driver [$input getInst]
  lappend old_nets [$input getNet]
  $input disconnect
  $input connect $previous
  $driver setLocation {*}[$last getLocation]
  $driver setPlacementStatus PLACED
  puts "scan_restitch: chain $chain has $length flops"
}
close $record

# buffers that placement put on the old scan nets and that now drive nothing go
set removed 0
while {[llength $old_nets] > 0} {
  set next {}
  foreach net [lsort -unique $old_nets] {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach driver $drivers {
      if {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
        odb::dbInst_destroy $driver
        incr removed
      }
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set old_nets $next
}
puts "scan_restitch: [llength [concat {*}[concat {*}$turned]]] flops, $leaf_changes leaf changes along the chains,\
  $removed idle buffers removed"
detailed_placement
