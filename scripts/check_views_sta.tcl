# The block's own port timing at one corner, for the check of its timing model

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design harrisite_tap
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# Pin properties are only read once the timing is up to date, and crash the timer before that
report_checks -path_delay min_max > /dev/null

set out [open $::env(VIEWS_OUT) w]
proc emit {args} { puts $::out [join $args \t] }
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }

# Drivers that the SPEF leaves out, each with the number of loads on its net: a net left with its driver alone,
# as a metal-only change leaves them, has no wire to annotate
report_parasitic_annotation -report_unannotated > $::env(VIEWS_OUT).annotation
set stream [open $::env(VIEWS_OUT).annotation]
set listed 0
foreach line [split [read $stream] \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    emit unannotated_count $count
    set listed 1
  } elseif {[regexp {^Found} $line]} {
    set listed 0
  } elseif {$listed && [string trim $line] ne ""} {
    set name [string trim $line]
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    emit unannotated $name [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]}]
  }
}
close $stream

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
    emit clock [get_name $clock] [get_full_name $source] [ns [$clock period]]
  }
}

# Slews at the ports, which choose the model's table points
set ports [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
foreach name $ports {
  set port [get_ports $name]
  emit port $name [get_property $port direction] [get_property $port slew_max_rise] [get_property $port slew_max_fall]
}

# Inputs: the latest data at a register against its clock, and the earliest for hold, with no input delay
# Endpoints of a path delay that are no register have no clock and no figure.
foreach name $ports {
  set port [get_ports $name]
  if {[get_property $port direction] ne "input" || $name in $clock_ports} continue
  foreach edge {rise fall} {
    foreach side {max min} kind {setup hold} {
      set worst {}
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000000 \
                     -endpoint_path_count 4 -unique_paths_to_endpoint] {
        if {[$end is_output_delay]} {
          emit through $name $edge [get_full_name [$end pin]]
          continue
        }
        set clock [$end target_clk]
        if {$clock eq "NULL"} continue
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        if {$kind eq "setup"} {
          set value [expr {$data + [$end margin] - [$end target_clk_delay]}]
        } else {
          set value [expr {[$end target_clk_delay] + [$end margin] - $data}]
        }
        set label [get_name $clock]
        if {![dict exists $worst $label] || $value > [lindex [dict get $worst $label] 0]} {
          dict set worst $label [list $value [get_full_name [$end pin]] [$end check_role]]
        }
      }
      dict for {label item} $worst {
        lassign $item value pin role
        emit $kind $name $edge $label [ns $value] $pin $role
      }
    }
  }
}

# Outputs: the latest and earliest arrival after the launching clock's rising edge at its port
foreach name $ports {
  set port [get_ports $name]
  if {[get_property $port direction] ne "output"} continue
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      foreach side {max min} kind {late early} {
        set end [lindex [find_timing_paths -from $clock -${edge}_to $port -path_delay $side] 0]
        if {$end eq ""} continue
        set path [$end path]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> label mark]} {
          error "cannot read the launching edge in the tag '[$path tag]' of the path to $name"
        }
        set launch [expr {$mark eq "^" ? [lindex [$clock waveform] 0] : [lindex [$clock waveform] 1]}]
        emit $kind $name $edge $label [ns [expr {[$end data_arrival_time] - $launch}]] \
          [get_full_name [[$path start_path] pin]] [expr {$mark eq "^" ? "rising" : "falling"}]
      }
    }
  }
}

# Insertion delay of each clock at its registers, the macros left out
foreach clock [all_clocks] {
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {[llength $late] == 0} continue
  emit insertion [get_name $clock] [llength $late] [tcl::mathfunc::min {*}$early] \
    [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    [tcl::mathfunc::max {*}$late]
}

emit end
close $out
