# share of SLVT cells among the standard cells of a DEF, against the specification's 35%
set limit_pct 35.0
set def_file [lindex $argv 0]
if {![file readable $def_file]} {
  puts "FAIL slvt: cannot read $def_file"
  exit 1
}

set in_components 0
set cells 0
set slvt 0
set channel [open $def_file]
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
    continue
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
  if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} continue
  if {![string match "*_ASAP7_75t_*" $master]} continue
  # filler and decap cells only fill rows, so they would dilute the share of a routed design
  if {[string match "FILLER*" $master] || [string match "DECAP*" $master]} continue
  incr cells
  if {[string match "*_ASAP7_75t_SL" $master]} {
    incr slvt
  }
}
close $channel

if {$cells == 0} {
  puts "FAIL slvt: no standard cell found in $def_file"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit_pct ? "pass" : "FAIL"}]
puts [format "%s slvt: %d of %d cells are SLVT, %.1f%% against at most %.0f%%" $verdict $slvt $cells $share $limit_pct]
exit [expr {$verdict eq "pass" ? 0 : 1}]
