#!/usr/bin/env tclsh
# Approved cell list, found by rule in the kit's slow Liberty

proc fail {message} {
    puts stderr "cell_list: $message"
    exit 2
}

set liberty [lindex $argv 0]
if {$liberty eq ""} {
    if {![info exists env(PDK_ROOT)]} { fail "PDK_ROOT is not set and no Liberty file was given" }
    set liberty [file join $env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
}
set outdir [lindex $argv 1]
if {$outdir eq ""} { set outdir build/cells }
if {[llength $argv] > 2} { fail "usage: tclsh scripts/cell_list.tcl ?LIBERTY? ?OUTDIR?" }
if {![file readable $liberty]} { fail "cannot read $liberty" }

# Read the Liberty groups
#
# Only what the rules need is kept: per cell its simple attributes, its groups directly below it (ff, latch,
# statetable, test_cell) and, per pin directly below it, the pin's simple attributes. Pins of a test_cell are the
# scan view of the same cell and are left out.

set handle [open $liberty r]
set text [read $handle]
close $handle
regsub -all {/\*.*?\*/} $text {} text
regsub -all {\\\n} $text { } text

set stack {}
set cells {}
set number 0
foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^(\w+)\s*\((.*)\)\s*\{$} $line -> kind name]} {
        set name [string trim $name { "}]
        lappend stack [list $kind $name]
        set depth [llength $stack]
        if {$kind eq "cell" && $depth == 2} {
            set cell $name
            if {[dict exists $cells $cell]} { fail "line $number: cell $cell is defined twice" }
            lappend cells $cell [dict create attributes {} groups {} pins {}]
        } elseif {$depth == 3 && [lindex $stack 1 0] eq "cell"} {
            dict set cells $cell groups [linsert [dict get $cells $cell groups] end $kind]
            if {$kind eq "pin"} {
                set pin $name
                dict set cells $cell pins $pin {}
            }
        }
        continue
    }
    if {$line eq "\}"} {
        if {![llength $stack]} { fail "line $number: unbalanced brace" }
        set stack [lrange $stack 0 end-1]
        continue
    }
    if {[regexp {^(\w+)\s*:\s*(.*?)\s*;$} $line -> key value]} {
        set value [string trim $value {"}]
        set depth [llength $stack]
        if {$depth < 2 || [lindex $stack 1 0] ne "cell"} continue
        if {$depth == 2} {
            dict set cells $cell attributes $key $value
        } elseif {$depth == 3 && [lindex $stack 2 0] eq "pin"} {
            dict set cells $cell pins $pin $key $value
        }
        continue
    }
    if {[regexp {^\w+\s*\(.*\)\s*;$} $line]} continue
    if {[regexp {^\w+\s*\(.*\)\s*\{\s*\}$} $line]} continue
    fail "line $number: cannot parse '$line'"
}
if {[llength $stack]} { fail "the file ends inside the group [lindex $stack end]" }
if {[dict size $cells] < 10} { fail "only [dict size $cells] cells found in $liberty" }

# Boolean functions
#
# A Liberty function becomes a Tcl expression over the array v. Precedence, highest first: inversion (! and '),
# XOR, AND (* & or juxtaposition), OR (+ |).

proc tokens {function} {
    set found {}
    foreach {whole} [regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()]|\S} $function] {
        lappend found $whole
    }
    return $found
}

proc parse_or {} {
    set left [parse_and]
    while {[peek] in {+ |}} {
        advance
        set left "($left || [parse_and])"
    }
    return $left
}

proc parse_and {} {
    set left [parse_xor]
    while {1} {
        set next [peek]
        if {$next in {* &}} {
            advance
        } elseif {$next eq "" || $next in {+ | ^ )}} {
            break
        }
        set left "($left && [parse_xor])"
    }
    return $left
}

proc parse_xor {} {
    set left [parse_not]
    while {[peek] eq "^"} {
        advance
        set left "($left != [parse_not])"
    }
    return $left
}

proc parse_not {} {
    if {[peek] eq "!"} {
        advance
        return "(![parse_not])"
    }
    set term [parse_atom]
    while {[peek] eq "'"} {
        advance
        set term "(!$term)"
    }
    return $term
}

proc parse_atom {} {
    global parse_names
    set token [peek]
    advance
    if {$token eq "("} {
        set inner [parse_or]
        if {[peek] ne ")"} { error "missing )" }
        advance
        return $inner
    }
    if {$token in {0 1}} { return $token }
    if {[regexp {^[A-Za-z_]} $token]} {
        dict set parse_names $token 1
        return "\$v($token)"
    }
    error "unexpected '$token'"
}

proc peek {} {
    global parse_tokens parse_at
    return [lindex $parse_tokens $parse_at]
}

proc advance {} {
    global parse_at
    incr parse_at
}

proc compile {function} {
    global parse_tokens parse_at parse_names
    set parse_tokens [tokens $function]
    set parse_at 0
    set parse_names {}
    set body [parse_or]
    if {$parse_at != [llength $parse_tokens]} { error "trailing text" }
    return [list $body [dict keys $parse_names]]
}

# Truth table of an expression over the given inputs: bit k holds the value for the assignment whose input i is
# bit i of k.
proc truth_table {body inputs} {
    set table {}
    set count [llength $inputs]
    for {set k 0} {$k < (1 << $count)} {incr k} {
        for {set i 0} {$i < $count} {incr i} {
            set v([lindex $inputs $i]) [expr {($k >> $i) & 1}]
        }
        lappend table [expr $body]
    }
    return $table
}

# The inputs that a table equals outright over the given rows.
proc projections {table inputs rows} {
    set found {}
    for {set index 0} {$index < [llength $inputs]} {incr index} {
        set input [lindex $inputs $index]
        set same 1
        foreach k $rows {
            if {[lindex $table $k] != (($k >> $index) & 1)} {
                set same 0
                break
            }
        }
        if {$same} { lappend found $input }
    }
    return $found
}

# Two inputs that choose one of four other inputs, or an empty list.
proc four_way_select {table inputs} {
    set count [llength $inputs]
    if {$count < 6} { return {} }
    for {set first 0} {$first < $count} {incr first} {
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            set chosen {}
            foreach select {0 1 2 3} {
                set rows {}
                for {set k 0} {$k < (1 << $count)} {incr k} {
                    if {(($k >> $first) & 1) == ($select & 1) && (($k >> $second) & 1) == ($select >> 1)} { lappend rows $k }
                }
                set hit [projections $table $inputs $rows]
                set hit [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $hit [lindex $inputs $first]] [lindex $inputs $second]]
                if {[llength $hit] != 1} break
                lappend chosen [lindex $hit 0]
            }
            if {[llength $chosen] == 4 && [llength [lsort -unique $chosen]] == 4} {
                return [list [lindex $inputs $first] [lindex $inputs $second] $chosen]
            }
        }
    }
    return {}
}

# Describe each cell

set facts {}
dict for {cell body} $cells {
    set attributes [dict get $body attributes]
    set groups [dict get $body groups]
    set inputs {}
    set outputs {}
    set others {}
    dict for {pin values} [dict get $body pins] {
        set direction [expr {[dict exists $values direction] ? [dict get $values direction] : ""}]
        switch -- $direction {
            input { lappend inputs $pin }
            output { lappend outputs $pin }
            internal {}
            default { lappend others $pin }
        }
    }
    set entry [dict create inputs $inputs outputs $outputs others $others]
    dict set entry sequential [expr {"ff" in $groups || "latch" in $groups || "statetable" in $groups}]
    dict set entry tables {}
    foreach pin $outputs {
        set values [dict get $body pins $pin]
        if {![dict exists $values function] || [dict get $entry sequential]} continue
        if {[catch {compile [dict get $values function]} compiled]} {
            fail "$cell/$pin: cannot read the function '[dict get $values function]': $compiled"
        }
        lassign $compiled expression names
        foreach name $names {
            if {$name ni $inputs} { fail "$cell/$pin: the function names $name, which is no input" }
        }
        dict set entry tables $pin [truth_table $expression $inputs]
    }
    dict set facts $cell $entry
}

proc attribute {cell key} {
    global cells
    set attributes [dict get $cells $cell attributes]
    if {[dict exists $attributes $key]} { return [dict get $attributes $key] }
    return ""
}

proc pin_attribute {cell pin key} {
    global cells
    set values [dict get $cells $cell pins $pin]
    if {[dict exists $values $key]} { return [dict get $values $key] }
    return ""
}

proc is_true {value} {
    expr {[string is boolean -strict $value] && $value}
}

# Buffers: one input, one output equal to it, driving a full level (no three_state)
proc buffer_drive {cell} {
    global facts
    set entry [dict get $facts $cell]
    if {[llength [dict get $entry inputs]] != 1 || [llength [dict get $entry outputs]] != 1} { return "" }
    set output [lindex [dict get $entry outputs] 0]
    if {[dict get $entry tables $output] ne {0 1}} { return "" }
    if {[pin_attribute $cell $output three_state] ne ""} { return "" }
    set drive [pin_attribute $cell $output max_capacitance]
    if {$drive eq ""} { fail "$cell/$output: a buffer without max_capacitance, so its drive is unknown" }
    return $drive
}

# Exclusion rules
# Each rule reads Liberty: three_state outputs and bus keepers, latch groups outside clock gates, the output's
# function (4:1 multiplexers, buffers) and the number of inputs. The input count applies to combinational cells
# alone, since every scan flip-flop has five. Delay cells are found by the kit's name for them, dlygate, because
# Liberty gives them a buffer's function and no attribute of their own.

set excluded {}
set approved {}
set delay_pattern {*dlygate*}

dict for {cell entry} $facts {
    set reasons {}
    set outputs [dict get $entry outputs]
    set inputs [dict get $entry inputs]
    set combinational [expr {![dict get $entry sequential] && [llength $outputs] && [dict size [dict get $entry tables]] == [llength $outputs]}]

    foreach pin $outputs {
        if {[set enable [pin_attribute $cell $pin three_state]] ne ""} {
            lappend reasons "tristate: output $pin has three_state \"$enable\""
        }
    }
    foreach pin [concat $outputs [dict get $entry others]] {
        if {[pin_attribute $cell $pin driver_type] eq "bus_hold"} {
            lappend reasons "tristate: $pin is a bus keeper (driver_type bus_hold), which serves only three-state nets"
        }
    }
    if {"latch" in [dict get $cells $cell groups] && [attribute $cell clock_gating_integrated_cell] eq ""} {
        lappend reasons "latch: a latch group and no clock_gating_integrated_cell"
    }
    if {$combinational && [llength $outputs] == 1} {
        set select [four_way_select [dict get $entry tables [lindex $outputs 0]] $inputs]
        if {[llength $select]} {
            lappend reasons "mux4: [lindex $select 0] and [lindex $select 1] choose one of [join [lindex $select 2] {, }]"
        }
    }
    if {[string match $delay_pattern $cell]} {
        lappend reasons "delay: a delay cell (Liberty has no attribute for it, so the kit's name dlygate decides)"
    }
    if {$combinational && [llength $inputs] > 4} {
        lappend reasons "inputs: [llength $inputs] inputs, a complex gate of more than four"
    }
    if {[llength $reasons]} {
        dict set excluded $cell $reasons
    }
}

# The smallest drive among the remaining buffers goes too.
set drives {}
dict for {cell entry} $facts {
    if {[dict exists $excluded $cell]} continue
    if {[set drive [buffer_drive $cell]] ne ""} { dict set drives $cell $drive }
}
if {![dict size $drives]} { fail "no buffer found" }
set smallest [tcl::mathfunc::min {*}[dict values $drives]]
dict for {cell drive} $drives {
    if {$drive == $smallest} {
        dict lappend excluded $cell "buffer: the smallest buffer drive (max_capacitance $drive of [join [lsort -real -unique [dict values $drives]] {, }])"
    }
}

# Classes of the approved cells
dict for {cell entry} $facts {
    if {[dict exists $excluded $cell]} continue
    set outputs [dict get $entry outputs]
    set inputs [dict get $entry inputs]
    set notes {}
    if {![llength $outputs] && ![llength [dict get $entry others]]} {
        set class physical
        if {[is_true [attribute $cell is_filler_cell]]} {
            lappend notes "filler (is_filler_cell)"
        } elseif {[is_true [attribute $cell is_decap_cell]]} {
            lappend notes "decap (is_decap_cell)"
        } elseif {[llength $inputs] == 1 && ![dict get $entry sequential]} {
            lappend notes "antenna diode (one input, no output)"
        } else {
            fail "$cell has no output and fits no physical class"
        }
    } elseif {[attribute $cell clock_gating_integrated_cell] ne ""} {
        set class clock_gate
        lappend notes [attribute $cell clock_gating_integrated_cell]
    } elseif {"ff" in [dict get $cells $cell groups]} {
        set class [expr {"test_cell" in [dict get $cells $cell groups] ? "scan_flip_flop" : "flip_flop"}]
    } elseif {[dict size [dict get $entry tables]] == [llength $outputs]} {
        set table [dict get $entry tables [lindex $outputs 0]]
        if {[llength $outputs] == 1 && [llength [lsort -unique $table]] == 1} {
            set class tie
        } elseif {[dict exists $drives $cell]} {
            set class buffer
        } elseif {[llength $inputs] == 1 && $table eq {1 0}} {
            set class inverter
        } else {
            set class logic
        }
    } else {
        fail "$cell fits no class (outputs without a function, and neither a flip-flop nor a clock gate)"
    }
    if {[is_true [attribute $cell dont_use]]} { lappend notes "dont_use in Liberty" }
    dict set approved $cell [list $class [join $notes {, }]]
}

# Write the lists

file mkdir $outdir
set library [file rootname [file tail $liberty]]
set header "# Generated by scripts/cell_list.tcl from $library ([file normalize $liberty]); do not edit"

set handle [open [file join $outdir approved.txt] w]
puts $handle $header
puts $handle "# cell\tclass\tnote"
foreach cell [lsort [dict keys $approved]] {
    lassign [dict get $approved $cell] class note
    puts $handle [string trimright "$cell\t$class\t$note"]
}
close $handle

set handle [open [file join $outdir dont_use.txt] w]
puts $handle $header
puts $handle "# cell\trule: reason (all rules that apply)"
foreach cell [lsort [dict keys $excluded]] {
    puts $handle "$cell\t[join [dict get $excluded $cell] {; }]"
}
close $handle

set physical [llength [lsearch -all -exact [lmap {cell value} $approved {lindex $value 0}] physical]]
puts "cell_list: [dict size $cells] cells in $library: [dict size $approved] approved ($physical physical), [dict size $excluded] excluded"
puts "cell_list: wrote [file join $outdir approved.txt] and [file join $outdir dont_use.txt]"
