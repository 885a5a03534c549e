foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] \
    [expr {[$box yMax] / $dbu}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-3 && $bx0 < $ax1 - 1e-3 && $ay0 < $by1 - 1e-3 && $by0 < $ay1 - 1e-3}]
}

proc inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 - 1e-3 && $ay0 >= $by0 - 1e-3 && $ax1 <= $bx1 + 1e-3 && $ay1 <= $by1 + 1e-3}]
}

# outline: an L in a 3:2 box with the notch at the northeast corner
set die [microns [$block getDieArea]]
lassign $die left bottom width height
set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vertices size]} {incr index} {
  set point [$vertices get $index]
  set point [list [expr {[$point getX] / $dbu}] [expr {[$point getY] / $dbu}]]
  if {$point ni $points} {
    lappend points $point
  }
}
set notch_x ""
foreach point $points {
  lassign $point x y
  if {$x > $left && $x < $width && $y > $bottom && $y < $height} {
    set notch_x $x
    set notch_y $y
  }
}
set shape_ok [expr {[llength $points] == 6 && $notch_x ne ""}]
if {$shape_ok} {
  set notch_width [expr {($width - $notch_x) / $width}]
  set notch_height [expr {($height - $notch_y) / $height}]
  set shape_ok [expr {abs($width / $height - 1.5) < 0.01 && abs($notch_width - 0.40) < 0.01 &&
    abs($notch_height - 0.45) < 0.01}]
  set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
  result outline $shape_ok [format "%.1f x %.1f um, notch %.0f%% x %.0f%%" $width $height \
    [expr {100 * $notch_width}] [expr {100 * $notch_height}]]
} else {
  result outline 0 "the die is not an L with a notch at the northeast: $points"
  puts "0 passed, 1 failed"
  exit 1
}
set notch [list $notch_x $notch_y $width $height]
set core [microns [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set margin [expr {$core_left - $left}]
set inner_x [expr {$notch_x - $margin}]
set inner_y [expr {$notch_y - $margin}]

# utilization over the L: cells of the netlist and macros, without taps
set macros {}
set area 0.0
set in_notch {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [microns [$inst getBBox]]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {![string match TAPCELL* [$master getName]]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  if {[$inst isPlaced] && [overlaps $box $notch]} {
    lappend in_notch [$inst getName]
  }
}
if {$stage eq "floorplan"} {
  set utilization [expr {100.0 * $area / $l_area}]
  result utilization [expr {abs($utilization - 63.0) <= 2.5}] [format "%.1f%% over the L, 63%% planned" $utilization]
}

# keep-outs: nothing of the block in the notch
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[overlaps [microns $box] $notch]} {
        lappend in_notch [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps [microns $box] $notch]} {
        lappend in_notch [$bterm getName]
      }
    }
  }
}
result notch [expr {[llength $in_notch] == 0}] "[llength $in_notch] objects in the notch [lrange $in_notch 0 4]"

# keep-outs: every gap under 14 um beside a macro lies under a hard placement blockage
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [microns [$blockage getBBox]]
  }
}
set boxes [lmap inst $macros {microns [$inst getBBox]}]
set gaps {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  lappend gaps [list x $core_left $y0 $x0 $y1] [list y $x0 $core_bottom $x1 $y0]
  if {$x0 < $inner_x} {
    lappend gaps [list y $x0 $y1 [expr {min($x1, $inner_x)}] $core_top]
  }
  if {$x1 > $inner_x} {
    lappend gaps [list y [expr {max($x0, $inner_x)}] $y1 $x1 $inner_y]
  }
  if {$y0 < $inner_y} {
    lappend gaps [list x $x1 $y0 $core_right [expr {min($y1, $inner_y)}]]
  }
  if {$y1 > $inner_y} {
    lappend gaps [list x $x1 [expr {max($y0, $inner_y)}] $inner_x $y1]
  }
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$u0 >= $x1 && $v0 < $y1 && $y0 < $v1} {
      lappend gaps [list x $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]]
    }
    if {$v0 >= $y1 && $u0 < $x1 && $x0 < $u1} {
      lappend gaps [list y [expr {max($x0, $u0)}] $y1 [expr {min($x1, $u1)}] $v0]
    }
  }
}
set open_gaps {}
set gap_count 0
foreach gap $gaps {
  set gap [lassign $gap direction]
  lassign $gap x0 y0 x1 y1
  set across [expr {$direction eq "x" ? $x1 - $x0 : $y1 - $y0}]
  if {$across <= 1e-3 || $across >= 14.0} {
    continue
  }
  incr gap_count
  set covered 0
  foreach blockage $blockages {
    if {[inside $gap $blockage]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open_gaps $gap
  }
}
result gaps [expr {[llength $open_gaps] == 0}] \
  "$gap_count gaps under 14 um beside macros, [llength $open_gaps] not blocked [lrange $open_gaps 0 2]"

# macros: R0 or MY, with their pin edge facing a channel of at least 14 um
set facing {}
foreach inst $macros box $boxes {
  lassign $box x0 y0 x1 y1
  set master [$inst getMaster]
  set pin_x 0.0
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_x [expr {$pin_x + [[$mterm getBBox] xMin]}]
      incr pins
    }
  }
  set pins_left [expr {$pin_x / $pins < [$master getWidth] / 2.0}]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend facing "[$inst getName] is $orient"
    continue
  }
  set west [expr {($orient eq "R0") == $pins_left}]
  set room [expr {$west ? $x0 - $core_left : ($y1 > $inner_y ? $inner_x : $core_right) - $x1}]
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$v0 < $y1 && $y0 < $v1} {
      if {$west && $u1 <= $x0} {
        set room [expr {min($room, $x0 - $u1)}]
      } elseif {!$west && $u0 >= $x1} {
        set room [expr {min($room, $u0 - $x1)}]
      }
    }
  }
  if {$room < 14.0} {
    lappend facing "[$inst getName] faces [format %.2f $room] um"
  }
}
result macros [expr {[llength $facing] == 0}] "[llength $macros] macros, [llength $facing] wrong [lrange $facing 0 2]"

# pin sides
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq "" || [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    set box {}
  } else {
    set box [microns [$bpin getBBox]]
  }
  set side none
  if {$box ne {}} {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $left + 1e-3} {
      set side west
    } elseif {$y0 <= $bottom + 1e-3} {
      set side south
    } elseif {abs($x1 - $notch_x) < 0.5 && $y0 > $notch_y} {
      set side notch_vertical
    } elseif {abs($y1 - $notch_y) < 0.5 && $x0 > $notch_x} {
      set side notch_horizontal
    } elseif {$x1 >= $width - 1e-3 || $y1 >= $height - 1e-3} {
      set side outer
    }
  }
  switch -glob $name {
    acc_in_* - apb_* {set want west}
    tm_* {set want south}
    net_in_* {set want notch_vertical}
    net_out_* {set want notch_horizontal}
    default {set want any}
  }
  if {$side eq "none" || ($want ne "any" && $side ne $want)} {
    lappend misplaced "$name on $side"
  }
}
result pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"

# layers: signals up to M7 by the flow's settings, supply wires on the M1 and M2 rails and the M8 and M9 straps
set config [read [open $::env(CHECK_CONFIG)]]
set layers_ok [expr {[regexp -line {^export MAX_ROUTING_LAYER = M7$} $config] &&
  [regexp -line {^export MIN_ROUTING_LAYER = M[12]$} $config]}]
set supply_layers {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      # the fill that the grid puts between stacked vias is part of the stacks
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $supply_layers} {
          lappend supply_layers $layer
        }
      }
    }
  }
}
set supply_layers [lsort $supply_layers]
set layers_ok [expr {$layers_ok && $supply_layers eq {M1 M2 M8 M9}}]
result layers $layers_ok "signals M2 to M7 in the settings, supply wires on $supply_layers"

# scan: 16 chains from scan_in to scan_out, through buffers and inverters that repair may add
proc next_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

if {$stage eq "placed"} {
  set chained 0
  set broken {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL"} {
      lappend broken "no scan_in\[$chain\]"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while 1 {
      set loads [lsearch -all -inline -not [next_loads $net] *odb__dbBTerm*]
      set ports [lsearch -all -inline [next_loads $net] *odb__dbBTerm*]
      if {[llength $loads] == 1} {
        set last [lindex $loads 0]
        set net [[$last findITerm QN] getNet]
        incr length
      } elseif {[llength $loads] == 0 && [lsearch -exact [lmap port $ports {$port getName}] scan_out\[$chain\]] >= 0} {
        break
      } else {
        lappend broken "chain $chain breaks after $length flops"
        break
      }
    }
    if {$last ne "" && [regexp {\.meta} [$last getName]]} {
      lappend broken "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {$length == 0} {
      lappend broken "chain $chain is empty"
    }
    incr chained $length
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$chained != $scan_flops} {
    lappend broken "$chained of $scan_flops scan flops on chains"
  }
  result chains [expr {[llength $broken] == 0}] "16 chains hold $chained flops [lrange $broken 0 3]"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
