set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# slow corner, three thresholds; the macros come last because the first library sets the units
set kit [file join $::env(FLOW_HOME) platforms asap7]
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[glob [file join $kit lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
read_liberty {*}$libs {*}$::env(MEMORY_LIBS_SS)
read_lef [file join $kit lef asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  read_lef [file join $kit lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef {*}$::env(MEMORY_LEFS)

# every register must have a scan twin, so the Q-output and set-reset flops and the latches are barred
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* ASYNC_DFF* DHL* DLL*}

# registers as written, for the rtl check and for scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages [file join $out stages]
report_results
report_results > [file join $out results.txt]
report_estimate > [file join $out estimate.txt]
report_cell_usage -flat > [file join $out cells.txt]
report_design_area > [file join $out area.txt]
write_netlist [file join $out $::env(SYNTH_TOP).v]
