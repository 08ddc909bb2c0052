# Libraries, design and constraints shared by every stage

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

proc load_design {input} {
  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_verilog $input
    link_design $::env(DESIGN_NAME)
  }

  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Settings of another release over those of this flow
  if {[info exists ::env(FLOW_OVERRIDES)] && $::env(FLOW_OVERRIDES) ne ""} {
    uplevel #0 [list source $::env(FLOW_OVERRIDES)]
  }

  # Cell list
  set names {}
  set stream [open $::env(DONT_USE_FILE)]
  foreach line [split [read $stream] "\n"] {
    set cell [lindex [split [string trim $line] \t] 0]
    if {$cell ne "" && ![string match "#*" $cell]} {
      lappend names $cell
    }
  }
  close $stream
  if {[llength $names] == 0} {
    error "no cells in $::env(DONT_USE_FILE)"
  }
  set_dont_use $names
}

# Database that a stage starts from: the one before it, or STAGE_INPUT where a release adds stages
proc stage_input {name} {
  if {[info exists ::env(STAGE_INPUT)] && $::env(STAGE_INPUT) ne ""} {
    return $::env(STAGE_INPUT)
  }
  return $::env(RESULTS_DIR)/$name.odb
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
}

proc report_file {name} {
  return $::env(REPORTS_DIR)/$name
}

# Each cell takes the fence that it stands in: cells that repairs added or moved then stay where the repairs put
# them when they are legalized, since a fence keeps out the cells of others
proc join_fences {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    set target NULL
    foreach item $boxes {
      lassign $item group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set target $group
        break
      }
    }
    set current [$inst getGroup]
    if {$current ne $target} {
      if {$current ne "NULL"} {
        $current removeInst $inst
      }
      if {$target ne "NULL"} {
        $target addInst $inst
      }
      incr moved
    }
  }
  puts "Fences: $moved cells take the fence that they stand in"
}
