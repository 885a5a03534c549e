set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 pairs over every macro column and every channel between two macros, then at most 40 um apart
set strap_width 1.6
set pair_width [expr {3 * $strap_width}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set centres {}
foreach column $columns {
  lassign $column x0 x1 y0 y1
  lappend centres [list [expr {($x0 + $x1) / 2.0}] $x0 $x1]
  foreach other $columns {
    lassign $other u0 u1 v0 v1
    if {$u0 > $x1 && $u0 - $x1 < 30.0 && $v0 < $y1 && $y0 < $v1} {
      lappend centres [list [expr {($x1 + $u0) / 2.0}] $x1 $u0]
    }
  }
}
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu)}]
set right [expr {[$die xMax] / double($dbu)}]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x [expr {$x / double($dbu)}]
  }
}

# drops a pair that would touch the one before it
proc thin {centres least} {
  set kept {}
  foreach centre [lsort -real $centres] {
    if {[llength $kept] == 0 || $centre - [lindex $kept end] > $least} {
      lappend kept $centre
    }
  }
  return $kept
}

# two pairs that would touch become one over the span both columns share, so that a narrow macro beside a
# wider one keeps both nets over its pins
set kept {}
foreach item [lsort -real -index 0 $centres] {
  lassign $item centre low high
  if {[llength $kept] && $centre - [lindex $kept end 0] <= $pair_width + 2.0} {
    lassign [lindex $kept end] last last_low last_high
    set low [expr {max($low, $last_low)}]
    set high [expr {min($high, $last_high)}]
    if {$high - $low >= $pair_width} {
      lset kept end [list [expr {($low + $high) / 2.0}] $low $high]
    }
  } else {
    lappend kept $item
  }
}
set straps [lmap item $kept {lindex $item 0}]
set spaced {}
set previous [expr {$left + 10.0 - 40.0}]
foreach centre [concat $straps [expr {$right - 10.0}]] {
  set count [expr {int(ceil(($centre - $previous) / 40.0))}]
  for {set index 1} {$index < $count} {incr index} {
    lappend spaced [expr {$previous + $index * ($centre - $previous) / $count}]
  }
  lappend spaced $centre
  set previous $centre
}

# the straps keep 3 um off the notch's vertical edge, where the network input pins are
set spaced [thin [lmap centre $spaced {
  expr {abs($centre - $notch_x) < $pair_width / 2.0 + 3.0 ? $notch_x - $pair_width / 2.0 - 3.0 : $centre}
}] [expr {$pair_width + 2.0}]]

# core grid: rails on M1 and M2, M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach centre $spaced {
  set offset [expr {round(($centre - $pair_width / 2.0 - $left) / 0.08) * 0.08}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_width -pitch 10000 \
    -offset $offset -number_of_straps 1 -extend_to_boundary
}

# the band under the notch has no rail that runs on past its macros and channels, and an M8 strap over the
# channel rows would cut their stacks, so the M9 straps run to the die edge and an M8 pair in the margin
# below the rows (VSS 0.06 to 0.20 um, VDD 0.28 to 0.42 um) joins them all
set bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
add_pdn_stripe -grid core -layer M8 -width 0.14 -spacing 0.08 -pitch 10000 -offset [expr {0.13 - $bottom}] \
  -number_of_straps 1 -starts_with GROUND -allow_out_of_core

# via arrays above M6 need wider cut pitches than pdngen's default, which breaks the deck's V6 and V8 spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M8 meshes the M9 straps over the macros alone: over the rows a strap of one net cuts the stacks from
# every rail of the other net beneath it, which narrow straps on the rails did not avoid either
# The rails stop three sites short of a macro's sides, as the rows do, since a rail that runs up to the edge
# lies within spacing of the macro's M1 and M2 obstruction. Rows end a row short of a macro's ends, so no rail
# runs along them; a halo there would also cut the M8 pair under the buffer, which alone joins its channels.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.162 0 0.162 0}
add_pdn_stripe -grid macros -layer M8 -width $strap_width -spacing $strap_width -pitch 12.8 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
