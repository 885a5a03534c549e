# hooks are sourced inside a proc, and these are shared with the procs below
global block dbu tech pin_length setback notch_x notch_y straps placed_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set pin_length 0.3

# the router takes the notch as an obstruction, so pins on its edges stand back from it by more than the
# end-of-line spacing
set setback 0.1

# outline
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x [expr {$x / double($dbu)}]
    set notch_y [expr {$y / double($dbu)}]
  }
}

# macros that reach the west edge, and the stretch of the south edge under each unit's macros
set west_top $height
set encap_x $width
set encap_right 0.0
set buffer_x $width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] / double($dbu) < 1.0} {
      set west_top [expr {min($west_top, [$box yMin] / double($dbu))}]
    }
    if {[string match u_encap.* $name]} {
      set encap_x [expr {min($encap_x, [$box xMin] / double($dbu))}]
      set encap_right [expr {max($encap_right, [$box xMax] / double($dbu))}]
    }
    if {[string match u_reorder.u_buffer.* $name]} {
      set buffer_x [expr {min($buffer_x, [$box xMin] / double($dbu))}]
    }
  }
}

# pins keep clear of the supply straps that cross their edge, whose via stacks reach down to the pin layers:
# a micron from the 1.6-um M8 straps, and 0.4 um from the narrow M9 members, which stand every few microns
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        lappend straps [list [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}

set placed_pins {}

proc ports {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# spreads the ports evenly over the free tracks of one stretch of an edge, or over the first twice as many
# free tracks as ports when packed. An edge is named by the side that the block lies on: west and south
# are die edges, notch_x and notch_y the two edges of the notch
proc spread_layer {names edge layer from to packed} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set keep_clear {}
  foreach strap $::straps {
    lassign $strap strap_layer x0 y0 x1 y1
    if {($edge in {west notch_x}) != ($strap_layer eq "M8")} {
      continue
    }
    switch $edge {
      west {set near [expr {$x0 < 2.0}]}
      south {set near [expr {$y0 < 2.0}]}
      notch_x {set near [expr {$x1 > $::notch_x - 2.0 && $y1 > $::notch_y}]}
      notch_y {set near [expr {$y1 > $::notch_y - 2.0 && $x1 > $::notch_x}]}
    }
    if {$near && $edge in {west notch_x}} {
      lappend keep_clear [list [expr {$y0 - 1.0}] [expr {$y1 + 1.0}]]
    } elseif {$near} {
      lappend keep_clear [list [expr {$x0 - 0.4}] [expr {$x1 + 0.4}]]
    }
  }
  if {$edge in {west notch_x}} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set tracks {}
  set first [expr {int(ceil(($from * $::dbu - $origin) / double($step)))}]
  set last [expr {int(floor(($to * $::dbu - $origin) / double($step)))}]
  for {set index $first} {$index <= $last} {incr index} {
    set position [expr {($origin + $index * $step) / double($::dbu)}]
    set free 1
    foreach span $keep_clear {
      if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
        set free 0
      }
    }
    if {$free} {
      lappend tracks $position
    }
  }
  set count [llength $names]
  if {$packed} {
    set tracks [lrange $tracks 0 [expr {2 * $count - 1}]]
  }
  if {[llength $tracks] < 2 * $count} {
    error "pins: $count ports need twice as many free $layer tracks from $from to $to on the $edge edge"
  }
  set half [expr {$::pin_length / 2.0}]
  set thin [expr {[[$::tech findLayer $layer] getWidth] / double($::dbu)}]
  foreach name $names number [lsearch -all $names *] {
    set position [lindex $tracks [expr {int(($number + 0.5) * [llength $tracks] / $count)}]]
    switch $edge {
      west {set location [list $half $position]; set size [list $::pin_length $thin]}
      south {set location [list $position $half]; set size [list $thin $::pin_length]}
      notch_x {
        set location [list [expr {$::notch_x - $::setback - $half}] $position]
        set size [list $::pin_length $thin]
      }
      notch_y {
        set location [list $position [expr {$::notch_y - $::setback - $half}]]
        set size [list $thin $::pin_length]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    lappend ::placed_pins $name
  }
}

# a stream's tvalid and tready fan out over its whole skid buffer, so they take the middle of its pins
proc stream {prefix} {
  set controls [concat [ports ${prefix}tvalid] [ports ${prefix}tready]]
  set data {}
  foreach name [ports ${prefix}*] {
    if {$name ni $controls} {
      lappend data $name
    }
  }
  set half [expr {[llength $data] / 2}]
  return [concat [lrange $data 0 [expr {$half - 1}]] $controls [lrange $data $half end]]
}

# pins are dealt alternately to the layers given
proc spread {names edge layers from to {packed 0}} {
  set count [llength $layers]
  for {set index 0} {$index < $count} {incr index} {
    set share {}
    for {set number $index} {$number < [llength $names]} {incr number $count} {
      lappend share [lindex $names $number]
    }
    spread_layer $share $edge [lindex $layers $index] $from $to $packed
  }
}

# west edge below the MAC table: APB and its clock and reset, then the main clock, test ports and access input
set west [concat [ports apb_*] [ports pclk] [ports presetn] [ports clk] [ports rst_n] [ports scan_en] \
  [ports test_mode] [ports scan_in*] [ports scan_out*] [stream acc_in_]]
spread $west west M4 2.0 [expr {$west_top - 2.0}]

# South edge: the attachment-circuit output west of the encap, the traffic manager input below the encap,
# and the pseudowire output between the encap and the buffer, beside the reorder output that feeds it.
# Its 331 wires crossed the encap along the edge when these pins lay west of it.
spread [stream tm_ac_out_] south {M5 M7} 2.0 [expr {$encap_x - 2.0}]
spread [stream tm_in_] south {M5 M7} $encap_x $encap_right
spread [stream tm_pw_out_] south {M5 M7} [expr {$encap_right + 1.0}] [expr {$buffer_x - 1.0}]

# notch: network input on its vertical edge, network output on the west end of its horizontal edge
spread [stream net_in_] notch_x M4 [expr {$notch_y + 2.0}] [expr {$height - 2.0}]
# net_out is packed at the west end of the notch's horizontal edge, since its wires run over the buffer
spread [stream net_out_] notch_y {M5 M7} [expr {$notch_x + 2.0}] [expr {($notch_x + $width) / 2.0}] 1

set unplaced [ports *]
foreach name $placed_pins {
  set unplaced [lsearch -all -inline -not -exact $unplaced $name]
}
if {[llength $unplaced] > 0} {
  error "pins: no edge for [join $unplaced {, }]"
}
