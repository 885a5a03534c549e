# usage: tclsh scan_chains.tcl NETLIST PACKAGE [RECORD]

lassign $argv netlist_file package_file record_file
set chains 16

# netlist statements
set handle [open $netlist_file]
set text [read $handle]
close $handle

set loads [dict create]
set flops [dict create]
set stages [dict create]
set others 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    dict set stages assign:$left [list buffer $left]
    dict lappend loads $right assign:$left
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> cell name body]} {
    continue
  }
  set name [string map {\\ {}} $name]
  set pins [dict create]
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
    dict set pins $pin [string map {\\ {}} $net]
  }
  if {[regexp {^SDF} $cell]} {
    dict set flops $name [list $cell [dict get $pins QN]]
    dict lappend loads [dict get $pins SI] flop:$name
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
    set kind [expr {[regexp {INV} $cell] ? "inverter" : "buffer"}]
    dict set stages cell:$name [list $kind [dict get $pins Y]]
    dict lappend loads [dict get $pins A] cell:$name
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $cell]} {
    incr others
  }
}

# every chain end reached from a net through buffers and inverters, with its inversion count
proc ends_of {net} {
  global loads stages
  set ends {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[regexp {^scan_out\[(\d+)\]$} $net -> port]} {
      lappend ends [list port $port $inversions]
    }
    if {![dict exists $loads $net]} {
      continue
    }
    foreach load [dict get $loads $net] {
      if {[string match flop:* $load]} {
        lappend ends [list flop [string range $load 5 end] $inversions]
      } else {
        lassign [dict get $stages $load] kind output
        lappend queue [list $output [expr {$inversions + ($kind eq "inverter")}]]
      }
    }
  }
  return $ends
}

# chains from the netlist
set failures {}
set on_chain [dict create]
set traced [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net scan_in\[$chain\]
  set members {}
  set inversions 0
  while {1} {
    set ends [ends_of $net]
    if {[llength $ends] != 1} {
      lappend failures "chain $chain: [llength $ends] scan paths leave net $net after [llength $members] flops: $ends"
      break
    }
    lassign [lindex $ends 0] kind end hops
    incr inversions $hops
    if {$kind eq "port"} {
      if {$end != $chain} {
        lappend failures "chain $chain ends at scan_out\[$end\]"
      }
      break
    }
    if {[dict exists $on_chain $end]} {
      lappend failures "chain $chain reaches $end a second time, already on chain [dict get $on_chain $end]"
      break
    }
    dict set on_chain $end $chain
    lappend members $end
    incr inversions
    set net [lindex [dict get $flops $end] 1]
  }
  dict set traced $chain [list $members $inversions]
  puts [format "chain %2d: %5d flops, %5d inversions" $chain [llength $members] $inversions]
}

# scan flops left off every chain
set loose 0
foreach name [dict keys $flops] {
  if {![dict exists $on_chain $name]} {
    incr loose
    if {$loose <= 10} {
      lappend failures "scan flop $name is on no chain"
    }
  }
}
if {$loose > 10} {
  lappend failures "[expr {$loose - 10}] more scan flops are on no chain"
}
puts "[dict size $flops] scan flops, [dict size $on_chain] on chains, $others flops without scan"

# the flow's record against the netlist
set recorded [dict create]
if {$record_file ne ""} {
  set handle [open $record_file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 3} {
      lassign $line chain index name
      dict lappend recorded $chain [string map {\\ {}} $name]
    }
  }
  close $handle
}
for {set chain 0} {$record_file ne "" && $chain < $chains} {incr chain} {
  set members [lindex [dict get $traced $chain] 0]
  set listed [expr {[dict exists $recorded $chain] ? [dict get $recorded $chain] : {}}]
  if {$members ne $listed} {
    set index 0
    while {[lindex $members $index] eq [lindex $listed $index]} {
      incr index
    }
    lappend failures "chain $chain differs from the record at flop $index:\
      netlist [lindex $members $index], record [lindex $listed $index]\
      ([llength $members] against [llength $listed] flops)"
  }
}

if {[llength $failures]} {
  puts [join $failures \n]
  puts "SCAN TRACE FAIL"
  exit 1
}

# lengths and inversion parities for the bench
set lengths {}
set parities {}
foreach chain [lsort -integer [dict keys $traced]] {
  lassign [dict get $traced $chain] members inversions
  lappend lengths [llength $members]
  lappend parities [expr {$inversions % 2}]
}
set handle [open $package_file w]
puts $handle "package scan_chain_map;"
puts $handle "  localparam int CHAINS = $chains;"
puts $handle "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "  localparam bit INVERTS \[CHAINS\] = '{[join $parities {, }]};"
puts $handle "endpackage"
close $handle
puts "SCAN TRACE PASS"
