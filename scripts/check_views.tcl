set step $::env(CHECK_STEP)
set views $::env(CHECK_VIEWS)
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

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

proc read_file {path} {
  if {![file isfile $path]} {
    result files 0 "$path is missing"
    finish
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ports of the top module as {name {direction from to}}, with from and to empty for a single bit
proc netlist_ports {path} {
  if {![file isfile $path]} {
    result files 0 "$path is missing"
    finish
  }
  set ports {}
  set inside 0
  set netlist [open $path]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*module\s+goldeneye_pwe\M} $line]} {
      set inside 1
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^\s*(endmodule|wire)\M} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);} $line -> direction from to names]} {
      foreach name [split $names ,] {
        dict set ports [string trim $name] [list $direction $from $to]
      }
    }
  }
  close $netlist
  return $ports
}

proc bits {ports} {
  set bits {}
  dict for {name port} $ports {
    lassign $port direction from to
    if {$from eq ""} {
      dict set bits $name $direction
      continue
    }
    set step [expr {$from > $to ? -1 : 1}]
    for {set index $from} {$index != $to + $step} {incr index $step} {
      dict set bits "$name\[$index\]" $direction
    }
  }
  return $bits
}

# constraints shared by the routed block and the model: the functional clocks, the same drivers, loads,
# uncertainty and derates as the views were written with, a fixed input slew, and delays of zero at the
# ports compared, each in the clock that its budget counts in
proc constrain {} {
  global compared views
  foreach {line name period} [regexp -all -inline {create_clock -name (\S+) -period (\S+)} [read_file constraints/func.sdc]] {
    create_clock -name $name -period $period [get_ports $name]
  }
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set ::timing_views 1
  source constraints/common.tcl
  set_input_transition 30 [all_inputs]
  set compared {}
  set bits [bits [netlist_ports $views/goldeneye_pwe.v]]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $bits $name] || $name in {clk pclk rst_n presetn scan_en test_mode}} {
      continue
    }
    set clock [expr {[regexp {^(apb_|scan_in\[15\]$|scan_out\[15\]$)} $name] ? "pclk" : "clk"}]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
    lappend compared $port
  }
}

# the routed block with its libraries
proc read_block {} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_def $::env(CHECK_DEF)
}

# slack at each port compared: setup and hold at an input, late and early arrival at an output
proc figures {} {
  global compared
  set figures {}
  foreach port $compared {
    set name [get_full_name $port]
    set kinds [expr {[get_property $port direction] eq "input" ? {setup hold} : {late early}}]
    foreach kind $kinds property {slack_max slack_min} {
      set value [get_property $port $property]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        set value untimed
      }
      dict set figures $name $kind $value
    }
  }
  return $figures
}

if {$step eq "ports"} {
  set corners $::env(CHECK_CORNERS)
  set ports [netlist_ports $views/goldeneye_pwe.v]
  set bits [bits $ports]
  result netlist [expr {[dict size $ports] > 0}] "[dict size $ports] ports, [dict size $bits] bits in goldeneye_pwe.v"
  if {[dict size $ports] == 0} {
    finish
  }

  # die polygon of the routed DEF
  set units 0
  set polygon {}
  set def [open $::env(CHECK_DEF)]
  while {[gets $def line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
    if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
      foreach {x y} [regexp -all -inline {[-0-9.]+} $points] {
        lappend polygon [expr {$x / double($units)}] [expr {$y / double($units)}]
      }
      break
    }
    if {[regexp {^\s*(COMPONENTS|ROW)\M} $line]} {
      break
    }
  }
  close $def
  set xs [lsort -real -unique [lmap {x y} $polygon {set x}]]
  set ys [lsort -real -unique [lmap {x y} $polygon {set y}]]
  if {[llength $polygon] != 12 || [llength $xs] != 3 || [llength $ys] != 3} {
    result outline 0 "the DEF's die is not an L of six corners: $polygon"
    finish
  }
  lassign $xs left notch_x width
  lassign $ys bottom notch_y height
  if {[lsearch -exact [lmap {x y} $polygon {list $x $y}] [list $width $height]] >= 0 ||
      [lsearch -exact [lmap {x y} $polygon {list $x $y}] [list $notch_x $notch_y]] < 0} {
    result outline 0 "the DEF's die has no notch at its northeast corner: $polygon"
    finish
  }
  set die_boxes [list [list $left $bottom $width $notch_y] [list $left $notch_y $notch_x $height]]

  # abstract: pins with their shapes, size and obstructions
  set lef_pins {}
  set obstructions {}
  set polygons 0
  set size {}
  set pin ""
  set section ""
  foreach line [split [read_file $views/goldeneye_pwe.lef] \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> size_x size_y]} {
      set size [list $size_x $size_y]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set section pin
      dict set lef_pins $pin {direction "" use "" shapes {}}
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $section eq "pin" && $name eq $pin} {
      set section ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*END\s*$} $line] && $section eq "obs"} {
      set section ""
    } elseif {[regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction] && $section eq "pin"} {
      dict set lef_pins $pin direction [string tolower $direction]
    } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use] && $section eq "pin"} {
      dict set lef_pins $pin use $use
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      if {$section eq "pin"} {
        dict with lef_pins $pin {
          lappend shapes [list $layer $x0 $y0 $x1 $y1]
        }
      } elseif {$section eq "obs"} {
        dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
      }
    } elseif {[regexp {^\s*POLYGON} $line]} {
      incr polygons
    }
  }

  # LEF pins against the netlist
  set missing {}
  set wrong {}
  foreach {name direction} $bits {
    if {![dict exists $lef_pins $name]} {
      lappend missing $name
    } elseif {[dict get $lef_pins $name direction] ne $direction} {
      lappend wrong "$name is [dict get $lef_pins $name direction]"
    } elseif {[llength [dict get $lef_pins $name shapes]] == 0} {
      lappend wrong "$name has no shape"
    }
  }
  set extra {}
  set supplies {}
  dict for {name pin} $lef_pins {
    if {[dict get $pin use] in {POWER GROUND}} {
      dict set supplies [dict get $pin use] $name
    } elseif {![dict exists $bits $name]} {
      lappend extra $name
    }
  }
  set faults [concat [lmap name $missing {format "%s missing" $name}] $wrong \
    [lmap name $extra {format "%s not in the netlist" $name}]]
  result lef_pins [expr {![llength $faults]}] \
    "[dict size $bits] signal pins of goldeneye_pwe.lef against the netlist[expr {[llength $faults] ? ": [llength $faults] faults, [join [lrange $faults 0 4] {, }]" : ""}]"
  result lef_supplies [expr {[dict size $supplies] == 2}] "supply pins [dict values $supplies]"

  # Liberty pins and buses against the netlist
  foreach corner $corners {
    set path $views/goldeneye_pwe_$corner.lib
    set types {}
    set lib_pins {}
    set buses {}
    set stack {}
    set depth 0
    foreach line [split [read_file $path] \n] {
      if {[regexp {^\s*(type|bus|pin|cell)\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> kind name]} {
        lappend stack [list $kind $name $depth]
        if {$kind eq "pin"} {
          dict set lib_pins $name ""
        } elseif {$kind eq "bus"} {
          dict set buses $name {direction "" type ""}
        }
      } elseif {[llength $stack]} {
        lassign [lindex $stack end] kind name
        if {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
          if {$kind eq "pin"} {
            dict set lib_pins $name $direction
          } elseif {$kind eq "bus"} {
            dict set buses $name direction $direction
          }
        } elseif {[regexp {^\s*bus_type\s*:\s*"?(\w+)"?\s*;} $line -> type] && $kind eq "bus"} {
          dict set buses $name type $type
        } elseif {[regexp {^\s*bit_(from|to)\s*:\s*(\d+)\s*;} $line -> end value] && $kind eq "type"} {
          dict set types $name $end $value
        }
      }
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      while {[llength $stack] && $depth <= [lindex $stack end 2]} {
        set stack [lrange $stack 0 end-1]
      }
    }
    set faults {}
    dict for {name port} $ports {
      lassign $port direction from to
      if {$from eq ""} {
        if {![dict exists $lib_pins $name]} {
          lappend faults "$name missing"
        } elseif {[dict get $lib_pins $name] ne $direction} {
          lappend faults "$name is [dict get $lib_pins $name]"
        }
        continue
      }
      if {![dict exists $buses $name]} {
        lappend faults "bus $name missing"
        continue
      }
      set type [dict get $buses $name type]
      if {[dict get $buses $name direction] ne $direction} {
        lappend faults "bus $name is [dict get $buses $name direction]"
      }
      if {![dict exists $types $type from] || ![dict exists $types $type to] ||
          [dict get $types $type from] != $from || [dict get $types $type to] != $to} {
        lappend faults "bus $name is not \[$from:$to\]"
      }
    }
    foreach {name direction} $bits {
      if {[string match {*\[*} $name]} {
        if {![dict exists $lib_pins $name]} {
          lappend faults "$name missing"
        } elseif {[dict get $lib_pins $name] ne $direction} {
          lappend faults "$name is [dict get $lib_pins $name]"
        }
      }
    }
    dict for {name direction} $lib_pins {
      if {![dict exists $bits $name]} {
        lappend faults "$name not in the netlist"
      }
    }
    dict for {name bus} $buses {
      if {![dict exists $ports $name]} {
        lappend faults "bus $name not in the netlist"
      }
    }
    result liberty_pins_$corner [expr {![llength $faults]}] \
      "[dict size $lib_pins] pins and [dict size $buses] buses of goldeneye_pwe_$corner.lib against the netlist[expr {[llength $faults] ? ": [llength $faults] faults, [join [lrange $faults 0 4] {, }]" : ""}]"
  }

  # Pin edges, as the specification places the ports: each shape must reach within 0.2 um of its edge
  # and lie along it.
  set reach 0.2
  set edges {
    west {acc_in_* apb_* clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*}
    south {tm_in_* tm_ac_out_* tm_pw_out_*}
    notch_vertical {net_in_*}
    notch_horizontal {net_out_*}
  }
  set counts {}
  set strays {}
  foreach name [lsort -dictionary [dict keys $bits]] {
    set edge ""
    dict for {side patterns} $edges {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set edge $side
        }
      }
    }
    if {$edge eq "" || ![dict exists $lef_pins $name]} {
      lappend strays "$name (no edge)"
      continue
    }
    foreach shape [dict get $lef_pins $name shapes] {
      lassign $shape layer x0 y0 x1 y1
      switch $edge {
        west {set ok [expr {$x0 >= $left && $x0 <= $left + $reach}]}
        south {set ok [expr {$y0 >= $bottom && $y0 <= $bottom + $reach}]}
        notch_vertical {set ok [expr {$x1 <= $notch_x && $x1 >= $notch_x - $reach && $y0 >= $notch_y && $y1 <= $height}]}
        notch_horizontal {set ok [expr {$y1 <= $notch_y && $y1 >= $notch_y - $reach && $x0 >= $notch_x && $x1 <= $width}]}
      }
      set within 0
      foreach box $die_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1} {
          set within 1
        }
      }
      if {!$ok || !$within} {
        lappend strays "$name on $layer at $x0 $y0 $x1 $y1 (edge $edge)"
        set edge ""
        break
      }
    }
    if {$edge ne ""} {
      dict incr counts $edge
    }
  }
  result pin_edges [expr {![llength $strays]}] \
    "[join [lmap {edge count} $counts {format "%d %s" $count $edge}] {, }][expr {[llength $strays] ? "; [llength $strays] off their edge: [join [lrange $strays 0 4] {, }]" : ""}]"

  # Outline: the size is the die's bounding box, and every layer that the abstract blocks is blocked over
  # exactly the L. M1 to M9 carry the block's signals and supplies, and nothing above M9 is blocked, so
  # that the chip's grid can reach the M9 supply pins.
  result lef_size [expr {[llength $size] == 2 && abs([lindex $size 0] - $width) < 0.0005 &&
    abs([lindex $size 1] - $height) < 0.0005}] "SIZE $size against the die's $width by $height um"
  set faults {}
  if {$polygons > 0} {
    lappend faults "$polygons POLYGON statements, which this check does not read"
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![dict exists $obstructions $layer]} {
      lappend faults "$layer not blocked"
    }
  }
  foreach layer {Pad} {
    if {[dict exists $obstructions $layer]} {
      lappend faults "$layer blocked"
    }
  }
  dict for {layer boxes} $obstructions {
    # cover the bounding box with a grid on the boxes' own edges, and test each cell of it
    set grid_x [lsort -real -unique [concat $xs [lmap box $boxes {lindex $box 0}] [lmap box $boxes {lindex $box 2}]]]
    set grid_y [lsort -real -unique [concat $ys [lmap box $boxes {lindex $box 1}] [lmap box $boxes {lindex $box 3}]]]
    set uncovered 0
    set in_notch 0
    foreach x0 [lrange $grid_x 0 end-1] x1 [lrange $grid_x 1 end] {
      foreach y0 [lrange $grid_y 0 end-1] y1 [lrange $grid_y 1 end] {
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        set covered 0
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            set covered 1
          }
        }
        set l_cell [expr {$x > $left && $x < $width && $y > $bottom && $y < $height && !($x > $notch_x && $y > $notch_y)}]
        if {$l_cell && !$covered} {
          incr uncovered
        } elseif {!$l_cell && $covered} {
          incr in_notch
        }
      }
    }
    if {$uncovered || $in_notch} {
      if {$in_notch} {
        lappend faults "$layer reaches into the notch"
      }
      if {$uncovered} {
        lappend faults "$layer leaves part of the L free"
      }
    }
  }
  if {[llength $faults]} {
    result lef_outline 0 "[dict size $obstructions] layers blocked, [llength $faults] faults: [join [lrange $faults 0 5] {, }]"
  } else {
    result lef_outline 1 "[dict size $obstructions] layers blocked over the L, the notch from x $notch_x y $notch_y left free"
  }
  finish
}

# The hand-off constraints of each mode read on the routed block by themselves, with no path to the sign-off
# installation.
if {$step eq "constraints"} {
  set mode $::env(CHECK_MODE)
  if {[catch {
    read_block
    set ::clock_tree_built 1
    read_sdc $views/constraints/$mode.sdc
    set registers [lmap name {clk pclk} {lindex [at_mean_arrival $name] end}]
  } message]} {
    result constraints_$mode 0 "$mode.sdc could not be read on the routed block: $message"
    finish
  }
  set helper {}
  foreach path [glob -nocomplain $views/constraints/*] {
    if {[string first /opt/signoff [read_file $path]] >= 0} {
      lappend helper [file tail $path]
    }
  }
  result constraints_$mode [expr {![llength $helper]}] \
    "$mode.sdc reads on the routed block, with budgets from [join [lmap pin $registers {get_full_name $pin}] { and }][expr {[llength $helper] ? "; [join $helper {, }] still name the sign-off installation" : ""}]"
  finish
}

if {$step eq "flat"} {
  set corner $::env(CHECK_CORNER)
  if {[catch {
    read_block
    read_spef $views/goldeneye_pwe_$corner.spef
    constrain
    set figures [figures]
  } message]} {
    result flat_$corner 0 "the routed block could not be timed: $message"
    finish
  }
  set out [open $::env(CHECK_FIGURES) w]
  puts $out $figures
  close $out
  result flat_$corner 1 "[dict size $figures] ports of the routed block timed on its extracted wires"
  finish
}

if {$step eq "model"} {
  set corner $::env(CHECK_CORNER)
  set tolerance 5.0
  set flat [read_file $::env(CHECK_FIGURES)]

  # one instance of the block, with its ports brought out under their own names
  set ports [netlist_ports $views/goldeneye_pwe.v]
  set wrapper [file rootname $::env(CHECK_FIGURES)].v
  set out [open $wrapper w]
  puts $out "module views_top ([join [dict keys $ports] {, }]);"
  dict for {name port} $ports {
    lassign $port direction from to
    puts $out "  $direction [expr {$from eq "" ? "" : "\[$from:$to\] "}]$name;"
  }
  puts $out "  goldeneye_pwe block ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] {, }]);"
  puts $out "endmodule"
  close $out

  if {[catch {
    read_lef $::env(CHECK_TECH_LEF)
    read_lef $views/goldeneye_pwe.lef
    read_liberty $views/goldeneye_pwe_$corner.lib
    read_verilog $wrapper
    link_design views_top
    constrain
    set model [figures]
  } message]} {
    result model_$corner 0 "the model could not be timed: $message"
    finish
  }

  # worst difference in each group of ports, a bus or a single port
  set groups {}
  set faults {}
  dict for {name kinds} $flat {
    regsub {\[\d+\]$} $name {} group
    dict for {kind value} $kinds {
      if {![dict exists $model $name $kind]} {
        lappend faults "$name is not a port of the model"
        continue
      }
      set other [dict get $model $name $kind]
      if {$value eq "untimed" && $other eq "untimed"} {
        continue
      }
      if {$value eq "untimed" || $other eq "untimed"} {
        lappend faults "$name $kind: block $value, model $other"
        continue
      }
      set difference [expr {$other - $value}]
      if {![dict exists $groups $group $kind] || abs($difference) > abs([lindex [dict get $groups $group $kind] 0])} {
        dict set groups $group $kind [list $difference $name]
      }
    }
  }
  puts [format "%-20s %-6s %10s  %s" group kind "model-block" "worst port"]
  set worst 0.0
  set arcs 0
  foreach group [lsort -dictionary [dict keys $groups]] {
    dict for {kind entry} [dict get $groups $group] {
      lassign $entry difference name
      incr arcs
      set worst [expr {max($worst, abs($difference))}]
      puts [format "%-20s %-6s %+10.2f  %s" $group $kind $difference $name]
      if {abs($difference) > $tolerance} {
        lappend faults [format "%s %s off by %+.2f ps" $name $kind $difference]
      }
    }
  }
  result model_$corner [expr {$arcs > 0 && ![llength $faults]}] \
    [format "%d port groups, worst difference %.2f ps against the routed block (at most %.1f)%s" \
      [dict size $groups] $worst $tolerance [expr {[llength $faults] ? ": [llength $faults] faults, [join [lrange $faults 0 5] {, }]" : ""}]]
  finish
}

puts "FAIL views: unknown step $step"
exit 1
