set kit [file join $::env(FLOW_HOME) platforms asap7]
set shapes {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_2048x39 fakeram7_256x34}

# the bracket keeps this file from matching its own pattern
set withdrawn {256[xX]256}

lassign $argv command
set paths [lrange $argv 1 end]

if {$command eq "list"} {
  set out [file normalize [lindex $paths 0]]
  file mkdir $out
  set lefs {}
  set libs {}
  set models {}
  foreach shape $shapes {
    lappend lefs [file join $kit lef $shape.lef]
    lappend libs [file join $kit lib NLDM $shape.lib]
    lappend models [file join $kit verilog $shape.v]
  }
  foreach file [concat $lefs $libs $models] {
    if {![file readable $file]} {
      puts stderr "memories: $file is missing from the kit"
      exit 1
    }
  }

  # The kit ships one typical view a shape. The slow and fast corners read copies of it under their own
  # library names, so that a timer with both corners loaded keeps both, and sign-off derates them by 10%.
  file mkdir [file join $out lib]
  set corner_libs {ss {} ff {}}
  foreach shape $shapes lib $libs {
    set source [open $lib]
    set text [read $source]
    close $source
    foreach corner {ss ff} {
      set copy [file join $out lib ${shape}_$corner.lib]
      set target [open $copy w]
      puts -nonewline $target [regsub "library\\(\\s*$shape\\s*\\)" $text "library(${shape}_$corner)"]
      close $target
      dict lappend corner_libs $corner $copy
    }
  }

  set list [open [file join $out memories.mk] w]
  puts $list "MEMORY_SHAPES = $shapes"
  puts $list "MEMORY_LEFS = $lefs"
  puts $list "MEMORY_LIBS_SS = [dict get $corner_libs ss]"
  puts $list "MEMORY_LIBS_TT = $libs"
  puts $list "MEMORY_LIBS_FF = [dict get $corner_libs ff]"
  puts $list "MEMORY_MODELS = $models"
  close $list
  set list [open [file join $out models.f] w]
  puts $list [join $models \n]
  close $list
  exit 0
}

if {$command eq "check"} {
  foreach path $paths {
    if {![file exists $path]} {
      puts stderr "memories: $path is missing, so it cannot be checked"
      exit 1
    }
  }
  if {[catch {exec grep -rnIE $withdrawn {*}$paths} found options]} {
    if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS" && [lindex [dict get $options -errorcode] 2] == 1} {
      exit 0
    }
    puts stderr "memories: the search failed: $found"
    exit 1
  }
  puts stderr $found
  puts stderr "memories: the withdrawn macro shape is still referenced"
  exit 1
}

puts stderr "usage: memories.tcl list OUTDIR | check PATH..."
exit 1
