# usage: tclsh latency_probes.tcl PROBES [NETLIST]
# Writes the module latency_probes, for the RTL or, given a flat netlist, for the registers and macros
# that keep their RTL names there (u_mac_table.result_entry[3]$_DFF_P_).

lassign $argv probes_file netlist_file
set failures {}

# registers and macros of the netlist
set cells [dict create]
set registers [dict create]
if {$netlist_file ne ""} {
  set handle [open $netlist_file]
  set text [read $handle]
  close $handle
  foreach statement [split $text ";"] {
    if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> cell name body]} {
      continue
    }
    set name [string map {\\ {}} $name]
    dict set cells $name $cell
    if {![regexp {^(.*)\$_\w+_$} $name -> held]} {
      continue
    }
    if {[regexp {\.QN\s*\(} $body]} {
      dict lappend registers $held [list $name QN]
    } elseif {[regexp {\.Q\s*\(} $body]} {
      dict lappend registers $held [list $name Q]
    }
  }
}

# the one register that holds a bit: BASE$_KIND_ for a single bit, BASE[INDEX]$_KIND_ for a vector
proc register {held} {
  global registers failures
  set found [expr {[dict exists $registers $held] ? [dict get $registers $held] : {}}]
  if {[llength $found] != 1} {
    lappend failures "[llength $found] registers hold $held"
    return {missing Q}
  }
  return [lindex $found 0]
}

proc stored {held} {
  global netlist_file
  if {$netlist_file eq ""} {
    return "dut.$held"
  }
  lassign [register $held] name pin
  return [expr {$pin eq "QN" ? "~dut.\\$name .QN" : "dut.\\$name .Q"}]
}

proc force_input {held value} {
  lassign [register $held] name
  return "force dut.\\$name .D = $value;"
}

proc force_output {held value} {
  global netlist_file
  if {$netlist_file eq ""} {
    return "force dut.$held = $value;"
  }
  lassign [register $held] name pin
  return [expr {$pin eq "QN" ? "force dut.\\$name .QN = ~$value;" : "force dut.\\$name .Q = $value;"}]
}

proc memory {name} {
  global netlist_file cells failures
  if {$netlist_file eq ""} {
    return "dut.$name.u_model.memory"
  }
  if {![dict exists $cells $name]} {
    lappend failures "no macro $name"
  }
  return "dut.\\$name .u_model.memory"
}

set lines {}

# requests: the RTL takes them at the buffer's ports, the netlist at its request registers, whose
# inputs are the only named points of those ports
if {$netlist_file eq ""} {
  lappend lines "  initial begin"
  foreach port {read_valid read_chunk read_word} {
    lappend lines "    force dut.u_reorder.u_buffer.$port = $port;"
  }
} else {
  lappend lines "  logic \[2:0\] read_bank;" ""
  lappend lines "  assign read_bank = read_chunk\[2:0\] + read_word;" ""
  lappend lines "  initial begin"
  lappend lines "    [force_input u_reorder.u_buffer.request_valid read_valid]"
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend lines "    [force_input u_reorder.u_buffer.request_bank\[$bit\] read_bank\[$bit\]]"
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend lines "    [force_input u_reorder.u_buffer.request_address\[$bit\] read_chunk\[$bit\]]"
  }
}
lappend lines "    [force_output u_resolver.lookup_valid lookup_valid]"
if {$netlist_file eq ""} {
  lappend lines "    [force_output u_resolver.lookup_key lookup_key]"
} else {
  for {set bit 0} {$bit < 56} {incr bit} {
    lappend lines "    [force_output u_resolver.lookup_key\[$bit\] lookup_key\[$bit\]]"
  }
}
lappend lines "  end" ""

# results
foreach {signal register width} {
  read_data_valid u_reorder.u_buffer.read_data_valid 0
  read_data u_reorder.u_buffer.read_data 256
  result_valid u_mac_table.result_valid 0
  result_engine u_mac_table.result_engine 0
  result_hit u_mac_table.result_hit 0
  result_way u_mac_table.result_way 2
  result_entry u_mac_table.result_entry 78
  sweep_done u_mac_table.sweep_done 0
} {
  if {$width == 0} {
    lappend lines "  assign $signal = [stored $register];"
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend lines "  assign $signal\[$bit\] = [stored $register\[$bit\]];"
  }
}
lappend lines ""

# macro contents, loaded straight into the models
foreach {task unit group selector count index width split} {
  load_buffer_word u_reorder.u_buffer g_bank bank 8 address 256 128
  load_table_entry u_mac_table g_way way 4 row 78 39
} {
  lappend lines "  task automatic $task\(input int $selector, input int $index, input logic \[[expr {$width - 1}]:0\] data);"
  lappend lines "    case ($selector)"
  for {set number 0} {$number < $count} {incr number} {
    set macro $unit.$group\[$number\]
    lappend lines "      $number: begin"
    lappend lines "        [memory $macro.u_sram_lo.u_macro]\[$index\] = data\[[expr {$split - 1}]:0\];"
    lappend lines "        [memory $macro.u_sram_hi.u_macro]\[$index\] = data\[[expr {$width - 1}]:$split\];"
    lappend lines "      end"
  }
  lappend lines "    endcase"
  lappend lines "  endtask" ""
}

if {[llength $failures]} {
  puts [join [lrange $failures 0 19] \n]
  puts "[llength $failures] probes not found in $netlist_file"
  exit 1
}

set handle [open $probes_file w]
puts $handle "module latency_probes ("
puts $handle [join {
  "  input  logic         read_valid,"
  "  input  logic [7:0]   read_chunk,"
  "  input  logic [2:0]   read_word,"
  "  output wire          read_data_valid,"
  "  output wire  [255:0] read_data,"
  "  input  logic         lookup_valid,"
  "  input  logic [55:0]  lookup_key,"
  "  output wire          result_valid,"
  "  output wire          result_engine,"
  "  output wire          result_hit,"
  "  output wire  [1:0]   result_way,"
  "  output wire  [77:0]  result_entry,"
  "  output wire          sweep_done"
} \n]
puts $handle ");"
puts $handle ""
puts $handle [join $lines \n]
puts $handle "endmodule"
close $handle
puts "[dict size $cells] instances read, [llength $lines] lines written to $probes_file"
