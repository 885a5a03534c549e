# every flop but the reset synchronizers' becomes its scan twin of the same drive and threshold. The kit's
# scan flops have more pins, so the database cannot swap the master in place: each flop is made anew under
# its own name and wired as before
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the netlist has no scan_en net"
}

set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match {u_rst_sync.*} $name] || [string match {u_preset_sync.*} $name]} {
    continue
  }
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match ICG* $master]} {
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> drive threshold]} {
    error "scan_swap: $name is a $master, which has no scan twin"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$threshold] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr count
}
puts "scan_swap: $count flops swapped for scan flops"
