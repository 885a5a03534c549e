set corner $::env(VIEWS_CORNER)
set design $::env(VIEWS_DESIGN)
set out $::env(VIEWS_DIR)
set inputs [concat $design $::env(VIEWS_LIBS) $::env(VIEWS_RC) $::env(VIEWS_SDC) $::env(VIEWS_RCX)]
if {[file extension $design] ne ".odb"} {
  set inputs [concat $inputs $::env(VIEWS_LEFS)]
}
foreach path $inputs {
  if {![file isfile $path]} {
    error "views: $path is missing"
  }
}
file mkdir $out

# routed layout, from the router's own database or from DEF
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  read_def $design
}

# libraries of this corner only; with both loaded, the fast model can take the slow clock-to-output
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# layer resistance as the flow sets it, since a DEF carries none and extraction reads it from the layers
foreach script $::env(VIEWS_RC) {
  source $script
}

# parasitics
extract_parasitics -ext_model_file $::env(VIEWS_RCX)
write_spef $out/goldeneye_pwe_$corner.spef
read_spef $out/goldeneye_pwe_$corner.spef

# constraints behind the tree, without the input drivers
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# timing model
write_timing_model -library_name goldeneye_pwe_$corner -cell_name goldeneye_pwe $out/goldeneye_pwe_$corner.lib

# The port budgets count from the register nearest the mean clock arrival, which the sign-off helper finds
# at run time. The hand-off constraints get that register by name, so that they read without the helper.
if {[info exists ::env(VIEWS_ARRIVAL)]} {
  set registers {}
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set reference [lsearch -exact $words -reference_pin]
    if {$reference < 0} {
      error "views: the clock $name reaches no register, so its port budgets have no reference"
    }
    lappend registers $name [get_full_name [lindex $words [expr {$reference + 1}]]]
  }
  set arrival [open $::env(VIEWS_ARRIVAL) w]
  puts -nonewline $arrival [string map [list @registers@ [list $registers]] {proc at_mean_arrival {clock} {
  set registers @registers@
  if {![dict exists $registers $clock]} {
    error "at_mean_arrival: no reference register for $clock"
  }
  set pin [get_pins [dict get $registers $clock]]
  if {[llength $pin] != 1} {
    error "at_mean_arrival: the reference register of $clock is not in the design"
  }
  return [list -clock $clock -reference_pin $pin]
}
}]
  close $arrival
}

if {![info exists ::env(VIEWS_LEF)]} {
  exit 0
}

# abstract
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The die polygon cut into rectangles, in slabs between the heights of its corners: those inside it, and
# those of its bounding box outside it (the notch).
set points [[$block getDieAreaPolygon] getPoints]
if {[catch {$points size} count]} {
  set corners $points
} else {
  set corners {}
  for {set index 0} {$index < $count} {incr index} {
    set point [$points get $index]
    lappend corners [list [$point getX] [$point getY]]
  }
}
set die [$block getDieArea]
set heights [lsort -integer -unique [lmap point $corners {lindex $point 1}]]
set inside {}
set outside {}
for {set index 0} {$index + 1 < [llength $heights]} {incr index} {
  set low [lindex $heights $index]
  set high [lindex $heights [expr {$index + 1}]]
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach point $corners next [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
    lassign $point x0 y0
    lassign $next x1 y1
    if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
      lappend crossings $x0
    }
  }
  set crossings [lsort -integer $crossings]
  set edge [$die xMin]
  foreach {from to} $crossings {
    if {$from > $edge} {
      lappend outside [list $edge $low $from $high]
    }
    lappend inside [list $from $low $to $high]
    set edge $to
  }
  if {$edge < [$die xMax]} {
    lappend outside [list $edge $low [$die xMax] $high]
  }
}

# slabs of the same width that meet are joined
proc join_slabs {boxes} {
  set joined {}
  foreach box [lsort -integer -index 1 $boxes] {
    set merged 0
    for {set index 0} {$index < [llength $joined]} {incr index} {
      lassign [lindex $joined $index] x0 y0 x1 y1
      if {$x0 == [lindex $box 0] && $x1 == [lindex $box 2] && $y1 == [lindex $box 1]} {
        lset joined $index [list $x0 $y0 $x1 [lindex $box 3]]
        set merged 1
        break
      }
    }
    if {!$merged} {
      lappend joined $box
    }
  }
  return $joined
}
set inside [join_slabs $inside]
set outside [join_slabs $outside]

# Every shape of the block is checked against the notch, and the layers that carry any are noted. The
# abstract leaves the notch free, so it must hold nothing of the block. The routing obstructions that
# cover the notch are the router's own and are never drawn, so they are left out.
set used {}
set intruders {}
proc note {what layer x0 y0 x1 y1} {
  global used intruders outside
  if {$layer ne ""} {
    dict set used $layer 1
  }
  foreach box $outside {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      lappend intruders "$what ($layer)"
    }
  }
}

# a via is noted on the layers below and above its cut
proc note_shape {what shape block_via} {
  set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  if {![$shape isVia]} {
    note $what [[$shape getTechLayer] getName] {*}$box
    return
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape $block_via]
  }
  foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
    note $what [$layer getName] {*}$box
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  note "instance [$inst getName]" "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  foreach obstruction [$master getObstructions] {
    dict set used [[$obstruction getTechLayer] getName] 1
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL"} {
          dict set used [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      note "pin [$bterm getName]" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
set shape [odb::dbShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      note_shape "supply net [$net getName]" $box getBlockVia
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    note_shape "net [$net getName]" $shape getVia
  }
}
if {[llength $intruders] > 0} {
  error "views: [llength $intruders] shapes lie in the notch, such as [join [lrange [lsort -unique $intruders] 0 4] {, }]"
}

# The writer blocks each layer over the whole bounding box, notch included. Its obstructions are redrawn
# over the die's rectangles, and a routing layer that the block does not draw on (the pad layer) is left
# free for the chip's grid, which joins the M9 supply pins from above.
set lef $::env(VIEWS_LEF)
write_abstract_lef -bloat_occupied_layers $lef
set source [open $lef]
set lines [split [read $source] \n]
close $source
proc microns {value} {
  regsub {\.?0+$} [format %.3f [expr {$value / double($::dbu)}]] {}
}
set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]
set written {}
set obstructions 0
set layer ""
set freed {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstructions 1
    lappend written $line
    continue
  }
  if {$obstructions && [regexp {^\s*END\s*$} $line]} {
    set obstructions 0
  }
  if {!$obstructions} {
    lappend written $line
    continue
  }
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set kind [[$tech findLayer $layer] getType]
    if {$kind eq "ROUTING" && ![dict exists $used $layer]} {
      lappend freed $layer
      continue
    }
    lappend written $line
    foreach rectangle $inside {
      lappend written "     RECT  [join [lmap value $rectangle {microns $value}]] ;"
    }
    continue
  }
  if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] ||
      [tcl::mathfunc::max {*}[lmap value [list $x0 $y0 $x1 $y1] bound $box {expr {abs($value - $bound)}}]] > 0.0005} {
    error "views: the abstract's obstruction '[string trim $line]' on $layer is not the bounding box {$box}"
  }
}
set target [open $lef w]
puts -nonewline $target [join $written \n]
close $target
puts "views: abstract over [llength $inside] rectangles of the die, notch free, layers left free: $freed"
