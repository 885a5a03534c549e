# M6 carries the reorder buffer's read and write buses across the eight bank columns, since over a macro
# it is the only layer that runs across: the macros' obstructions take M1 to M4, and M5 and M7 run
# upright. The stock reserve of a quarter of each layer is kept for pin access, and no pin of a cell, a
# macro or the block lies on M6, so M6 keeps a tenth.
set_global_routing_layer_adjustment M6 0.10

# Every port meets a buffer first (sign-off's electrical check). The timing repair at global route may
# move a gate's input onto a port's own net to save the buffer's delay; on route-14 it did so at
# tm_ac_out_tready, which then drove an OR gate directly, and sign-off's electrical check failed (run
# signoff-7). The nets of the signal ports are therefore kept as they are from here on, for the repairs
# of this stage and of routing; a hold buffer or a gate that a repair wants there goes behind the port's
# buffer. The clock ports keep their tree as the tree builder made it.
set port_clock_sources {}
foreach port_clock [all_clocks] {
  foreach port_source [get_property $port_clock sources] {
    lappend port_clock_sources [get_full_name $port_source]
  }
}
set port_nets_kept 0
foreach port_bterm [[ord::get_db_block] getBTerms] {
  set port_net [$port_bterm getNet]
  if {$port_net eq "NULL" || [$port_net getSigType] ne "SIGNAL" ||
      [lsearch -exact $port_clock_sources [$port_bterm getName]] >= 0} {
    continue
  }
  $port_net setDoNotTouch 1
  incr port_nets_kept
}
puts "global route: the nets of $port_nets_kept signal ports are kept as they are"
