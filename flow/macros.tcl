# hooks are sourced inside a proc, and these are shared with the procs below
global block dbu track macros placed stack_gap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel 14.04
set track 0.048

# The south macros stand above a band of wires along the south edge. Flush with the edge, they left only the
# 0.57-um margin under them, and the east-west wires of the buffer's channels and the wires of the pins under
# the encap crowded it: global route of route-11 kept 45 gcell edges over its adjusted capacity there and at
# the feet of the channels. The band is under 14 um, so it is blocked for cells and carries wires alone.
# Under the buffer it is the lower one: below about 3 um it still overfilled in trials, and each micron
# more narrows the gap under the notch that the network output's wires cross. Both raises are multiples of
# the 0.048-um M4 pitch, and leave a macro's lower edge at least 0.036 um over a row's edge.
set buffer_band 3.024
set encap_band 4.32

# Macros stacked in a column stand 0.288 um apart. Abutted, the wire to an upper macro's lowest pin, 0.048 um
# over its edge, came within M4 spacing of the obstruction of the macro below.
set stack_gap 0.288

# core L, in microns; the database keeps the core as a box, so the notch comes from the die
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set margin [expr {$left - [$die xMin] / double($dbu)}]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    set notch_x [expr {$x / double($dbu) - $margin}]
    set notch_y [expr {$y / double($dbu) - $margin}]
  }
}

# macros by instance name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] $inst
  }
}
set placed {}

proc find_macro {name} {
  if {![dict exists $::macros $name]} {
    error "macros: the netlist has no macro $name"
  }
  return [dict get $::macros $name]
}

proc width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}

proc height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
}

# the macro pins lie on M4 at 0.288-um steps from 0.06 um, so a lower edge on a multiple of 0.048 um puts every
# pin on an M4 track
proc track_below {y} {
  return [expr {floor($y / $::track + 1e-6) * $::track}]
}

proc track_above {y} {
  return [expr {ceil($y / $::track - 1e-6) * $::track}]
}

proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend ::placed $inst
}

# MAC table: four facing pairs, one way each, flush with the north and west edges
set mac [find_macro u_mac_table.g_way\[0\].u_sram_lo.u_macro]
set mac_width [width $mac]
set mac_y [track_below [expr {$top - [height $mac]}]]
for {set way 0} {$way < 4} {incr way} {
  set x [expr {$left + $way * (2 * $mac_width + $channel)}]
  put [find_macro u_mac_table.g_way\[$way\].u_sram_lo.u_macro] $x $mac_y MY
  put [find_macro u_mac_table.g_way\[$way\].u_sram_hi.u_macro] [expr {$x + $mac_width + $channel}] $mac_y R0
}
set mac_right [expr {$left + 4 * (2 * $mac_width + $channel)}]

# receive contexts: one column against the MAC table, pins toward the decap beside the notch
set context [find_macro u_decap.g_rx_context\[0\].u_sram.u_macro]
set y [track_below [expr {$top - 4 * [height $context] - 3 * $stack_gap}]]
for {set index 0} {$index < 4} {incr index} {
  put [find_macro u_decap.g_rx_context\[$index\].u_sram.u_macro] $mac_right \
    [expr {$y + $index * ([height $context] + $stack_gap)}] MY
}
if {$mac_right + [width $context] + $channel > $notch_x} {
  error "macros: no channel is left between the receive contexts and the notch"
}

# reorder buffer: four columns of facing pairs, two macros high, under the notch and flush with the east edge;
# bank 2p sits west of channel p, bank 2p+1 east of it
set bank [find_macro u_reorder.u_buffer.g_bank\[0\].u_sram_lo.u_macro]
set bank_width [width $bank]
set bank_height [height $bank]
set buffer_x [expr {$right - 4 * (2 * $bank_width + $channel)}]
set buffer_y [track_above [expr {$bottom + $buffer_band}]]
if {$buffer_y + 2 * $bank_height + $stack_gap > $notch_y} {
  error "macros: the buffer columns ([expr {2 * $bank_height}] um) do not fit under the notch; rearrange the buffer"
}
for {set pair 0} {$pair < 4} {incr pair} {
  set x [expr {$buffer_x + $pair * (2 * $bank_width + $channel)}]
  foreach {side orient offset} [list 0 MY 0 1 R0 [expr {$bank_width + $channel}]] {
    set number [expr {2 * $pair + $side}]
    put [find_macro u_reorder.u_buffer.g_bank\[$number\].u_sram_lo.u_macro] [expr {$x + $offset}] $buffer_y $orient
    put [find_macro u_reorder.u_buffer.g_bank\[$number\].u_sram_hi.u_macro] [expr {$x + $offset}] \
      [expr {$buffer_y + $bank_height + $stack_gap}] $orient
  }
}

# slot pointers and chunk links: one column against the buffer, pins toward the reorder contexts
set slots [lsort -dictionary [lsearch -all -inline -regexp [dict keys $macros] {^u_reorder\.g_slot\[\d+\]\.u_sram\.u_macro$}]]
set link [find_macro u_reorder.u_link_sram.u_macro]
set y $buffer_y
foreach name $slots {
  set slot [dict get $macros $name]
  put $slot [expr {$buffer_x - [width $slot]}] $y R0
  set y [expr {$y + [height $slot] + $stack_gap}]
}
put $link [expr {$buffer_x - [width $link]}] $y R0
set slot_x [expr {$buffer_x - [width [dict get $macros [lindex $slots 0]]]}]

# encap, flush with the south edge west of the slot column: templates 0 and 1 face each other, template 2 faces
# transmit contexts 0 and 1, and contexts 2 and 3 face the slot column across a double channel
set template [find_macro u_encap.g_template\[0\].u_sram.u_macro]
set column [width $template]
set x [expr {$slot_x - 2 * $channel - $column}]
set y [track_above [expr {$bottom + $encap_band}]]
set context_height [height [find_macro u_encap.g_tx_context\[0\].u_sram.u_macro]]
put [find_macro u_encap.g_tx_context\[2\].u_sram.u_macro] $x $y MY
put [find_macro u_encap.g_tx_context\[3\].u_sram.u_macro] $x [expr {$y + $context_height + $stack_gap}] MY
set x [expr {$x - $column}]
put [find_macro u_encap.g_tx_context\[0\].u_sram.u_macro] $x $y R0
put [find_macro u_encap.g_tx_context\[1\].u_sram.u_macro] $x [expr {$y + $context_height + $stack_gap}] R0
set x [expr {$x - $channel - $column}]
put [find_macro u_encap.g_template\[2\].u_sram.u_macro] $x $y MY
set x [expr {$x - $column}]
put [find_macro u_encap.g_template\[1\].u_sram.u_macro] $x $y R0
set x [expr {$x - $channel - $column}]
put [find_macro u_encap.g_template\[0\].u_sram.u_macro] $x $y MY
set encap_x $x

# resolver: instance and flood tables face each other, hung under the MAC table midway over the resolver area
set instance [find_macro u_resolver.g_instance\[0\].u_sram.u_macro]
set flood [find_macro u_resolver.g_flood\[0\].u_sram.u_macro]
set pair_width [expr {[width $instance] + $channel + [width $flood]}]
set x [expr {round((($left + $encap_x - $pair_width) / 2.0) / 0.054) * 0.054}]
set y [track_below [expr {$mac_y - 2 * [height $instance] - 2 * $stack_gap}]]
for {set index 0} {$index < 2} {incr index} {
  set row_y [expr {$y + $index * ([height $instance] + $stack_gap)}]
  put [find_macro u_resolver.g_instance\[$index\].u_sram.u_macro] $x $row_y MY
  put [find_macro u_resolver.g_flood\[$index\].u_sram.u_macro] [expr {$x + [width $instance] + $channel}] $row_y R0
}

if {[llength $placed] != [dict size $macros]} {
  error "macros: [expr {[dict size $macros] - [llength $placed]}] macros have no place in the floorplan"
}

# every macro inside the L, clear of the others
set boxes {}
foreach inst $placed {
  set box [$inst getBBox]
  set bounds [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  lassign $bounds x0 y0 x1 y1
  if {$x0 < $left || $y0 < $bottom || $x1 > $right || $y1 > $top || ($x1 > $notch_x && $y1 > $notch_y)} {
    error "macros: [$inst getName] lies outside the core"
  }
  lappend boxes $bounds
}
foreach a $boxes {
  foreach b $boxes {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$a ne $b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      error "macros: overlap at $a"
    }
  }
}

# rows in a gap under 14 um get no taps, so every such gap between a macro and an edge, the notch or another
# macro is blocked
proc block_gap {across x0 y0 x1 y1} {
  set gap [expr {$across eq "x" ? $x1 - $x0 : $y1 - $y0}]
  if {$gap > 0.0005 && $gap < 14.0 && $x1 > $x0 && $y1 > $y0} {
    create_blockage -region [list $x0 $y0 $x1 $y1]
  }
}

foreach box $boxes {
  lassign $box x0 y0 x1 y1
  block_gap x $left $y0 $x0 $y1
  block_gap y $x0 $bottom $x1 $y0
  if {$y0 < $notch_y} {
    block_gap x $x1 $y0 $right [expr {min($y1, $notch_y)}]
  }
  if {$x1 <= $notch_x && $y1 > $notch_y} {
    block_gap x $x1 [expr {max($y0, $notch_y)}] $notch_x $y1
  }
  if {$x0 < $notch_x} {
    block_gap y $x0 $y1 [expr {min($x1, $notch_x)}] $top
  }
  if {$x1 > $notch_x && $y1 <= $notch_y} {
    block_gap y [expr {max($x0, $notch_x)}] $y1 $x1 $notch_y
  }
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$u0 >= $x1 && $v0 < $y1 && $y0 < $v1} {
      block_gap x $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]
    }
    if {$v0 >= $y1 && $u0 < $x1 && $x0 < $u1} {
      block_gap y [expr {max($x0, $u0)}] $y1 [expr {min($x1, $u1)}] $v0
    }
  }
}

# The encap's header, shifter and template read logic gathers over the three templates, where their channels
# end: every global route from route-4 to route-11 kept gcell edges over capacity there (x 128 to 190 um,
# y 84 to 115 um on route-4). Cells over the templates, for 25 um above them, fill at most 40% of the area.
set template_tops {}
set template_left $right
set template_right $left
foreach index {0 1 2} {
  set box [[find_macro u_encap.g_template\[$index\].u_sram.u_macro] getBBox]
  set template_left [expr {min($template_left, [$box xMin] / double($dbu))}]
  set template_right [expr {max($template_right, [$box xMax] / double($dbu))}]
  lappend template_tops [expr {[$box yMax] / double($dbu)}]
}
set template_top [tcl::mathfunc::max {*}$template_tops]
create_blockage -region [list $template_left $template_top $template_right [expr {$template_top + 25.0}]] \
  -max_density 40
