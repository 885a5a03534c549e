# After the repairs, global route can leave a few gcell edges one track over the capacity it keeps. They
# lie where cells crowd a gcell whose tracks the power grid's via stacks or a macro's edge already take,
# and they move from place to place with each change of placement (global-route record). Each round here
# takes the gcells that the router marks as congested, puts a placement blockage over each, runs detailed
# placement, which moves the cells under them to the nearest free sites, and routes the nets of the moved
# cells again. The blockages of earlier rounds stay until the last round, so that no cell comes back into
# a gcell once cleared; then all are removed. It stops when the router marks no gcell, or after the last
# round, and writes what is left to the report that the flow's route check reads.
#
# A gcell that is marked again has the square of gcells around it blocked, one gcell wider each time, since
# once a ring is blocked, blocking it again moves no cell.
set eco_rounds 20
set eco_out $::env(REPORTS_DIR)/5_1_grt_overflow.txt
file delete -force $eco_out

# The router keeps its congestion markers in a category of the database; a route that finds no congestion
# leaves the markers of an earlier one there. The category is cleared before each route, so that what is
# read afterwards is that route's alone.
proc eco_route {block} {
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route -end_incremental
}

# each congested gcell as {x1 y1 x2 y2 comment}, in database units
proc eco_congested {block} {
  set gcells {}
  set category [$block findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return $gcells
  }
  set markers [$category getMarkers]
  foreach sub [$category getMarkerCategories] {
    lappend markers {*}[$sub getMarkers]
  }
  foreach marker $markers {
    set r [$marker getBBox]
    lappend gcells [list [$r xMin] [$r yMin] [$r xMax] [$r yMax] [$marker getComment]]
  }
  return [lsort -unique $gcells]
}

proc eco_list {block gcells} {
  set dbu [$block getDefUnits]
  foreach g $gcells {
    lassign $g x1 y1 x2 y2 comment
    puts [format "  gcell %.3f %.3f %.3f %.3f %s" [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
      [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] $comment]
  }
}

proc eco_cells_in {block x1 y1 x2 y2} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set r [$inst getBBox]
    if {[$r xMax] > $x1 && [$r xMin] < $x2 && [$r yMax] > $y1 && [$r yMin] < $y2} {
      incr count
    }
  }
  return $count
}

set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDefUnits]

# a route with nothing changed: the router takes the congestion left by the last repair
global_route -start_incremental
eco_route $eco_block
set eco_gcells [eco_congested $eco_block]
puts "global route repair: [llength $eco_gcells] congested gcells after the repairs"
eco_list $eco_block $eco_gcells

set eco_round 0
set eco_blocked [dict create]
set eco_level [dict create]
while {[llength $eco_gcells] > 0 && $eco_round < $eco_rounds} {
  incr eco_round
  set cells 0
  foreach g $eco_gcells {
    lassign $g x1 y1 x2 y2
    set key [list $x1 $y1 $x2 $y2]
    set level [expr {[dict exists $eco_level $key] ? [dict get $eco_level $key] + 1 : 0}]
    dict set eco_level $key $level
    set w [expr {$x2 - $x1}]
    set h [expr {$y2 - $y1}]
    set boxes {}
    for {set dx -$level} {$dx <= $level} {incr dx} {
      for {set dy -$level} {$dy <= $level} {incr dy} {
        lappend boxes [list [expr {$x1 + $dx * $w}] [expr {$y1 + $dy * $h}] [expr {$x2 + $dx * $w}] \
          [expr {$y2 + $dy * $h}]]
      }
    }
    foreach box $boxes {
      if {![dict exists $eco_blocked $box]} {
        incr cells [eco_cells_in $eco_block {*}$box]
        dict set eco_blocked $box [odb::dbBlockage_create $eco_block {*}$box]
      }
    }
  }
  global_route -start_incremental
  detailed_placement
  eco_route $eco_block
  set eco_gcells [eco_congested $eco_block]
  puts "global route repair, round $eco_round: $cells cells under new blockages,\
    [dict size $eco_blocked] gcells blocked, [llength $eco_gcells] congested gcells left"
  eco_list $eco_block $eco_gcells
}
dict for {box blockage} $eco_blocked {
  odb::dbBlockage_destroy $blockage
}
check_placement

set f [open $eco_out w]
puts $f "congested gcells: [llength $eco_gcells] after $eco_round rounds"
foreach g $eco_gcells {
  lassign $g x1 y1 x2 y2 comment
  puts $f [format "%.3f %.3f %.3f %.3f %s" [expr {double($x1) / $eco_dbu}] [expr {double($y1) / $eco_dbu}] \
    [expr {double($x2) / $eco_dbu}] [expr {double($y2) / $eco_dbu}] $comment]
}
close $f
puts "global route repair: [llength $eco_gcells] congested gcells after $eco_round rounds"
