# hooks are sourced inside a proc, and these are shared with the procs below
global block clock_of band

set block [ord::get_db_block]
set db [ord::get_db]
set chains 16
set band 5.0

# the clock that reaches a flop, traced back through clock gates and buffers to its port
set clock_of {}
proc clock_of {net} {
  global block clock_of
  set name [$net getName]
  if {[dict exists $clock_of $name]} {
    return [dict get $clock_of $name]
  }
  set clock ""
  foreach bterm [$net getBTerms] {
    set clock [$bterm getName]
  }
  if {$clock eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
              [[$input getMTerm] getName] in {CLK A}} {
            set clock [clock_of [$input getNet]]
          }
        }
      }
    }
  }
  dict set clock_of $name $clock
  return $clock
}

# each synchronizer's first stage is followed by its own second stage, so no chain ends on a first stage
# reset synchronizers are not scanned
set units {clk {} pclk {}}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
foreach {name inst} $flops {
  if {[regexp {^(.*)\.meta(.*)$} $name -> path bit]} {
    if {![dict exists $flops $path.stable$bit]} {
      error "scan_stitch: $name has no second stage $path.stable$bit"
    }
    set members [list $inst [dict get $flops $path.stable$bit]]
  } elseif {[regexp {^(.*)\.stable(.*)$} $name -> path bit] && [dict exists $flops $path.meta$bit]} {
    continue
  } else {
    set members [list $inst]
  }
  set clock [clock_of [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk pclk}} {
    error "scan_stitch: $name is clocked by '$clock', not by clk or pclk"
  }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $x $y $members]
}

# snake order over bands of the die, so that neighbours in a chain are neighbours on the die
proc snake {units} {
  set band_dbu [expr {$::band * [$::block getDbUnitsPerMicron]}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set row [expr {int($y / $band_dbu)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# chains 0 to 14 share the clk flops by location, chain 15 takes pclk
set order {}
set clk_units [snake [dict get $units clk]]
set share [expr {double([llength $clk_units]) / ($chains - 1)}]
for {set chain 0} {$chain < $chains - 1} {incr chain} {
  lappend order [lrange $clk_units [expr {int(round($chain * $share))}] [expr {int(round(($chain + 1) * $share)) - 1}]]
}
lappend order [snake [dict get $units pclk]]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: the netlist has no port $name"
  }
  return [$bterm getNet]
}

# the scan outputs are tied low in the RTL: their drivers go, and a buffer drives each from the chain's last QN
# the grid's global connections were made at the floorplan, so each new buffer is put on the supplies here
# SDFH has only QN, so each flop inverts the shifted bit; the record gives each chain's length for that
set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [port_net scan_in\[$chain\]]
  set length 0
  foreach unit [lindex $order $chain] {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_net_${chain}_$length]
        $output connect $previous
      }
      puts $record "$chain $length [$inst getName]"
      incr length
      set last $inst
    }
  }
  set out_net [port_net scan_out\[$chain\]]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        incr used
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set driver [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out_net
  $driver setLocation {*}[$last getLocation]
  $driver setPlacementStatus PLACED
  foreach supply {VDD VSS} {
    [$driver findITerm $supply] connect [$block findNet $supply]
  }
  puts "scan_stitch: chain $chain has $length flops in [lindex {clk pclk} [expr {$chain == $chains - 1}]]"
}
close $record
