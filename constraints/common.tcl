# uncertainty, drivers, loads and derates shared by every mode

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the timing views leave the drivers out, so that no driver of the clock port enters the model's arcs
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation; the SRAM views are typical only, so their arcs and their setup and hold checks get 10%
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram*}]
set_timing_derate -cell_check -early 1.10 [get_lib_cells {*/fakeram*}]
set_timing_derate -cell_check -late 1.10 [get_lib_cells {*/fakeram*}]
