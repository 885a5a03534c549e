# A negative slack passes only while signoff/pending lists it under the check's key (placed_setup,
# routed_setup or routed_hold) with its figure in ns, and only while the layout does no worse than that.
# The routed keys read the SPEF of flow/extraction.tcl (CHECK_SPEF) and take the output delays as sign-off
# times them (flow/output_delays.tcl); CHECK_TIMER, where given, holds the timer's own settings.
set key $::env(CHECK_KEY)
switch $key {
  placed_setup {set path max; set stage "after placement, slow corner"}
  routed_setup {set path max; set stage "after routing, slow corner, sign-off's extraction"}
  routed_hold {set path min; set stage "after routing, fast corner, sign-off's extraction"}
  default {
    puts "FAIL slack: unknown key $key"
    exit 1
  }
}
set kind [expr {$path eq "max" ? "setup" : "hold"}]

proc fail {message} {
  puts "FAIL slack: $message"
  exit 1
}

if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_def $::env(CHECK_DEF)
  if {[info exists ::env(CHECK_TIMER)] && $::env(CHECK_TIMER) ne ""} {
    source $::env(CHECK_TIMER)
  }

  # parasitics go in ahead of the constraints, whose port budgets count from the tree
  if {[string match routed_* $key]} {
    if {![info exists ::env(CHECK_SPEF)] || ![file readable $::env(CHECK_SPEF)]} {
      error "the routed check needs the SPEF of flow/extraction.tcl in CHECK_SPEF"
    }
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    source [file join [file dirname [info script]] .. flow output_delays.tcl]
  } else {
    read_sdc $::env(CHECK_SDC)
    source $::env(CHECK_RC)
    estimate_parasitics -placement
  }
  set slack [expr {[sta::worst_slack_cmd $path] * 1e9}]
} message]} {
  fail "the design could not be timed: $message"
}
if {![string is double -strict $slack] || abs($slack) > 1e6} {
  fail "no timed path was found"
}

# the listed figure, if any
set listed ""
if {[file exists $::env(CHECK_PENDING)]} {
  set pending [open $::env(CHECK_PENDING)]
  foreach line [split [read $pending] \n] {
    if {[lindex [split [string trim $line]] 0] eq $key} {
      if {![regexp {(-?[0-9]*\.?[0-9]+)\s*ns} $line -> listed]} {
        fail "the $key row of $::env(CHECK_PENDING) gives no figure in ns"
      }
    }
  }
  close $pending
}

set figure [format %+.3f $slack]
if {$slack >= 0.0 && $listed eq ""} {
  puts "pass slack: worst $kind slack $figure ns $stage, functional mode"
  exit 0
}
if {$slack >= 0.0} {
  fail "worst $kind slack $figure ns meets, so the $key row of $::env(CHECK_PENDING) must go"
}
if {$listed eq ""} {
  fail "worst $kind slack $figure ns $stage, and $::env(CHECK_PENDING) has no $key row"
}
if {$slack < $listed - 0.0005} {
  fail "worst $kind slack $figure ns is worse than the $listed ns that $::env(CHECK_PENDING) lists"
}
puts "pass slack: worst $kind slack $figure ns, no worse than the listed $listed ns"
exit 0
