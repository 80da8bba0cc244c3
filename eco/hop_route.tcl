source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/common.tcl
set stage hop_route
start_report $stage
read_corner_liberties
read_db [setting_from_env HOP_FROM $repo_dir/build/layout/final.odb]
set block [ord::get_db_block]
set base_spef [setting_from_env HOP_FROM_SPEF $repo_dir/build/layout/final.spef]
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $base_spef
}
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
regexp {(M\d+)-(M\d+)} $signal_layers -> lowest highest
report_to $stage [list puts "base before the change"]
report_corner_slack $stage

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# EDITS
# The patch joins spare cells by wires alone: nets are made, pins are taken
# off their ties or old nets and put on new ones. Nothing is placed, sized
# or removed. The all-layer change (HOP_NEW_CELLS) also adds its gates as
# new cells, which are legalized with every other cell locked, and fills the
# rows again.
set new_cells [expr {[setting_from_env HOP_NEW_CELLS 0] != 0}]
if {$new_cells} {
  remove_fillers
}
global_route -start_incremental
set added [dict create]
set renamed [dict create]
set touched [dict create]
set edits [open [setting_from_env HOP_EDITS $repo_dir/build/hop/patch/edits.txt]]
set count 0
while {[gets $edits line] >= 0} {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    cell {
      if {!$new_cells} {
        stage_error "a new cell in a metal-only change: $line"
      }
      lassign $words -> name master x y
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set added $name 1
    }
    rename {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL" || ![$inst rename [lindex $words 2]]} {
        stage_error "cannot rename [lindex $words 1] to [lindex $words 2]"
      }
      dict set renamed [lindex $words 2] [lindex $words 1]
    }
    net {
      set net [odb::dbNet_create $block [lindex $words 1]]
      if {$net eq "NULL"} {
        stage_error "net [lindex $words 1] exists already"
      }
    }
    disconnect - connect {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL"} {
        stage_error "no cell [lindex $words 1]"
      }
      $inst setDoNotTouch 0
      set iterm [$inst findITerm [lindex $words 2]]
      if {$iterm eq "NULL"} {
        stage_error "no pin [lindex $words 1]/[lindex $words 2]"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] $old
      }
      if {[lindex $words 0] eq "disconnect"} {
        $iterm disconnect
      } else {
        set net [$block findNet [lindex $words 3]]
        if {$net eq "NULL"} {
          stage_error "no net [lindex $words 3]"
        }
        $net setDoNotTouch 0
        $iterm connect $net
        dict set touched [$net getName] $net
      }
    }
    default {
      stage_error "unread edit: $line"
    }
  }
  incr count
}
close $edits
global_connect
report_to $stage [list puts "edits: $count, nets routed again: [dict size $touched]"]

proc count_markers {file_name} {
  if {![file exists $file_name]} {
    return 0
  }
  set lines [open $file_name]
  set markers [regexp -all -line {^\s*violation type} [read $lines]]
  close $lines
  return $markers
}

# LEGALIZATION
# Only the new cells may move.
if {$new_cells} {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  filler_placement $fill_cells
  check_legal $stage
  report_to $stage [list puts "new cells: [dict size $added]"]
}

# ROUTE
# Only the touched nets lose their wires. The router may still move
# neighbours' wires, never a cell.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_markers_file $layout_dir/$stage.drc
file delete -force $route_markers_file
detailed_route -output_drc $route_markers_file -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
set route_markers [count_markers $route_markers_file]
report_to $stage [list puts "router's violations at the end of the route: $route_markers"]
if {$route_markers > 0} {
  stage_error "$route_markers routing violations after the change"
}

# CELLS UNCHANGED
# Fill aside in the all-layer change.
set changed 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$new_cells && ([dict exists $added $name] || [string match FILLER* [[$inst getMaster] getName]])} {
    continue
  }
  incr kept
  if {[dict exists $renamed $name]} {
    set name [dict get $renamed $name]
  }
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {!$new_cells && $kept != [dict size $cells_before]} {
  incr changed
}
if {$changed > 0} {
  stage_error "$changed cells differ from the base"
}

# ROUTE CHECK
set check_file $layout_dir/$stage.check
file delete -force $check_file
drt::check_drc -output_file $check_file
set check_markers [count_markers $check_file]
set antenna_nets [check_antennas -report_file $layout_dir/$stage.antenna]
report_to $stage [list puts "route check: $check_markers violations, $antenna_nets antenna nets"]
set final [setting_from_env HOP_TO $layout_dir/final]
write_db $final.odb
write_def $final.def
if {$check_markers > 0 || $antenna_nets > 0} {
  stage_error "$check_markers check violations, $antenna_nets antenna nets"
}

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $final.spef
}
report_to $stage [list puts "after the change"]
report_corner_slack $stage
report_to $stage "report_check_types -max_slew -max_capacitance -max_fanout -violators"
report_to $stage "report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1"
report_to $stage "report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1"
