# the L-shaped outline: the L holds the synthesized cells and macros at 63%, and the notch at the northeast
# corner takes 40% of the width and 45% of the height of a 3:2 box
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.63
set l_area [expr {($cell_area + $macro_area) / $utilization}]
set box_area [expr {$l_area / (1.0 - 0.40 * 0.45)}]
set rows [expr {round(sqrt($box_area / 1.5) / $row_height)}]
set sites [expr {round(1.5 * $rows * $row_height / $site_width)}]
set height [format %.3f [expr {$rows * $row_height}]]
set width [format %.3f [expr {$sites * $site_width}]]
set notch_x [format %.3f [expr {($sites - round(0.40 * $sites)) * $site_width}]]
set notch_y [format %.3f [expr {($rows - round(0.45 * $rows)) * $row_height}]]

set ::env(DIE_AREA) [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]

# the core keeps two rows off every edge, so that no rail reaches into the notch, which the router takes as
# an obstruction
set margin [expr {2 * $row_height}]
set inner_x [format %.3f [expr {$notch_x - $margin}]]
set inner_y [format %.3f [expr {$notch_y - $margin}]]
set east [format %.3f [expr {$width - $margin}]]
set north [format %.3f [expr {$height - $margin}]]
set ::env(CORE_AREA) [list $margin $margin $east $margin $east $inner_y $inner_x $inner_y $inner_x $north $margin $north]

set l_area [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "width_um [format %.3f $width]"
puts $report "height_um [format %.3f $height]"
puts $report "notch_x_um [format %.3f $notch_x]"
puts $report "notch_y_um [format %.3f $notch_y]"
puts $report "l_area_um2 [format %.1f $l_area]"
puts $report "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]"
close $report
puts "outline: $width x $height um, notch from x $notch_x y $notch_y, L area [format %.0f $l_area] um2"
