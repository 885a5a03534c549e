# hooks are sourced inside a proc, and these are shared with the procs below
global spans pair_width low high notch_x notch_low columns strap_width strap_spacing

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

# M9 straps come in pairs of narrow members. The stack under a strap carries an M7 pad as wide as the strap,
# and the deck allows M7 pads up to 0.64 um wide, so a member is 0.544 um and the pairs stand close instead.
set strap_width 0.544
set strap_spacing 0.576
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set pair_pitch 16.0

set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu)}]
set right [expr {[$die xMax] / double($dbu)}]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x [expr {$x / double($dbu)}]
  }
}

# spans of the rows along x, and the macro columns
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set span [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  if {$span ni $spans} {
    lappend spans $span
  }
}
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

proc over_rows {centre} {
  set half [expr {$::pair_width / 2.0}]
  foreach span $::spans {
    lassign $span x0 x1
    if {$centre - $half >= $x0 && $centre + $half <= $x1} {
      return 1
    }
  }
  return 0
}

# The macro grid's M8 straps end 0.162 um beyond a macro's sides, so a member that crosses that line would
# take a via cut in half.
proc clear_of_edges {centre} {
  set first [expr {$centre - $::pair_width / 2.0}]
  set second [expr {$first + $::strap_width + $::strap_spacing}]
  foreach column $::columns {
    foreach edge [list [expr {[lindex $column 0] - 0.162}] [expr {[lindex $column 1] + 0.162}]] {
      foreach member [list $first $second] {
        if {$member < $edge + 0.3 && $member + $::strap_width > $edge - 0.3} {
          return 0
        }
      }
    }
  }
  return 1
}

# the position nearest a centre, within a range, at which no member crosses a macro grid's end
proc settle {centre low high} {
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$centre + $step * 0.04}] [expr {$centre - $step * 0.04}]] {
      if {$candidate >= $low && $candidate <= $high && [clear_of_edges $candidate]} {
        return $candidate
      }
    }
  }
  return ""
}

# the pairs keep 3 um off the die's sides and off the notch's vertical edge, where the west and network
# input pins are
set low [expr {$left + 3.0 + $pair_width / 2.0}]
set high [expr {$right - 3.0 - $pair_width / 2.0}]
set notch_low [expr {$notch_x - 3.0 - $pair_width / 2.0}]
proc keep_off {centre} {
  set centre [expr {max($::low, min($::high, $centre))}]
  if {abs($centre - $::notch_x) < $::notch_x - $::notch_low} {
    set centre $::notch_low
  }
  return $centre
}

# A pair over every macro column for its supply pins, and one in the middle of each channel between two
# macros. The channels keep the rest of their width for the macro pins.
set half [expr {$pair_width / 2.0}]
set macro_pairs {}
foreach column $columns {
  lassign $column x0 x1 y0 y1
  lappend macro_pairs [list [expr {($x0 + $x1) / 2.0}] [expr {$x0 + $half}] [expr {$x1 - $half}]]
  foreach other $columns {
    lassign $other u0 u1 v0 v1
    if {$u0 > $x1 && $u0 - $x1 < 30.0 && $v0 < $y1 && $y0 < $v1} {
      lappend macro_pairs [list [expr {($x1 + $u0) / 2.0}] [expr {$x1 + $half}] [expr {$u0 - $half}]]
    }
  }
}

# A rail that ends at a macro is fed from one side only, so a span of rows wider than two pitches gets a
# pair just inside each end, with both members over the rows.
set inset [expr {$pair_width / 2.0 + 0.5}]
set end_pairs {}
foreach span $spans {
  lassign $span x0 x1
  if {$x1 - $x0 > 2.0 * $pair_pitch} {
    lappend end_pairs [list [expr {$x0 + $inset}] [expr {$x0 + $inset}] [expr {$x0 + $inset + 2.0}]]
    lappend end_pairs [list [expr {$x1 - $inset}] [expr {$x1 - $inset - 2.0}] [expr {$x1 - $inset}]]
  }
}

# a pair that would touch one already kept goes
set least [expr {$pair_width + 1.0}]
set kept {}
foreach item [concat $macro_pairs $end_pairs] {
  lassign $item centre from to
  set centre [settle [keep_off $centre] [keep_off $from] [keep_off $to]]
  if {$centre eq ""} {
    continue
  }
  set free 1
  foreach other $kept {
    if {abs($centre - $other) < $least} {
      set free 0
    }
  }
  if {$free} {
    lappend kept $centre
  }
}

# between two pairs more than a pitch apart, pairs at even steps wherever both members lie over rows
set spaced {}
set previous ""
foreach centre [lsort -real $kept] {
  if {$previous ne "" && $centre - $previous > $pair_pitch} {
    set count [expr {int(ceil(($centre - $previous) / $pair_pitch))}]
    for {set index 1} {$index < $count} {incr index} {
      set fill [expr {$previous + $index * ($centre - $previous) / $count}]
      set fill [settle $fill [expr {$fill - 2.0}] [expr {$fill + 2.0}]]
      if {$fill ne "" && [over_rows $fill]} {
        lappend spaced $fill
      }
    }
  }
  lappend spaced $centre
  set previous $centre
}

puts "pdn: M9 pairs at [join [lmap centre $spaced {format %.2f $centre}] {, }] um"

# core grid: rails on M1 and M2, M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach centre $spaced {
  set offset [expr {round(($centre - $pair_width / 2.0 - $left) / 0.08) * 0.08}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch 10000 \
    -offset $offset -number_of_straps 1 -extend_to_boundary
}

# the band under the notch has no rail that runs on past its macros and channels, and an M8 strap over the
# channel rows would cut their stacks, so the M9 straps run to the die edge and an M8 pair in the margin
# below the rows (VSS 0.06 to 0.20 um, VDD 0.28 to 0.42 um) joins them all
set bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
add_pdn_stripe -grid core -layer M8 -width 0.14 -spacing 0.08 -pitch 10000 -offset [expr {0.13 - $bottom}] \
  -number_of_straps 1 -starts_with GROUND -allow_out_of_core

# via arrays above M6 need wider cut pitches than pdngen's default, which breaks the deck's V6 and V8 spacing.
# The stacks from the rails and the macro pins to the M9 members take a pitch of 0.14 um: a 0.544-um member
# then holds four cuts, whose M5 pad (0.444 um) and M7 pad (0.452 um) are within the layers' widest and are
# no even multiple of their narrowest (24 and 32 nm), which the deck forbids; five cuts at 0.114 um left an
# M5 pad of 0.48 um, and five at 0.116 um would exceed M5's widest
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.14
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M8 meshes the M9 straps over the macros alone: over the rows a strap of one net cuts the stacks from
# every rail of the other net beneath it, which narrow straps on the rails did not avoid either
# The rails stop three sites short of a macro's sides, as the rows do, since a rail that runs up to the edge
# lies within spacing of the macro's M1 and M2 obstruction. Rows end a row short of a macro's ends, so no rail
# runs along them; a halo there would also cut the M8 pair under the buffer, which alone joins its channels.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.162 0 0.162 0}
set mesh_width 1.6
add_pdn_stripe -grid macros -layer M8 -width $mesh_width -spacing $mesh_width -pitch 12.8 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.14
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
