# The tree builder would give the 42 macros a tree of their own, clocked well before the registers. Their
# clock pins leave the clock net here and are hung on the register tree after it is built.
global sram_clocks

set sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "cts_macros: [$inst getName] has no clock pin on a net"
  }
  lappend sram_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts_macros: [llength $sram_clocks] macro clock pins taken off the tree"

# clock wires are priced as routed on M5, not by the platform's estimate for all layers
set_wire_rc -clock -layer M5
