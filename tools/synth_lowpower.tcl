# Synthesis of harrisite_tap for release 1.2: the script of 1.0 and 1.1 (tools/synth.tcl), with register clock
# gating. Arguments: TOP OUTDIR SDC DONT_USE_LIST THREADS UNGATED_LIST MAX_BITS RTL_FILES..
lassign $argv top outdir sdc dont_use_file threads ungated_file max_bits
set files [lrange $argv 7 end]
if {![llength $files]} { error "usage: gatesyn tools/synth_lowpower.tcl TOP OUTDIR SDC DONT_USE_LIST THREADS UNGATED_LIST MAX_BITS RTL_FILES.." }
file mkdir $outdir
set_thread_count $threads

# Libraries, as in tools/synth.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# Approved cell list
proc read_list {path} {
    set names {}
    set stream [open $path]
    foreach line [split [read $stream] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lappend names [lindex [split [string trim $line] \t] 0]
    }
    close $stream
    return $names
}
set barred [read_list $dont_use_file]
if {![llength $barred]} { error "no cells in $dont_use_file" }
set_dont_use $barred

read_rtl -top $top -ignore_assertions {*}$files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# The RTL's own clock gates stay, as in 1.0 and 1.1
set clock_gates {}
foreach cell [get_cells -quiet -hierarchical u_cell] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} { lappend clock_gates $cell }
}
if {[llength $clock_gates]} { set_dont_touch $clock_gates }
puts "clock gates held: [llength $clock_gates]"

# Register clock gating with the kit's scan-enable gate, at most max_bits registers behind each gate; the
# registers of the ungated list keep their multiplexers
set ungated [read_list $ungated_file]
if {![llength $ungated]} { error "no registers in $ungated_file" }
set_clock_gating -cells sg13g2_slgcp_1 -max_bits $max_bits -except $ungated

set path_separator /
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $outdir/stages
write_netlist -flat -paths $outdir/$top.v
write_reference $outdir/$top.reference.v
write_hints $outdir/hints

report_results > $outdir/results.txt
report_cell_usage > $outdir/cell_usage.txt
report_estimate -path_count 4 > $outdir/estimate.txt
report_checks -path_count 20 > $outdir/paths.txt
report_self_check > $outdir/self_check.txt
write_register_record -flat $outdir/registers.tsv

# Cells, logic cells (buffers and ties aside), standard-cell area, flip-flops, clock gates and macros of each unit
set registers {}
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {![regexp {^(.*?u_[^./]+)[./]} $name -> unit]} { set unit "(top)" }
    foreach key {cells logic flops gates macros area} { if {![info exists $key\($unit\)]} { set $key\($unit\) 0 } }
    if {[get_property $cell is_macro]} {
        incr macros($unit)
        continue
    }
    incr cells($unit)
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    if {[dict exists $registers $name]} { incr flops($unit) }
    if {[string match *clockgate* $name]} { incr gates($unit) }
    if {![get_property $cell is_buffer] && ![string match *tie* [get_property $cell ref_name]]} { incr logic($unit) }
}
set stream [open $outdir/units.txt w]
puts $stream [format "%-28s %8s %8s %12s %8s %6s %7s" unit cells logic area_um2 flops gates macros]
foreach unit [lsort -dictionary [array names cells]] {
    puts $stream [format "%-28s %8d %8d %12.1f %8d %6d %7d" $unit $cells($unit) $logic($unit) $area($unit) \
        $flops($unit) $gates($unit) $macros($unit)]
}
close $stream
