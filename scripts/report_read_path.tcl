# worst setup paths of the reorder buffer's read at the slow corner on the routed design: from each macro
# to its capture registers, and through the bank multiplexer to the output registers
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set macros [get_cells {u_reorder.u_buffer.g_bank*.u_macro}]
set captures [get_cells {u_reorder.u_buffer.g_bank*capture*}]
set outputs [get_cells {u_reorder.u_buffer.read_data*}]
if {[llength $macros] != 16 || [llength $captures] == 0 || [llength $outputs] == 0} {
  puts "FAIL read path: found [llength $macros] bank macros, [llength $captures] capture and\
    [llength $outputs] output registers"
  exit 1
}
report_checks -from $macros -path_delay max -digits 1
report_checks -from $captures -to $outputs -path_delay max -digits 1
