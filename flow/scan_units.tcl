# procedures shared by the scan stitching at placement and after the clock tree

# the clock that reaches a pin's net, traced back through clock gates and buffers to its port
set ::scan_clock_of {}
proc scan_clock_of {net} {
  set name [$net getName]
  if {[dict exists $::scan_clock_of $name]} {
    return [dict get $::scan_clock_of $name]
  }
  set clock ""
  foreach bterm [$net getBTerms] {
    set clock [$bterm getName]
  }
  if {$clock eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {CLK A}} {
            set clock [scan_clock_of [$input getNet]]
          }
        }
      }
    }
  }
  dict set ::scan_clock_of $name $clock
  return $clock
}

# Scan units by clock: {clk {unit ...} pclk {unit ...}}, a unit being a list of its flops. A synchronizer's
# first stage and its own second stage form one unit, so that no chain ends on a first stage. The reset
# synchronizers are not scanned.
proc scan_units {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] $inst
    }
  }
  set units {clk {} pclk {}}
  foreach {name inst} $flops {
    if {[regexp {^(.*)\.meta(.*)$} $name -> path bit]} {
      if {![dict exists $flops $path.stable$bit]} {
        error "scan: $name has no second stage $path.stable$bit"
      }
      set members [list $inst [dict get $flops $path.stable$bit]]
    } elseif {[regexp {^(.*)\.stable(.*)$} $name -> path bit] && [dict exists $flops $path.meta$bit]} {
      continue
    } else {
      set members [list $inst]
    }
    set clock [scan_clock_of [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk pclk}} {
      error "scan: $name is clocked by '$clock', not by clk or pclk"
    }
    dict lappend units $clock $members
  }
  return $units
}

# items {x y item} in snake order over bands of the given height
proc scan_snake {points band} {
  set keyed {}
  foreach point $points {
    lassign $point x y item
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# the net at a chain's first SI pin: the scan input, or what its port buffers drive
proc scan_head {block chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[regexp {^(BUF|HB)} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return [[$block findBTerm scan_in\[$chain\]] getNet]
    }
    set net $next
  }
}

# The input pin through which a chain's last flop drives its scan output. Walking back from the port, the
# buffers are followed only while each net on the way feeds nothing else, so that a buffer that placement
# shared between the scan output and the flop's other loads keeps its input.
proc scan_tail {block chain} {
  set net [[$block findBTerm scan_out\[$chain\]] getNet]
  set input ""
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq ""} {
      error "scan: scan_out\[$chain\] has no driving cell"
    }
    if {$input ne "" && $loads > 1} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      break
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      error "scan: scan_out\[$chain\] is driven through $master [$driver getName]"
    }
    set input [$driver findITerm A]
    set net [$input getNet]
  }
  if {$input eq ""} {
    error "scan: scan_out\[$chain\] is driven by a flop with no buffer between"
  }
  return $input
}

# chains 0 to 14 share the clk units in the given order, chain 15 takes pclk
proc scan_split {clk_units pclk_units chains} {
  set order {}
  set share [expr {double([llength $clk_units]) / ($chains - 1)}]
  for {set chain 0} {$chain < $chains - 1} {incr chain} {
    lappend order [lrange $clk_units [expr {int(round($chain * $share))}] [expr {int(round(($chain + 1) * $share)) - 1}]]
  }
  lappend order $pclk_units
  return $order
}
