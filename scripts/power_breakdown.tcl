# Workload power of a layout at typical, as sign-off computes it, with each instance's power and the pins' nets
#   POWER_DEF POWER_LEFS POWER_LIBS POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_OUT

foreach name {POWER_DEF POWER_LEFS POWER_LIBS POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power FAIL: $name is not set"
    exit 1
  }
}
foreach file [list $::env(POWER_DEF) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_ACTIVITY) \
                {*}$::env(POWER_LEFS) {*}$::env(POWER_LIBS)] {
  if {![file readable $file]} {
    puts "power FAIL: cannot read $file"
    exit 1
  }
}
set out $::env(POWER_OUT)
file mkdir $out
set start [clock seconds]

proc step {text} {
  puts "step [expr {[clock seconds] - $::start}] s: $text"
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# Libraries and layout
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
step "layout read"

# Parasitics, with the file's own divider as sign-off reads them
set spef $::env(POWER_SPEF)
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
if {$divider ne "/"} {
  sta::set_path_divider $divider
}
read_spef $spef
if {$divider ne "/"} {
  sta::set_path_divider /
}
step "parasitics read"

# Ports and activity, in sign-off's units
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)
namespace eval ::so {}

# For a tool without sign-off's setters, POWER_OWN_SETTERS=1 has its own set_power_activity take their place.
# The file gives transitions a second, and set_power_activity counts them a nanosecond here.
if {[info exists ::env(POWER_OWN_SETTERS)] && $::env(POWER_OWN_SETTERS) eq "1"
    && [info commands ::sta::set_power_pin_activity] eq ""} {
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
  puts "activity set by the tool's own set_power_activity"
}
if {[catch {source $::env(POWER_ACTIVITY)} message]} {
  puts "power FAIL: the activity file $::env(POWER_ACTIVITY) did not run: $message"
  exit 1
}
step "activity set"

report_activity_annotation > $out/annotation.txt
report_power -digits 6 > $out/report_power.txt
step "report_power written"

# Ports and pins with their nets
set block [ord::get_db_block]
set stream [open $out/pins.tsv w]
puts $stream "instance\tpin\tdirection\tnet"
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  puts $stream "PORT\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $stream "[$inst getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
  }
}
close $stream
step "pins written"

# Registers and macros; all_registers holds the SRAMs too
foreach inst [all_registers -cells] {
  set register([plain $inst]) 1
}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      set macro([$master getName]) 1
    }
  }
}

# Each instance's power at the workload's activity
set scene [sta::cmd_scene]
set stream [open $out/instances.tsv w]
puts $stream "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [plain $inst]
  set cell [get_property $inst ref_name]
  if {[info exists macro($cell)]} {
    set kind macro
  } elseif {[info exists register($name)]} {
    set kind register
  } else {
    set kind cell
  }
  puts $stream [join [list $name $cell $kind {*}[sta::instance_power $inst $scene]] \t]
}
close $stream
step "instances written"

# Registers with their data held: every signal pin but the clock loses its toggles and keeps its duty.
# What is left of each register's internal power is what its clock costs it when it is not loaded.
# Setting an activity drops those computed, so every duty is read before the first is set.
set idle {}
set held {}
foreach inst [all_registers -cells] {
  if {[info exists macro([get_property $inst ref_name])]} continue
  lappend idle $inst
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} continue
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  sta::set_power_pin_activity $pin 0 $duty
}
set stream [open $out/registers_idle.tsv w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $idle {
  puts $stream [join [list [plain $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $stream
step "idle registers written"

puts "power DONE"
