# Parasitics of the routed design as sign-off extracts them, for every corner alike. Run it in openroad:
# the router's own extract_parasitics reads some 8% more capacitance from the same rules, and its timer sees
# nothing until the SPEF is read back.
foreach name {EXTRACT_SPEF RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "extraction: $name is not set"
  }
}

# layout, unless the session holds one
if {[ord::get_db_block] eq "NULL"} {
  foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
  }
  read_def $::env(EXTRACT_DEF)
}

# The technology LEF gives the cuts no resistance. These are the platform's via values from setRC.tcl, in
# ohms, with V9 as V8; setting them here keeps them independent of set_layer_rc and its units.
set cuts {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
