# The router's own timing of a layout on sign-off's parasitics, every endpoint at slow (setup) and at fast (hold)
#   CORR_DEF CORR_SDC CORR_SPEF_SLOW CORR_SPEF_FAST CORR_ORDER CORR_RAW, CORR_REFERENCE where set, and TECH_LEF SC_LEF
#   ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES as the flow exports them

foreach name {CORR_DEF CORR_SDC CORR_SPEF_SLOW CORR_SPEF_FAST CORR_ORDER CORR_RAW TECH_LEF SC_LEF ADDITIONAL_LEFS
    SLOW_LIB_FILES FAST_LIB_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "correlation: $name is not set"
  }
}
foreach file [list $::env(CORR_DEF) $::env(CORR_SDC) $::env(CORR_SPEF_SLOW) $::env(CORR_SPEF_FAST) $::env(TECH_LEF) \
    $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) {*}$::env(SLOW_LIB_FILES) {*}$::env(FAST_LIB_FILES)] {
  if {![file readable $file] || [file size $file] == 0} {
    error "correlation: cannot read $file"
  }
}
set order $::env(CORR_ORDER)
if {$order ni {sdc-first spef-first}} {
  error "correlation: CORR_ORDER is '$order', not sdc-first or spef-first"
}

# Endpoint classes
# They are read out of scripts/timing_paths.tcl, so that its reports and this table class every endpoint alike.
set stream [open [file join [file dirname [info script]] timing_paths.tcl]]
set text [read $stream]
close $stream
foreach name {path_class end_class} {
  set start [string first "\nproc $name " $text]
  if {$start < 0} {
    error "correlation: no proc $name in scripts/timing_paths.tcl"
  }
  set end [string first "\n\}\n" $text $start]
  if {$end < 0 || ![info complete [string range $text $start $end+2]]} {
    error "correlation: cannot read proc $name of scripts/timing_paths.tcl"
  }
  eval [string range $text $start $end+2]
}

# Libraries and layout
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CORR_DEF)

# Sign-off's reference registers of the port budgets, from the slow corner's timing facts of the mode
# Constraints that take port_reference(CLOCK) count every budget of the clock from that register.
set reference [expr {[info exists ::env(CORR_REFERENCE)] ? $::env(CORR_REFERENCE) : ""}]
if {$reference ne ""} {
  set stream [open $reference]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^nearest\t([^,]+),(.+)$} $line -> clock pin]} {
      set ::port_reference($clock) $pin
    }
  }
  close $stream
  if {![array exists ::port_reference]} {
    error "correlation: no reference register in $reference"
  }
}

# Constraints and sign-off's parasitics
# The flow's stages read their constraints before any parasitics (load_design), and the port budgets take their
# reference register at that moment: sdc-first does the same. spef-first reads the parasitics before the
# constraints and again after them, as sign-off does.
proc read_parasitics {} {
  read_spef -corner slow $::env(CORR_SPEF_SLOW)
  read_spef -corner fast $::env(CORR_SPEF_FAST)
}
set ::clock_tree_built 1
if {$order eq "spef-first"} {
  read_parasitics
}
read_sdc $::env(CORR_SDC)
if {$reference ne "" && [info commands ::port_outside] eq ""} {
  error "correlation: $::env(CORR_SDC) takes no port_reference"
}
set_propagated_clock [all_clocks]
read_parasitics

# Every endpoint's worst path, one row each: slack, class, launching clock, startpoint, endpoint
set stream [open $::env(CORR_RAW).part w]
puts $stream "def\t$::env(CORR_DEF)"
puts $stream "sdc\t$::env(CORR_SDC)"
puts $stream "spef\tslow\t$::env(CORR_SPEF_SLOW)"
puts $stream "spef\tfast\t$::env(CORR_SPEF_FAST)"
puts $stream "order\t$order"
puts $stream "reference\t[expr {$reference eq "" ? "-" : $reference}]"
foreach {check scene side} {setup slow max hold fast min} {
  puts $stream "section\t$check\t$scene"
  set count 0
  foreach end [find_timing_paths -scenes $scene -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set start_clock [get_property $end startpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
    puts $stream [format "%.6f\t%s\t%s\t%s\t%s" [get_property $end slack] [end_class $end] $start_clock \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    incr count
  }
  puts $stream "end\t$check\t$scene\t$count"
  puts "correlation: $count $check paths at $scene"
}
close $stream
file rename -force $::env(CORR_RAW).part $::env(CORR_RAW)
