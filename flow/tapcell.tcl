# rows under the hard blockages of the macro gaps go, so that no tap or end cap lands there
set block [ord::get_db_block]
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set step [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set free [list [list [$box xMin] [$box xMax]]]
  foreach blockage $blockages {
    if {[$blockage yMin] >= [$box yMax] || [$blockage yMax] <= [$box yMin]} {
      continue
    }
    set pieces {}
    foreach piece $free {
      lassign $piece x0 x1
      if {[$blockage xMax] <= $x0 || [$blockage xMin] >= $x1} {
        lappend pieces $piece
        continue
      }
      if {[$blockage xMin] > $x0} {
        lappend pieces [list $x0 [$blockage xMin]]
      }
      if {[$blockage xMax] < $x1} {
        lappend pieces [list [$blockage xMax] $x1]
      }
    }
    set free $pieces
  }
  if {[llength $free] == 1 && $free eq [list [list [$box xMin] [$box xMax]]]} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  set part 0
  foreach piece $free {
    lassign $piece x0 x1
    set first [expr {int(ceil(double($x0 - $origin_x) / $step))}]
    set sites [expr {int(floor(double($x1 - $origin_x) / $step)) - $first}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$part $site [expr {$origin_x + $first * $step}] $origin_y $orient \
        $direction $sites $step
      incr part
    }
  }
}

# Rows stop three sites (0.162 um) short of a macro's sides and a row short of its ends, where the rails stop
# too. The 14.04-um channels then keep rows of about 13.7 um, so the bound on row pieces sits below that.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0.162 -halo_width_y 0.27 -row_min_width 13.5
