source flow/load.tcl
source flow/settings/scan.tcl

load_design $::env(RESULTS_DIR)/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm $scan(enable)] getNet]
array set twin $scan(twins)

# Flip-flops to scan twins, pin for pin
set swapped 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![info exists twin($cell)]} {
    continue
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin($cell)] "${name}_scan_twin"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SCE] connect $enable
  incr swapped
}

# Every register must now be a scan flip-flop
set plain {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match sg13g2_df* $cell] || [string match sg13g2_dl* $cell]} {
    lappend plain "[$inst getName] ($cell)"
  }
}
if {[llength $plain] > 0} {
  error "registers without a scan twin: [lrange $plain 0 9]"
}
puts "Scan: $swapped flip-flops swapped for their scan twins, SCE on $scan(enable)"

save_stage 2_scan_swap
