# copies a netlist for the check: the scan outputs become inner wires, since the reference has none, and
# the tap cells go, since no library describes them
lassign $argv source target
set in [open $source]
set text [read $in]
close $in

set end [string first ");" $text]
set header [string range $text 0 $end]
if {![regsub {,\s*scan_out(?=\s*[,)])} $header {} header] && ![regsub {scan_out\s*,\s*} $header {} header]} {
  puts stderr "equivalence: the netlist has no scan_out port"
  exit 1
}
set body [string range $text [expr {$end + 1}] end]
if {![regsub -line {^(\s*)output(\s+\[\d+:\d+\]\s+scan_out;)} $body {\1wire\2} body]} {
  puts stderr "equivalence: the netlist does not declare scan_out as an output"
  exit 1
}
regsub -all -line {^\s*TAPCELL_\S+\s+\S+\s*\(\);\s*\n} $body {} body

set out [open $target w]
puts -nonewline $out $header$body
close $out
