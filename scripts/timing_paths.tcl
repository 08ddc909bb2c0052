# Worst setup endpoints of one mode at one corner, by clock and class, from the final DEF and a SPEF
#   PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_LIBS PATHS_OUT, and TECH_LEF SC_LEF ADDITIONAL_LEFS

foreach name {PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_LIBS PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach file [list $::env(PATHS_DEF) $::env(PATHS_SPEF) $::env(PATHS_SDC) {*}$::env(PATHS_LIBS)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(PATHS_SPEF)

# Class of a path, from its pins' names
proc path_class {start end end_pin_name} {
  if {[regexp {/(RESET_B|SET_B)$} $end_pin_name]} {
    return "reset recovery"
  }
  if {[regexp {/(SCE|SCD)$} $end_pin_name] || [string match "scan_*" $start] || [string match "scan_*" $end]} {
    return scan
  }
  if {[string match "*u_macro*" $start]} {
    return "SRAM read"
  }
  if {[string match "*u_macro*" $end]} {
    return "SRAM write"
  }
  if {[string match "u_drain.*" $end] || [string match "drain_*" $end]} {
    return "drain to the east port"
  }
  if {[string match "u_time.*" $end]} {
    return "time loop"
  }
  if {[string match "u_filter.*" $end]} {
    return "filter window"
  }
  if {[string match "s_axi_*" $start] || [string match "s_axi_*" $end] || [string match "rx_*" $start]} {
    return "port budget"
  }
  return "register to register"
}

proc pin_name {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name $pin]
}

proc end_class {end} {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  if {[$end is_path_delay]} {
    return "crossing bound"
  }
  set class [path_class $start $finish $finish]
  set start_clock [get_property $end startpoint_clock]
  if {$start_clock ne "" && [get_name $start_clock] ne [get_name [get_property $end endpoint_clock]]
      && $class eq "register to register"} {
    set class "between clocks"
  }
  return $class
}

proc describe {stream ends} {
  foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set start [pin_name $start_pin]
    set finish [pin_name $end_pin]
    set start_clock [get_property $end startpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
    set class [end_class $end]
    puts $stream [format "  %8.3f  %-24s %-10s %s -> %s" [get_property $end slack] $class $start_clock $start $finish]
  }
}

set stream [open $::env(PATHS_OUT) w]
puts $stream "def  $::env(PATHS_DEF)"
puts $stream "spef $::env(PATHS_SPEF)"
puts $stream "sdc  $::env(PATHS_SDC)"
puts $stream "libs [join [lmap lib $::env(PATHS_LIBS) {file tail $lib}] { }]"

# Ten worst endpoints of each capturing clock
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  puts $stream "\nclock $clock: slack ns, class, launching clock, startpoint -> endpoint"
  describe $stream [find_timing_paths -path_delay max -path_group $clock -group_path_count 10 -endpoint_path_count 1]
}
puts $stream "\nrecovery (asynchronous group)"
describe $stream [find_timing_paths -path_delay max -path_group asynchronous -group_path_count 10 -endpoint_path_count 1]

# Worst endpoint of each class, among the worst endpoints of the mode
set classes {}
foreach end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  set class [end_class $end]
  if {![dict exists $classes $class]} {
    dict set classes $class $end
  }
}
puts $stream "\nworst endpoint of each class"
dict for {class end} $classes {
  describe $stream [list $end]
}

# Named paths of the plan's risks
set named [list \
  "accumulator add-and-wrap loop" [list -from [get_cells {u_time.accumulator*}] -to [get_cells {u_time.accumulator*}]] \
  "drain to its drain_data registers" [list -to [get_pins {u_drain.drain_data*/D}]] \
  "drain to its drain_valid register" [list -to [get_pins {u_drain.drain_valid*/D}]] \
  "drain_data registers to the ports" [list -to [get_ports {drain_data[*]}]] \
  "drain_valid register to the port" [list -to [get_ports drain_valid]]]
puts $stream "\nnamed paths: worst slack ns"
foreach {label selection} $named {
  set ends [find_timing_paths -path_delay max {*}$selection -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no path for $label"
  }
  set end [lindex $ends 0]
  puts $stream [format "  %8.3f  %-36s %s -> %s" [get_property $end slack] $label \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $stream
puts [exec cat $::env(PATHS_OUT)]
