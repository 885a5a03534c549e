# Hold is repaired once more on the extracted wires of the route. Placement and global route only estimate
# them, and at the fast corner the first routes read up to 17 ps of hold missed at scan inputs between leaves.
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]

global_route -start_incremental
repair_timing -hold -hold_margin 0
detailed_placement
check_placement
global_route -end_incremental
detailed_route {*}$::all_args

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -min
report_worst_slack -max
