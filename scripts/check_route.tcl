# The router's violations are read from its report. They pass only while signoff/pending lists them under
# routed_drc with their count, and only while the layout has no more than that. The gcells that global
# route left congested when detailed routing started are read from the flow's report of them, and pass on
# the same terms under global_route_overflow.

proc fail {message} {
  puts "FAIL route: $message"
  exit 1
}

proc pending_count {key unit} {
  set listed ""
  if {[file exists $::env(CHECK_PENDING)]} {
    set pending [open $::env(CHECK_PENDING)]
    foreach line [split [read $pending] \n] {
      if {[lindex [split [string trim $line]] 0] eq $key} {
        if {![regexp "(\\d+)\\s+$unit" $line -> listed]} {
          fail "the $key row of $::env(CHECK_PENDING) gives no count of $unit"
        }
      }
    }
    close $pending
  }
  return $listed
}

# the gcells over global route's capacity when detailed routing started
set key global_route_overflow
if {![file exists $::env(CHECK_OVERFLOW)]} {
  fail "the flow's report of congested gcells $::env(CHECK_OVERFLOW) is missing"
}
set report [open $::env(CHECK_OVERFLOW)]
set lines [split [string trimright [read $report] \n] \n]
close $report
if {![regexp {^congested gcells: (\d+) after \d+ rounds$} [lindex $lines 0] -> congested]} {
  fail "the flow's report of congested gcells $::env(CHECK_OVERFLOW) has no count on its first line"
}
if {[llength $lines] != $congested + 1} {
  fail "the flow's report of congested gcells counts $congested but lists [expr {[llength $lines] - 1}]"
}
set listed [pending_count $key gcells]
if {$congested == 0 && $listed ne ""} {
  fail "global route left no congested gcell, so the $key row of $::env(CHECK_PENDING) must go"
} elseif {$congested > 0 && $listed eq ""} {
  fail "global route left $congested congested gcells, and $::env(CHECK_PENDING) has no $key row"
} elseif {$congested > 0 && $congested > $listed} {
  fail "global route left $congested congested gcells, more than the $listed that $::env(CHECK_PENDING) lists"
}
if {$congested == 0} {
  puts "pass route: global route left no congested gcell before detailed routing"
} else {
  puts "pass route: global route left $congested congested gcells, no more than the listed $listed"
}

set key routed_drc
if {![file exists $::env(CHECK_DRC)]} {
  fail "the router's report $::env(CHECK_DRC) is missing"
}
set report [open $::env(CHECK_DRC)]
set text [read $report]
close $report
set count [regexp -all -line {^violation type:} $text]
set places [regexp -all -line {^\s*bbox = } $text]
if {$count != $places} {
  fail "the router's report has $count violations but $places places; it could not be read"
}

set kinds {}
foreach {line kind} [regexp -all -inline -line {^violation type: (.*)$} $text] {
  dict incr kinds $kind
}
set summary [join [lmap {kind number} $kinds {format "%d %s" $number $kind}] ", "]

set listed [pending_count $key violations]

if {$count == 0 && $listed eq ""} {
  puts "pass route: the router left no violation"
  exit 0
}
if {$count == 0} {
  fail "the router left no violation, so the $key row of $::env(CHECK_PENDING) must go"
}
if {$listed eq ""} {
  fail "the router left $count violations ($summary), and $::env(CHECK_PENDING) has no $key row"
}
if {$count > $listed} {
  fail "the router left $count violations ($summary), more than the $listed that $::env(CHECK_PENDING) lists"
}
puts "pass route: $count violations ($summary), no more than the listed $listed"
exit 0
