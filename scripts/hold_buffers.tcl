# Usage: tclsh scripts/hold_buffers.tcl FILE.def CELLS.lef ... [-log STAGE.log] [-prefix hold] [-limit 8]
# -prefix may be given more than once (the ECO's hold buffers are eco_hold*); the default is hold alone.
# Fails if the buffers of hold repair take more than the limit, in percent of the standard-cell area

set defs {}
set lefs {}
set logs {}
set prefixes {}
set limit 8.0
for {set i 0} {$i < [llength $argv]} {incr i} {
  set arg [lindex $argv $i]
  switch -- $arg {
    -log {lappend logs [lindex $argv [incr i]]}
    -prefix {lappend prefixes [lindex $argv [incr i]]}
    -limit {set limit [lindex $argv [incr i]]}
    default {
      if {[file extension $arg] eq ".def"} {
        lappend defs $arg
      } else {
        lappend lefs $arg
      }
    }
  }
}
if {[llength $defs] != 1 || [llength $lefs] == 0} {
  puts stderr "usage: hold_buffers.tcl FILE.def CELLS.lef ... \[-log STAGE.log\] \[-prefix hold\] \[-limit 8\]"
  exit 2
}
if {[llength $prefixes] == 0} {
  set prefixes {hold}
}

# Cell sizes and classes
foreach path $lefs {
  set stream [open $path]
  set macro ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set class($macro) CORE
    } elseif {$macro ne "" && [regexp {^\s*CLASS\s+(\w+)} $line -> kind]} {
      set class($macro) $kind
    } elseif {$macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      set area($macro) [expr {$width * $height}]
    } elseif {$macro ne "" && [regexp "^\\s*END\\s+$macro\\s*$" $line]} {
      set macro ""
    }
  }
  close $stream
}

# Instances
set stream [open [lindex $defs 0]]
set inside 0
set cells 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set unknown {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*COMPONENTS\s+\d+} $line]} {
    set inside 1
    continue
  }
  if {[regexp {^\s*END\s+COMPONENTS} $line]} {
    break
  }
  if {!$inside || ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    continue
  }
  if {![info exists area($master)]} {
    lappend unknown $master
    continue
  }
  if {$class($master) ne "CORE" || [string match *fill* $master] || [string match *decap* $master]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area($master)}]
  set held 0
  foreach prefix $prefixes {
    if {[string match $prefix* $name]} {
      set held 1
    }
  }
  if {$held && [string match *buf* $master]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area($master)}]
  }
}
close $stream
if {!$inside || $cells == 0} {
  puts "FAIL [lindex $defs 0]: no standard cells found"
  exit 1
}
if {[llength $unknown] > 0} {
  puts "FAIL cells missing from the LEF files: [lrange [lsort -unique $unknown] 0 9]"
  exit 1
}

# Buffers that the logs say hold repair inserted
set logged 0
foreach path $logs {
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {Inserted (\d+) hold buffers} $line -> count]} {
      incr logged $count
    }
  }
  close $stream
}

set share [expr {100.0 * $hold_area / $cell_area}]
set text [format "%d hold buffers (prefix %s), %.0f um2 of %.0f um2 in %d standard cells: %.2f %%, limit %.1f %%" \
  $hold_count [join $prefixes ", "] $hold_area $cell_area $cells $share $limit]
if {[llength $logs] > 0} {
  append text [format "; logs report %d inserted" $logged]
}
if {[llength $logs] > 0 && $logged > 0 && $hold_count == 0} {
  puts "FAIL $text: the logs report hold buffers, but none carries the prefix"
  exit 1
}
if {$share >= $limit} {
  puts "FAIL $text"
  exit 1
}
puts "PASS $text"
