# Usage: tclsh scripts/check_topmetal2.tcl FILE.def|FILE.gds ...
# Fails on any wire, via or pin on TopMetal2 or TopVia2, which belong to the chip

set layers {TopMetal2 TopVia2}
set gds_layers {134 TopMetal2 133 TopVia2}

proc check_def {path} {
  set stream [open $path]
  set section ""
  set top_vias {}
  set via ""
  set found 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(VIAS|NETS|SPECIALNETS|PINS)\s+\d+} $line -> name]} {
      set section $name
      continue
    }
    if {[regexp {^\s*END\s+(VIAS|NETS|SPECIALNETS|PINS)} $line]} {
      set section ""
      continue
    }
    if {$section eq ""} {
      continue
    }
    if {$section eq "VIAS"} {
      regexp {^\s*-\s+(\S+)} $line -> via
      foreach layer $::layers {
        if {[regexp "\\m$layer\\M" $line] && $via ni $top_vias} {
          lappend top_vias $via
        }
      }
      continue
    }
    foreach layer [concat $::layers $top_vias] {
      if {[regexp "(^|\\s)[string map {[ \\[ ] \\]} $layer](\\s|$)" $line]} {
        if {[incr found] <= 10} {
          puts "FAIL $path $section: [string trim $line]"
        }
      }
    }
  }
  close $stream
  return $found
}

proc check_gds {path} {
  set stream [open $path rb]
  set data [read $stream]
  close $stream
  set offset 0
  set size [string length $data]
  set structure ""
  array set counts {}
  while {$offset + 4 <= $size} {
    binary scan $data @${offset}SuH4 length kind
    if {$length < 4} {
      error "$path: bad record at byte $offset"
    }
    if {$kind eq "0606"} {
      set structure [string trimright [string range $data [expr {$offset + 4}] [expr {$offset + $length - 1}]] "\0"]
    } elseif {$kind eq "0d02"} {
      binary scan $data @[expr {$offset + 4}]S layer
      if {[dict exists $::gds_layers $layer]} {
        incr counts($structure,[dict get $::gds_layers $layer])
      }
    } elseif {$kind eq "0400"} {
      break
    }
    incr offset $length
  }
  set found 0
  foreach key [lsort [array names counts]] {
    lassign [split $key ,] structure layer
    puts "FAIL $path: $counts($key) shapes on $layer in $structure"
    incr found $counts($key)
  }
  return $found
}

if {[llength $argv] == 0} {
  puts stderr "usage: check_topmetal2.tcl FILE.def|FILE.gds ..."
  exit 2
}
set failed 0
foreach path $argv {
  if {![file readable $path]} {
    puts "FAIL $path: missing"
    incr failed
    continue
  }
  switch -- [file extension $path] {
    .def {set found [check_def $path]}
    .gds {set found [check_gds $path]}
    default {
      puts "FAIL $path: neither DEF nor GDS"
      incr failed
      continue
    }
  }
  if {$found == 0} {
    puts "PASS $path: nothing on TopMetal2 or TopVia2"
  } else {
    incr failed
  }
}
exit [expr {$failed > 0}]
