# Synthesis of harrisite_tap
lassign $argv top outdir sdc dont_use_file threads
set files [lrange $argv 5 end]
if {![llength $files]} { error "usage: gatesyn tools/synth.tcl TOP OUTDIR SDC DONT_USE_LIST THREADS RTL_FILES.." }
file mkdir $outdir
set_thread_count $threads

# Libraries
# The slow standard cells come first, since the first Liberty sets the units, and the SRAM's view last.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

# Without the technology LEF the wires come from Liberty's wire-load model, which doubles a block of this size.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# Approved cell list
set barred {}
set stream [open $dont_use_file]
foreach line [split [read $stream] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lappend barred [lindex [split $line \t] 0]
}
close $stream
if {![llength $barred]} { error "no cells in $dont_use_file" }
set_dont_use $barred

# Design
# The RTL checks set their flags in the actions of assertions, which are dropped with the assertions.
read_rtl -top $top -ignore_assertions {*}$files

# Registers keep their names and stored polarity, for the equivalence check and the sign-off comparison with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as groups of cells, so that every cell of the flat netlist carries the name of its unit.
set_keep_hierarchy -all -across

# Clock gates are the ones that the RTL places, kept even where their enable is constant, and none is inferred.
set_clock_gating -off
set clock_gates {}
foreach cell [get_cells -quiet -hierarchical u_cell] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} { lappend clock_gates $cell }
}
if {[llength $clock_gates]} { set_dont_touch $clock_gates }
puts "clock gates held: [llength $clock_gates]"

# Constraints
# With the units kept as modules, the levels of an instance name are parted by a slash here.
set path_separator /
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $outdir/stages
write_netlist -flat -paths $outdir/$top.v
write_reference $outdir/$top.reference.v

# Reports
report_results > $outdir/results.txt
report_cell_usage > $outdir/cell_usage.txt
report_estimate -path_count 4 > $outdir/estimate.txt
report_checks -path_count 20 > $outdir/paths.txt
report_self_check > $outdir/self_check.txt
write_register_record -flat $outdir/registers.tsv

# Cells, logic cells (buffers and ties aside), standard-cell area, flip-flops and macros of each unit
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {![regexp {^(.*?u_[^./]+)[./]} $name -> unit]} { set unit "(top)" }
    foreach key {cells logic flops macros area} { if {![info exists $key\($unit\)]} { set $key\($unit\) 0 } }
    if {[get_property $cell is_macro]} {
        incr macros($unit)
        continue
    }
    incr cells($unit)
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    if {[dict exists $registers $name]} { incr flops($unit) }
    if {![get_property $cell is_buffer] && ![string match *tie* [get_property $cell ref_name]]} { incr logic($unit) }
}
set stream [open $outdir/units.txt w]
puts $stream [format "%-28s %8s %8s %12s %8s %7s" unit cells logic area_um2 flops macros]
foreach unit [lsort -dictionary [array names cells]] {
    puts $stream [format "%-28s %8d %8d %12.1f %8d %7d" $unit $cells($unit) $logic($unit) $area($unit) $flops($unit) $macros($unit)]
}
close $stream
