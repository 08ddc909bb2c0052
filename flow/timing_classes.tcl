# Setup endpoints at slow under a bar, by class, on a saved stage: CLASSES_STAGE, CLASSES_BAR (ns), CLASSES_OUT

# With CLASSES_GLOBAL_ROUTE=1 the stage before global route is routed as the global route stage does, and timed
# before any repair. With CLASSES_SPEF a routed stage is timed on that extraction of its slow corner.
source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/report.tcl

set ::clock_tree_built 1
load_design $::env(CLASSES_STAGE)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""} {
  read_spef -corner slow $::env(CLASSES_SPEF)
} elseif {[info exists ::env(CLASSES_GLOBAL_ROUTE)] && $::env(CLASSES_GLOBAL_ROUTE)} {
  set_routing_layers -signal [join $floorplan(signal_layers) -]
  foreach {layer adjustment} $route(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $route(congestion_iterations)
  estimate_parasitics -global_routing
} elseif {[string match *7_grt* $::env(CLASSES_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Class of an endpoint: its register group with the stream and bit numbers taken out, or the input port that
# starts the path
proc endpoint_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  if {[get_property $start is_port] && [string match drain_ready $start_name]} {
    return "drain_ready to [register_group [get_full_name $end]]"
  }
  return "[register_group [get_full_name $start]] to [register_group [get_full_name $end]]"
}

proc register_group {pin} {
  set name [regsub {/[A-Z_]+$} $pin ""]
  set name [regsub {\$_[A-Za-z0-9_]+$} $name ""]
  set name [regsub -all {\[[0-9]+\]} $name {[*]}]
  set name [regsub -all {(_[0-9]+_?)+$} $name ""]
  return $name
}

set bar $::env(CLASSES_BAR)
set ends [find_timing_paths -scenes slow -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $bar]
foreach path $ends {
  set slack [get_property $path slack]
  set class [endpoint_class $path]
  if {![info exists count($class)]} {
    set count($class) 0
    set failing($class) 0
    set total($class) 0.0
    set under($class) 0.0
    set worst($class) $slack
    set example($class) [get_full_name [get_property $path endpoint]]
  }
  incr count($class)
  set under($class) [expr {$under($class) + $slack - $bar}]
  if {$slack < 0} {
    incr failing($class)
    set total($class) [expr {$total($class) + $slack}]
  }
  if {$slack < $worst($class)} {
    set worst($class) $slack
    set example($class) [get_full_name [get_property $path endpoint]]
  }
}

set stream [open $::env(CLASSES_OUT) w]
puts $stream [format "# setup at slow on %s, endpoints under %+.2f ns" [file tail $::env(CLASSES_STAGE)] $bar]
puts $stream [format "%-8s %6s %9s %6s %9s  %s" worst ends under_bar failing tns class]
foreach class [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names count]] {
  puts $stream [format "%+8.3f %6d %+9.3f %6d %+9.3f  %s (%s)" $worst($class) $count($class) $under($class) \
    $failing($class) $total($class) $class $example($class)]
}

# Classes that every trial follows, whatever their slack: the filter's window select and the drain_ready fan-out
set window [lindex [find_timing_paths -scenes slow -path_delay max -to [get_pins u_filter.window_q*/D] \
  -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] 0]
set ready [lindex [find_timing_paths -scenes slow -path_delay max -from [get_ports drain_ready] \
  -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] 0]
foreach {name path} [list "window select into u_filter.window_q" $window "drain_ready fan-out" $ready] {
  if {$path eq ""} {
    error "no path for the class $name"
  }
  puts $stream [format "%+8.3f  followed class: %s (%s from %s)" [get_property $path slack] $name \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $stream

# The worst path of each of the worst classes, and of the followed ones
set paths [file rootname $::env(CLASSES_OUT)]_paths.txt
close [open $paths w]
set shown 0
foreach class [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names count]] {
  if {[incr shown] > 8} {
    break
  }
  report_checks -scenes slow -path_delay max -to $example($class) -fields {fanout cap slew} -digits 3 >> $paths
}
foreach path [list $window $ready] {
  report_checks -scenes slow -path_delay max -to [get_full_name [get_property $path endpoint]] \
    -fields {fanout cap slew} -digits 3 >> $paths
}
