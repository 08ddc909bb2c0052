# Antennas and wiring of release 1.3's final DEF, and its netlist without fill
#   METAL_DEF METAL_OUT METAL_NETLIST, and TECH_LEF SC_LEF ADDITIONAL_LEFS

foreach name {METAL_DEF METAL_OUT METAL_NETLIST TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "final_check: $name is not set"
  }
}
source flow/settings/finish.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)

# Antennas: the change adds no diode; the count is judged by metal-check-antennas
set violations [check_antennas -report_file $::env(METAL_OUT)_antenna.rpt]
set faults [check_wiring -verbose]
set stream [open $::env(METAL_OUT).part w]
puts $stream "antenna violations: $violations"
puts $stream "wiring faults (dead ends of cut branches and of the held Metal5 wires among them): $faults"
close $stream
write_verilog -remove_cells $finish(fill_cells) $::env(METAL_NETLIST)
write_db [file rootname $::env(METAL_NETLIST)].odb
