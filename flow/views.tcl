set corner $::env(VIEWS_CORNER)
set design $::env(VIEWS_DESIGN)
set out $::env(VIEWS_DIR)
set inputs [concat $design $::env(VIEWS_LIBS) $::env(VIEWS_RC) $::env(VIEWS_SDC) $::env(VIEWS_RCX)]
if {[file extension $design] ne ".odb"} {
  set inputs [concat $inputs $::env(VIEWS_LEFS)]
}
foreach path $inputs {
  if {![file isfile $path]} {
    error "views: $path is missing"
  }
}
file mkdir $out

# routed layout, from the router's own database or from DEF
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
  }
  read_def $design
}

# libraries of this corner only; with both loaded, the fast model can take the slow clock-to-output
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# layer resistance as the flow sets it, since a DEF carries none and extraction reads it from the layers
foreach script $::env(VIEWS_RC) {
  source $script
}

# parasitics
extract_parasitics -ext_model_file $::env(VIEWS_RCX)
write_spef $out/goldeneye_pwe_$corner.spef
read_spef $out/goldeneye_pwe_$corner.spef

# constraints behind the tree, without the input drivers
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# timing model
write_timing_model -library_name goldeneye_pwe_$corner -cell_name goldeneye_pwe $out/goldeneye_pwe_$corner.lib

# abstract
if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
