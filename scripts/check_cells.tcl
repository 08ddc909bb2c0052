#!/usr/bin/env tclsh
# Every instance of a netlist or DEF on the approved cell list

proc fail {message} {
    puts stderr "check_cells: $message"
    exit 2
}

set approved_file build/cells/approved.txt
set macro_patterns {RM_IHPSG13_*}
set design ""
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -approved { set approved_file [lindex $argv [incr i]] }
        -macros { set macro_patterns [lindex $argv [incr i]] }
        default {
            if {$design ne "" || [string match -* $word]} { fail "unexpected argument $word" }
            set design $word
        }
    }
}
if {$design eq ""} { fail "usage: tclsh scripts/check_cells.tcl ?-approved LIST? ?-macros PATTERNS? NETLIST.v|LAYOUT.def" }
foreach file [list $approved_file $design] {
    if {![file readable $file]} { fail "cannot read $file" }
}

# Approved list
set class {}
set handle [open $approved_file r]
foreach line [split [read $handle] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] < 2} { fail "$approved_file: cannot parse '$line'" }
    dict set class [lindex $fields 0] [lindex $fields 1]
}
close $handle
if {![dict size $class]} { fail "$approved_file lists no cell" }

set handle [open $design r]
set text [read $handle]
close $handle

# Instances as {path master}
# Statements are split at semicolons, which a name may hold only in an escaped identifier. No netlist that the
# flow writes has such a name, and one that does is refused.
set instances {}

if {[string match -nocase *.def $design]} {
    if {![regexp {\nCOMPONENTS\s+(\d+)\s*;} $text -> declared]} { fail "$design has no COMPONENTS section" }
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text $start]
    if {$end < 0} { fail "$design: COMPONENTS has no end" }
    set body [string range $text [string first ";" $text $start]+1 $end]
    if {[string first "\\;" $body] >= 0} { fail "$design: an escaped semicolon in COMPONENTS" }
    foreach statement [lrange [split $body ";"] 0 end-1] {
        set statement [string trim $statement]
        if {![regexp {^-\s+(\S+)\s+(\S+)} $statement -> name master]} { fail "$design: cannot parse '[string range $statement 0 80]'" }
        lappend instances [list $name $master]
    }
    if {[llength $instances] != $declared} {
        fail "$design declares $declared components and lists [llength $instances]"
    }
} else {
    # Structural Verilog: modules of the file are followed into, every other instance is a leaf.
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {//[^\n]*} $text { } text
    regsub -all {\(\*.*?\*\)} $text { } text
    if {[regexp {\\[^\s]*;} $text escaped]} { fail "$design: a name holds a semicolon ($escaped)" }
    set keywords {input output inout wire reg tri supply0 supply1 assign parameter localparam defparam genvar integer wand wor logic}
    set children {}
    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        while {[regexp {^endmodule\M\s*(.*)$} $statement -> statement]} {
            if {$module eq ""} { fail "$design: endmodule outside a module" }
            set module ""
        }
        if {$statement eq ""} continue
        if {[regexp {^module\s+(\\\S+|[A-Za-z_][\w$]*)} $statement -> name]} {
            if {$module ne ""} { fail "$design: module $name inside module $module" }
            set module $name
            dict set children $module {}
            continue
        }
        if {$module eq ""} { fail "$design: text outside a module: '[string range $statement 0 80]'" }
        set first [lindex [regexp -inline {^\S+} $statement] 0]
        if {$first in $keywords} continue
        if {![regexp {^([A-Za-z_][\w$]*|\\\S+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(} $statement -> master instance range]} {
            fail "$design, module $module: cannot parse '[string range $statement 0 80]'"
        }
        if {$range ne ""} { fail "$design, module $module: arrays of instances are not read ($instance)" }
        dict lappend children $module [list $instance $master]
    }
    if {$module ne ""} { fail "$design: module $module has no endmodule" }
    if {![dict size $children]} { fail "$design holds no module" }
    set instantiated {}
    dict for {name leaves} $children {
        foreach leaf $leaves { dict set instantiated [lindex $leaf 1] 1 }
    }
    set tops [lmap name [dict keys $children] { if {[dict exists $instantiated $name]} continue; set name }]
    if {[llength $tops] != 1} { fail "$design has [llength $tops] top modules ([join $tops {, }]); give a netlist with one" }
    set pending [list [list "" [lindex $tops 0]]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item prefix module
        foreach leaf [dict get $children $module] {
            lassign $leaf instance master
            set path [expr {$prefix eq "" ? $instance : "$prefix/$instance"}]
            if {[dict exists $children $master]} {
                lappend pending [list $path $master]
            } else {
                lappend instances [list $path $master]
            }
        }
    }
}

if {![llength $instances]} { fail "$design holds no instance" }

# Judge each instance
set counts {}
set macros {}
set physical {}
set offending {}
foreach item $instances {
    lassign $item path master
    if {[dict exists $class $master]} {
        set kind [dict get $class $master]
        if {$kind eq "physical"} {
            dict incr physical $master
        } else {
            dict incr counts $kind
        }
        continue
    }
    set macro 0
    foreach pattern $macro_patterns {
        if {[string match $pattern $master]} { set macro 1 }
    }
    if {$macro} {
        dict lappend macros $master $path
    } else {
        lappend offending [list $path $master]
    }
}

puts "check_cells: $design: [llength $instances] instances, approved list $approved_file"
dict for {kind count} [lsort -stride 2 $counts] {
    puts [format "  %-16s %7d" $kind $count]
}
puts "  physical cells (fill, decap, antenna diodes), apart from logic:"
if {![dict size $physical]} { puts "    none" }
dict for {master count} [lsort -stride 2 $physical] {
    puts [format "    %-24s %7d" $master $count]
}
puts "  macros, apart from the list:"
if {![dict size $macros]} { puts "    none" }
dict for {master paths} [lsort -stride 2 $macros] {
    puts "    $master [llength $paths]: [join [lsort $paths] { }]"
}
if {[llength $offending]} {
    puts "check_cells: FAIL, [llength $offending] instances are not on the approved list:"
    foreach item [lsort -index 0 $offending] {
        puts "    [lindex $item 0] ([lindex $item 1])"
    }
    exit 1
}
puts "check_cells: PASS, every instance is on the approved list or a macro"
