# Release 1.2 before the clock tree: each inferred clock gate stands among the registers that it clocks
# The placer leaves a gate where its enable logic pulls it, often hundreds of microns from its registers, and the
# tree builder then drives the gate's registers through a long wire at up to 0.9 ns of slew.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![string match *clockgate* [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 0} {
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr moved
  }
}
puts "Clock gates: $moved inferred gates moved among their registers"
join_fences
detailed_placement

# Fences lifted for the tree
# The tree builder keeps its buffers clear of the fences, and so drove gated branches through buffers hundreds of
# microns from their registers, and then balanced every register to those late branches. The fences come back,
# with the same boxes and members, once the tree stands.
set ::lifted_fences {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set members [lmap inst [$group getInsts] {$inst getName}]
  lappend ::lifted_fences [list [$region getName] [$region getRegionType] $boxes $members]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
puts "Fences: [llength $::lifted_fences] lifted for the tree"
