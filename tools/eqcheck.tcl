#!/usr/bin/env tclsh
# eqcheck job for a netlist of harrisite_tap against its RTL reference

proc fail {message} {
    puts stderr "eqcheck.tcl: $message"
    exit 2
}

set dir ""
set netlist ""
set reference ""
set stages ""
set scan 0
set hold_scan_enable 0
set clock_gates 0
set race_hold 0
set wall 1800
for {set i 0} {$i < [llength $argv]} {incr i} {
    switch -- [lindex $argv $i] {
        -dir { set dir [lindex $argv [incr i]] }
        -netlist { set netlist [lindex $argv [incr i]] }
        -reference { set reference [lindex $argv [incr i]] }
        -stages { set stages [lindex $argv [incr i]] }
        -scan { set scan 1 }
        -hold-scan-enable { set hold_scan_enable 1 }
        -clock-gates { set clock_gates 1 }
        -race-hold { set race_hold 1 }
        -wall { set wall [lindex $argv [incr i]] }
        default { fail "unexpected argument [lindex $argv $i]" }
    }
}
foreach {name value} [list -dir $dir -netlist $netlist -reference $reference] {
    if {$value eq ""} { fail "$name is missing; usage: tclsh tools/eqcheck.tcl -dir DIR -netlist NET.v -reference REF.v ?-stages DIR? ?-scan? ?-wall SECONDS?" }
}
foreach file [list $netlist $reference $reference.boxes] {
    if {![file readable $file]} { fail "cannot read $file" }
}
if {$stages ne "" && ![file isdirectory $stages]} { fail "no stages folder $stages" }

# eqcheck refuses inputs in its working folder and paths through a symbolic link, so the job goes into the real
# path of the folder and its inputs one folder below.
file mkdir $dir
set real [exec realpath $dir]
file delete -force $real/in $real/job.yaml $real/report.json $real/eqcheck.log
file mkdir $real/in
file copy $reference $real/in/reference.v
file copy $reference.boxes $real/in/reference.v.boxes

# With scan in the netlist, its scan outputs are not compared: the reference is written without them, and the
# netlist's copy turns the port into a plain wire.
set handle [open $netlist r]
set text [read $handle]
close $handle
if {$scan} {
    set header_changes [regsub {(\mmodule\s+harrisite_tap\s*\([^;]*?),\s*scan_out\M} $text {\1} text]
    incr header_changes [regsub {(\mmodule\s+harrisite_tap\s*\(\s*)scan_out\s*,} $text {\1} text]
    set declaration_changes [regsub {\moutput\s+(\[15:0\])\s*scan_out\s*;} $text {wire \1 scan_out;} text]
    if {$header_changes != 1 || $declaration_changes != 1} { fail "cannot take scan_out off $netlist" }
}
set handle [open $real/in/netlist.v w]
puts -nonewline $handle $text
close $handle
if {$stages ne ""} { file copy $stages $real/in/stages }

set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]

# The outputs must agree from the first clock on. Registers are not paired one to one, because synthesis drops
# the registers that nothing reads and those have no partner. With three clocks the pulse guards are off.
set job [list \
    "input_paths:" \
    "  - \['in/reference.v', 'in/reference.v.boxes'\]" \
    "  - \['in/netlist.v', 'in/reference.v.boxes'\]" \
    "verilog_design1_top: 'harrisite_tap'" \
    "verilog_design2_top: 'harrisite_tap'" \
    "liberty_files: \['[join $libraries {', '}]'\]" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: \['core_clk', 'rx_clk', 'axi_clk'\]" \
    "registers: free" \
    "mode: strict" \
    "control_rule: off"]
if {$scan || $hold_scan_enable} { lappend job "constants: {scan_en: 0}" }
if {$stages ne ""} { lappend job "hints: \['in/stages'\]" }
if {$clock_gates} { lappend job "clock_gates: as_enables" }
# Gates that a reset holds open differ only at a clock edge on which that reset ends, which recovery timing excludes
if {$race_hold} { lappend job "race: hold" }
lappend job "threads: 4" "budget_wall_s: $wall" "report_json: report.json" "log_file: eqcheck.log"

set handle [open $real/job.yaml w]
puts $handle [join $job \n]
close $handle
puts $real
