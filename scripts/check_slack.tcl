# A negative slack passes only while signoff/pending lists it under the key placed_setup with its figure
# in ns, and only while the placement does no worse than that figure.
set key placed_setup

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
  read_sdc $::env(CHECK_SDC)
  source $::env(CHECK_RC)
  estimate_parasitics -placement
  set slack [expr {[sta::worst_slack_cmd max] * 1e9}]
} message]} {
  fail "the placed design could not be timed: $message"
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
  puts "pass slack: worst setup slack $figure ns after placement, slow corner, functional mode"
  exit 0
}
if {$slack >= 0.0} {
  fail "worst setup slack $figure ns meets, so the $key row of $::env(CHECK_PENDING) must go"
}
if {$listed eq ""} {
  fail "worst setup slack $figure ns after placement, and $::env(CHECK_PENDING) has no $key row"
}
if {$slack < $listed - 0.0005} {
  fail "worst setup slack $figure ns is worse than the $listed ns that $::env(CHECK_PENDING) lists"
}
puts "pass slack: worst setup slack $figure ns, no worse than the listed $listed ns"
exit 0
