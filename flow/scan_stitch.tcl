# hooks are sourced inside a proc, and these are shared with the procs below
global block band

set block [ord::get_db_block]
set db [ord::get_db]
set chains 16
set band 5.0

source [file join [file dirname [info script]] scan_units.tcl]

set units {}
dict for {clock members} [scan_units $block] {
  foreach unit $members {
    lassign [[lindex $unit 0] getLocation] x y
    dict lappend units $clock [list $x $y $unit]
  }
}

# snake order over bands of the die, so that neighbours in a chain are neighbours on the die
proc snake {units} {
  return [scan_snake $units [expr {$::band * [$::block getDbUnitsPerMicron]}]]
}

# chains 0 to 14 share the clk flops by location, chain 15 takes pclk
set order [scan_split [snake [dict get $units clk]] [snake [dict get $units pclk]] $chains]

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
    foreach inst $unit {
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
