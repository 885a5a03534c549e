# Hold is repaired once more on the extracted wires of the route. Placement and global route only estimate
# them, and at the fast corner the first routes read up to 17 ps of hold missed at scan inputs between leaves.
# The wires are extracted as sign-off extracts them, in a session of their own, and the constraints are read
# again on them, so that the repair works from sign-off's numbers.
if {[info exists ::env(TIMER_TCL)]} {
  source $::env(TIMER_TCL)
}
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
set ::route_extraction [file join [file dirname [info script]] extraction.tcl]
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/5_2_route_repair.def
set ::env(EXTRACT_SPEF) $spef
set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]

proc extract_again {} {
  write_def $::env(EXTRACT_DEF)
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::route_extraction >@ stdout 2>@ stderr
  read_spef $::env(EXTRACT_SPEF)
}

# the repairs' cells are placed, their nets routed and the block extracted again
proc repair_routed {repairs} {
  global_route -start_incremental
  uplevel #0 $repairs
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_again
  report_worst_slack -min
  report_worst_slack -max
}

extract_again
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] output_delays.tcl]

# macros and port registers of clk go to the tree nets that the routed wires show at the arrival that the
# clock report wants, macros first; the arrivals are the slow corner's, from a session of their own, and
# after each phase the touched nets are routed again and extracted, so that the next phase and the hold
# repair see their new arrival. Macros and port registers take two phases each, since a tap or register
# that joins a net makes the sinks already on it later, and one that leaves a leaf makes those left on it
# earlier, which the first phase cannot foresee.
set ::env(ECO_ARRIVALS) $::env(RESULTS_DIR)/5_2_route_clock.txt
set ::env(ARRIVAL_DEF) $::env(EXTRACT_DEF)
set ::env(ARRIVAL_SPEF) $spef
set ::env(ARRIVAL_LEFS) $::env(EXTRACT_LEFS)
set ::env(ARRIVAL_LIBS) $::env(SLOW_LIB_FILES)
set ::env(ARRIVAL_SDC) $::env(FLOW_SDC_FILE)
set ::env(ARRIVAL_OUT) $::env(ECO_ARRIVALS)
foreach clock_eco_phase {macros macros ports ports} {
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit [file join [file dirname [info script]] \
    clock_arrivals.tcl] >@ stdout 2>@ stderr
  source [file join [file dirname [info script]] clock_eco.tcl]
  if {$clock_eco_moves > 0} {
    detailed_route {*}$::all_args
    extract_again
  }
}

repair_routed {repair_timing -hold -hold_margin 0}

# Setup once more on the wires of the hold repair's route, since the hold buffers and the cells that the
# hold repair resizes can leave SRAM address and port paths short at SS. Buffers stay, since those on these
# paths are the hold repair's own, and hold is repaired again behind the setup repair.
repair_routed {
  repair_timing -setup -setup_margin 5 -skip_buffer_removal
  repair_timing -hold -hold_margin 0
}
