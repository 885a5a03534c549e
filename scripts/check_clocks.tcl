set passed 0
set failed 0

# A miss passes only while signoff/pending has a row under the check's name, and a row under a check
# that passes must go.
set listed {}
if {[info exists ::env(CHECK_PENDING)] && [file exists $::env(CHECK_PENDING)]} {
  set pending [open $::env(CHECK_PENDING)]
  foreach line [split [read $pending] \n] {
    lappend listed [lindex [split [string trim $line]] 0]
  }
  close $pending
}

proc verdict {ok name text} {
  global passed failed listed
  set known [expr {$name in $listed}]
  if {$ok && !$known} {
    incr passed
    puts "pass $name: $text"
  } elseif {$ok} {
    incr failed
    puts "FAIL $name: $text, so the $name row of signoff/pending must go"
  } elseif {$known} {
    incr passed
    puts "pass $name: listed in signoff/pending: $text"
  } else {
    incr failed
    puts "FAIL $name: $text"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# design, two corners and parasitics
if {[catch {
  foreach name {CHECK_DEF CHECK_LEFS CHECK_SLOW_LIBS CHECK_FAST_LIBS CHECK_SDC CHECK_REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      error "$name is not set"
    }
  }
  set spef {}
  foreach corner {slow fast} {
    set name CHECK_[string toupper $corner]_SPEF
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      dict set spef $corner $::env($name)
    }
  }
  if {[dict size $spef] == 1} {
    error "a SPEF is given for one corner only"
  }
  if {![dict size $spef] && (![info exists ::env(CHECK_RC)] || $::env(CHECK_RC) eq "")} {
    error "neither CHECK_RC nor a SPEF for each corner is set"
  }
  set inputs [list $::env(CHECK_DEF) $::env(CHECK_SDC) {*}$::env(CHECK_LEFS) {*}$::env(CHECK_SLOW_LIBS) \
    {*}$::env(CHECK_FAST_LIBS) {*}[dict values $spef]]
  if {![dict size $spef]} {
    lappend inputs $::env(CHECK_RC)
  }
  foreach file $inputs {
    if {![file readable $file]} {
      error "$file cannot be read"
    }
  }

  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::env(CHECK_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(CHECK_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_def $::env(CHECK_DEF)

  # parasitics go in ahead of the constraints, whose port delays are measured from the tree
  if {[dict size $spef]} {
    dict for {corner file} $spef {
      read_spef -corner $corner $file
    }
    set parasitics "extracted ([join [dict values $spef] {, }])"
  } else {
    source $::env(CHECK_RC)
    estimate_parasitics -placement
    set parasitics "placement estimate ([file tail $::env(CHECK_RC)])"
  }
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
  sta::worst_slack_cmd max
} message]} {
  verdict 0 load "the design could not be read and timed: $message"
  finish
}

set clocks {}
foreach clock [all_clocks] {
  dict set clocks [get_name $clock] [expr {[$clock period] * 1e12}]
}

# register and macro clock pins
set registers {}
set macros {}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend macros $pin
  } else {
    lappend registers $pin
  }
}

# The arrival of the rising edge at a clock pin, midway between early and late, which is the underated
# latency that the port budgets count from. It is kept for each corner and clock.
proc measure {pin} {
  global arrival clocks
  set name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock edge]} {
        continue
      }
      if {![dict exists $clocks $clock]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$edge eq "v"} {
        set time [expr {$time - [dict get $clocks $clock] / 2.0}]
      }
      set key $corner,$clock,$name
      if {![info exists arrival($key,$side)]} {
        set arrival($key,$side) $time
      } else {
        set arrival($key,$side) [tcl::mathfunc::$side $arrival($key,$side) $time]
      }
    }
    $paths finish
  }
  foreach corner {slow fast} {
    foreach clock [dict keys $clocks] {
      set key $corner,$clock,$name
      if {[info exists arrival($key,min)] && [info exists arrival($key,max)]} {
        set arrival($key) [expr {($arrival($key,min) + $arrival($key,max)) / 2.0}]
      }
    }
  }
}

foreach pin [concat $registers $macros] {
  measure $pin
}

# port registers: D from an input port, or Q to an output port, through logic that the mode leaves enabled
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set port_instances {}
foreach pin [get_fanout -from $data_inputs -flat -endpoints_only -trace_arcs enabled] {
  if {![get_property $pin is_port]} {
    dict set port_instances [get_full_name [$pin instance]] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled] {
  if {![get_property $pin is_port]} {
    dict set port_instances [get_full_name [$pin instance]] 1
  }
}

# Whether the clock reaches a net through a buffer or an inverter; a clock gate is passed through to its
# own clock input.
proc buffered {net} {
  global buffered_net
  set name [$net getName]
  if {[info exists buffered_net($name)]} {
    return $buffered_net($name)
  }
  set result 0
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
      set result 1
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
          set result [buffered [$iterm getNet]]
          break
        }
      }
    }
  }
  set buffered_net($name) $result
  return $result
}

proc summary {values} {
  if {![llength $values]} {
    return {0 - - - -}
  }
  set least [tcl::mathfunc::min {*}$values]
  set most [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $least $mean $most [expr {$most - $least}]]
}

proc figure {value} {
  if {[string is double -strict $value]} {
    return [format %.1f $value]
  }
  return $value
}

# groups of clock pins for each clock and corner
set unclocked {}
foreach pin [concat $registers $macros] {
  set name [get_full_name $pin]
  foreach corner {slow fast} {
    set found 0
    foreach clock [dict keys $clocks] {
      if {[info exists arrival($corner,$clock,$name)]} {
        set found 1
      }
    }
    if {!$found && $name ni $unclocked} {
      lappend unclocked $name
    }
  }
}
foreach corner {slow fast} {
  foreach clock [dict keys $clocks] {
    foreach group {port all macro} {
      set times($corner,$clock,$group) {}
    }
    set ports($corner,$clock) {}
    foreach pin $registers {
      set name [get_full_name $pin]
      if {![info exists arrival($corner,$clock,$name)]} {
        continue
      }
      lappend times($corner,$clock,all) $arrival($corner,$clock,$name)
      if {[dict exists $port_instances [get_full_name [$pin instance]]]} {
        lappend times($corner,$clock,port) $arrival($corner,$clock,$name)
        lappend ports($corner,$clock) [list $arrival($corner,$clock,$name) [get_full_name [$pin instance]]]
      }
    }
    foreach pin $macros {
      set name [get_full_name $pin]
      if {[info exists arrival($corner,$clock,$name)]} {
        lappend times($corner,$clock,macro) $arrival($corner,$clock,$name)
      }
    }
  }
}

# Each macro's advance on the mean register arrival of its clock. The mean is taken over the registers
# alone, as for the port budgets.
set advances {}
foreach corner {slow fast} {
  foreach pin $macros {
    set name [get_full_name $pin]
    foreach clock [dict keys $clocks] {
      if {[info exists arrival($corner,$clock,$name)] && [llength $times($corner,$clock,all)]} {
        set mean [lindex [summary $times($corner,$clock,all)] 2]
        dict set advances $corner [get_full_name [$pin instance]] [expr {$mean - $arrival($corner,$clock,$name)}]
      }
    }
  }
}

proc spread {corner} {
  global advances
  if {![dict exists $advances $corner]} {
    return {}
  }
  set ranked [lsort -real -stride 2 -index 1 [dict get $advances $corner]]
  set count [expr {[llength $ranked] / 2}]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    set median [lindex $ranked [expr {2 * $middle + 1}]]
  } else {
    set median [expr {([lindex $ranked [expr {2 * $middle - 1}]] + [lindex $ranked [expr {2 * $middle + 1}]]) / 2.0}]
  }
  return [list [lindex $ranked 1] [lindex $ranked 0] $median [lindex $ranked end] [lindex $ranked end-1]]
}

# report
if {[catch {
  set report [open $::env(CHECK_REPORT) w]
  puts $report "clock tree of $::env(CHECK_DEF)"
  puts $report "parasitics: $parasitics"
  puts $report "clock arrival in ps, midway between early and late\n"
  puts $report [format "%-6s %-6s %-18s %7s %8s %8s %8s %8s" clock corner group count least mean most skew]
  foreach clock [dict keys $clocks] {
    foreach corner {slow fast} {
      foreach group {port all macro} label {{port registers} {all registers} {macro clock pins}} {
        lassign [summary $times($corner,$clock,$group)] count least mean most skew
        puts $report [format "%-6s %-6s %-18s %7s %8s %8s %8s %8s" $clock $corner $label $count \
          [figure $least] [figure $mean] [figure $most] [figure $skew]]
      }
    }
  }
  puts $report "\nearliest and latest port registers"
  foreach clock [dict keys $clocks] {
    foreach corner {slow fast} {
      set ranked [lsort -real -index 0 $ports($corner,$clock)]
      foreach {label range} {earliest {0 2} latest {end-2 end}} {
        foreach row [lrange $ranked {*}$range] {
          puts $report [format "%-6s %-6s %-9s %8s  %s" $clock $corner $label [figure [lindex $row 0]] [lindex $row 1]]
        }
      }
    }
  }
  puts $report "\nmacro clock advance on the mean register arrival, ps"
  foreach corner {slow fast} {
    lassign [spread $corner] least first median most last
    puts $report "$corner: least [figure $least] ($first), median [figure $median], most [figure $most] ($last)"
  }
  puts $report ""
  puts $report [format "%-56s %7s %7s" macro slow fast]
  foreach pin $macros {
    set name [get_full_name [$pin instance]]
    set row {}
    foreach corner {slow fast} {
      lappend row [expr {[dict exists $advances $corner $name] ? [figure [dict get $advances $corner $name]] : "-"}]
    }
    puts $report [format "%-56s %7s %7s" $name {*}$row]
  }
  puts $report "\nregister clock pins without a clock: [llength $unclocked]"
  foreach name [lrange $unclocked 0 19] {
    puts $report "  $name"
  }
  close $report
} message]} {
  verdict 0 report "$::env(CHECK_REPORT) could not be written: $message"
}

# Each clock has its own tree (specification, Clocks and scan), so no register clock pin may hang on the
# port's net or behind a clock gate that does.
foreach clock [dict keys $clocks] {
  set count 0
  set bare {}
  foreach pin $registers {
    set name [get_full_name $pin]
    if {![info exists arrival(slow,$clock,$name)] && ![info exists arrival(fast,$clock,$name)]} {
      continue
    }
    incr count
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || ![buffered $net]} {
      lappend bare $name
    }
  }
  if {!$count} {
    verdict 0 tree-$clock "no register is clocked by $clock"
  } elseif {[llength $bare]} {
    verdict 0 tree-$clock "[llength $bare] of $count register clock pins are reached through no buffer, such as [lindex $bare 0]"
  } else {
    verdict 1 tree-$clock "every one of $count register clock pins is reached through a buffer"
  }
}

# An unclocked register is an unconstrained endpoint, which the landing check does not allow.
set pins [expr {[llength $registers] + [llength $macros]}]
if {!$pins} {
  verdict 0 clocked "no register or macro clock pin was found"
} elseif {[llength $unclocked]} {
  verdict 0 clocked "[llength $unclocked] of $pins clock pins have no clock at some corner, such as [lindex $unclocked 0]"
} else {
  verdict 1 clocked "every one of $pins register and macro clock pins is clocked at both corners"
}

# Port budgets count from the mean register arrival, so a port register that is off the mean shifts the
# port's timing at the neighbour by that much, unseen by either side's budget. A spread of 5% of the
# period (36 ps at clk) keeps each port register within 18 ps of the middle, under the 21 ps of setup
# uncertainty that every port path carries.
foreach clock [dict keys $clocks] {
  set bar [expr {0.05 * [dict get $clocks $clock]}]
  foreach corner {slow fast} {
    lassign [summary $times($corner,$clock,port)] count least mean most skew
    set name port-skew-$clock-$corner
    if {!$count} {
      verdict 0 $name "no port register of $clock was found"
    } else {
      verdict [expr {$skew <= $bar}] $name "skew [figure $skew] ps over $count port registers\
        ([figure $least] to [figure $most] ps), bar [figure $bar] ps"
    }
  }
}

# The macros are clocked about 50 ps ahead of the mean register at SS, for their read path and input hold
# (specification, Clocks and scan). The advance falls to about 30 ps at FF, so less than 20 ps at SS leaves
# the macro input hold at FF to buffers alone, and more than 80 ps takes over a tenth of the period from the
# paths into the macros.
lassign [spread slow] least first median most last
if {$least eq ""} {
  verdict 0 macro-advance "no macro clock pin is clocked at the slow corner"
} else {
  verdict [expr {$least >= 20.0 && $most <= 80.0 && [llength $macros] == [dict size [dict get $advances slow]]}] \
    macro-advance "slow corner, [dict size [dict get $advances slow]] of [llength $macros] macros: least\
    [figure $least] ps ($first), median [figure $median] ps, most [figure $most] ps ($last), bar 20 to 80 ps"
}

finish
