source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
set stage [setting_from_env ROUTE_REPAIR_STAGE 11_route_repair]
start_report $stage
read_corner_liberties
read_db [setting_from_env ROUTE_REPAIR_FROM $layout_dir/10_detail_route.odb]
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
regexp {(M\d+)-(M\d+)} $signal_layers -> lowest highest

# FROZEN CELLS
# The clock tree, the registers, the clock gates and the macros keep their
# place and size, so that the arrivals of the routed tree hold. The tree is
# traced from the clock port through every buffer, inverter and gate.
set frozen_cells [dict create]
set frozen_nets [dict create]
set clock_nets [list [[$block findBTerm $clock_port] getNet]]
while {[llength $clock_nets] > 0} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  if {[dict exists $frozen_nets [$net getName]]} {
    continue
  }
  dict set frozen_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set frozen_cells [$inst getName] 1
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match $clock_gate_cells [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend clock_nets [$output getNet]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    dict set frozen_cells [$inst getName] 1
  }
}
foreach name [dict keys $frozen_cells] {
  set_dont_touch [get_cells $name]
}
foreach name [dict keys $frozen_nets] {
  set_dont_touch [get_nets $name]
}
report_to $stage [list puts "frozen: [dict size $frozen_cells] registers, macros and clock cells, [dict size $frozen_nets] clock nets"]

proc count_markers {file_name} {
  if {![file exists $file_name]} {
    return 0
  }
  set lines [open $file_name]
  set markers [regexp -all -line {^\s*violation type} [read $lines]]
  close $lines
  return $markers
}

proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc limit_violations {corner} {
  set count 0
  foreach check {max_slew max_capacitance max_fanout} {
    with_output_to_variable text {report_check_types -$check -corner $corner -violators}
    incr count [regexp -all -line {\(VIOLATED\)} $text]
  }
  return $count
}

# The kit has one set of extraction rules, so both corners read the same
# parasitics.
proc extract_and_time {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner [dict keys $::timing_corners] {
    read_spef -corner $corner $spef
  }
}

# REPAIR ROUNDS
# Each round times the extracted wires, repairs limits, setup and hold with
# a margin on slew and capacitance that covers sign-off's own extraction,
# places only the new and resized cells, and routes their nets again. A grade
# whose port paths sign-off reads slower than this extraction asks for more
# setup margin here.
if {![info exists routed_setup_margin]} {
  set routed_setup_margin $setup_margin
}
set slow_corner [lindex [dict keys $timing_corners] 0]
set taps [count_cells $tap_cell]
remove_fillers
set spef $layout_dir/$stage.spef
set round 0
while 1 {
  extract_and_time $spef
  set violations 0
  foreach corner [dict keys $timing_corners] {
    incr violations [limit_violations $corner]
  }
  set setup [worst_slack $slow_corner max]
  set hold [worst_slack [lindex [dict keys $timing_corners] end] min]
  report_to $stage [list puts [format "round %d: %d limit violations, setup %.1f ps, hold %.1f ps" \
    $round $violations $setup $hold]]
  if {$round >= $route_repair_rounds} {
    break
  }
  incr round

  set before [cell_states]
  global_route -start_incremental
  repair_limits -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
  repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap -skip_gate_cloning {*}$routed_repair_args
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin {*}$routed_repair_args
  set_dont_use $hold_delay_cells

  # Only new and resized cells move in legalization: every other cell is
  # locked for it and placed again after it.
  set unchanged {}
  dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq [lindex $state 0] && [$inst isPlaced]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_legal $stage

  # The nets of changed cells lose their wires and are routed again.
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  set removed 0
  dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  report_to $stage [list puts "round $round: $changed cells new, resized or moved, $removed removed, [dict size $touched] nets routed again"]
  if {$changed == 0 && $removed == 0} {
    global_route -end_incremental
    break
  }
  global_route -end_incremental -allow_congestion
  set route_markers_file $layout_dir/$stage.drc
  file delete -force $route_markers_file
  detailed_route -output_drc $route_markers_file -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
  set route_markers [count_markers $route_markers_file]
  report_to $stage [list puts "round $round: router's violations at the end of the route: $route_markers"]
  if {$route_markers > 0} {
    stage_error "$route_markers routing violations after repair round $round"
  }
}

# FILL
filler_placement $fill_cells
check_legal $stage
check_supply $stage
check_port_buffers $stage
if {[count_cells $tap_cell] != $taps} {
  stage_error "repair changed the tap count from $taps to [count_cells $tap_cell]"
}
report_to $stage [list puts "taps: $taps, fill cells: [count_cells FILLER*]"]

# ROUTE CHECK
# The router's checker runs again over the filled rows, and the antenna
# check over the finished wires.
set check_file $layout_dir/$stage.check
file delete -force $check_file
drt::check_drc -output_file $check_file
set check_markers [count_markers $check_file]
set antenna_nets [check_antennas -report_file $layout_dir/$stage.antenna]
report_to $stage [list puts "route check: $check_markers violations, $antenna_nets antenna nets"]

# The database and DEF are written before extraction, which drops the
# router's patches.
set final [setting_from_env ROUTE_REPAIR_TO $layout_dir/final]
write_db $final.odb
write_def $final.def
if {$check_markers > 0 || $antenna_nets > 0} {
  stage_error "$check_markers check violations, $antenna_nets antenna nets"
}

# TIMING ON EXTRACTED WIRES
extract_and_time $final.spef
report_to $stage report_design_area
report_corner_slack $stage
foreach corner [dict keys $timing_corners] {
  report_to $stage [list report_clock_skew -corner $corner]
}
report_to $stage "report_check_types -max_slew -max_capacitance -max_fanout -violators"
report_to $stage "report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1"
report_to $stage "report_checks -path_delay min -corner [lindex [dict keys $timing_corners] end] -group_path_count 3 -fields {slew cap fanout} -digits 1"
