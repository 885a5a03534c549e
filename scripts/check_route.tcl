# The router's violations are read from its report. They pass only while signoff/pending lists them under
# routed_drc with their count, and only while the layout has no more than that.
set key routed_drc

proc fail {message} {
  puts "FAIL route: $message"
  exit 1
}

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

set listed ""
if {[file exists $::env(CHECK_PENDING)]} {
  set pending [open $::env(CHECK_PENDING)]
  foreach line [split [read $pending] \n] {
    if {[lindex [split [string trim $line]] 0] eq $key} {
      if {![regexp {(\d+)\s+violations} $line -> listed]} {
        fail "the $key row of $::env(CHECK_PENDING) gives no count of violations"
      }
    }
  }
  close $pending
}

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
