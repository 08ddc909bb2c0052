# Inferred clock gates: scan_en opens them, and so does the asynchronous reset of their registers
# Synthesis ties the test enable of the gates that it infers low and opens them in reset only where an enable is
# unknown there. A gate that stays shut in reset keeps its registers from the clock edge that clears them in a
# simulation whose reset is low from the start, so each gate's SCE becomes scan_en or the reset asserted.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(GATE_OPEN_INPUT)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set opener_cell [[ord::get_db] findMaster sg13g2_nand2b_1]

# Reset nets of the registers behind each inferred gate
set gates 0
set openers [dict create]
set unreset 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![string match *clockgate* [$inst getName]]} {
    continue
  }
  set resets {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set register [$iterm getInst]
    set reset [$register findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
      error "[$register getName] behind [$inst getName] has no reset pin"
    }
    set net [$reset getNet]
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tiehi [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied && [lsearch -exact $resets $net] < 0} {
      lappend resets $net
    }
  }
  if {[llength $resets] > 1} {
    error "[$inst getName] gates registers of [llength $resets] resets: [lmap net $resets {$net getName}]"
  }

  # One opener for each reset net: nand2b gives scan_en | !reset_n
  set sce [$inst findITerm SCE]
  set old [$sce getNet]
  $sce disconnect
  if {[llength $resets] == 0} {
    $sce connect $scan_enable
    incr unreset
  } else {
    set reset [lindex $resets 0]
    if {![dict exists $openers [$reset getName]]} {
      set index [dict size $openers]
      set opener [odb::dbInst_create $block $opener_cell gate_opener_$index]
      set output [odb::dbNet_create $block gate_open_$index]
      [$opener findITerm A_N] connect $scan_enable
      [$opener findITerm B] connect $reset
      [$opener findITerm Y] connect $output
      dict set openers [$reset getName] $output
    }
    $sce connect [dict get $openers [$reset getName]]
  }
  incr gates

  # The tie and buffer that held SCE low go once nothing else reads them
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set cell [[$driver getMaster] getName]
    if {![string match sg13g2_tielo $cell] && ![regexp {^sg13g2_buf_[0-9]+$} $cell]} {
      error "SCE of [$inst getName] was driven by $cell"
    }
    set next [expr {[string match sg13g2_buf_* $cell] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}
if {$gates == 0} {
  error "no inferred clock gate in $::env(GATE_OPEN_INPUT)"
}
puts "Clock gates: $gates inferred gates take scan_en, [expr {$gates - $unreset}] of them also through\
  [dict size $openers] reset openers"

write_verilog $::env(GATE_OPEN_OUTPUT)
