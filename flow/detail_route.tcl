source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
set stage 10_detail_route
start_report $stage
load_corners 9_global_route
set block [ord::get_db_block]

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

# DETAILED ROUTE
# Signals keep to the layers below the supply straps.
regexp {(M\d+)-(M\d+)} $signal_layers -> lowest highest
set route_markers_file $layout_dir/$stage.drc
file delete -force $route_markers_file
detailed_route -output_drc $route_markers_file -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
set route_markers [count_markers $route_markers_file]
report_to $stage [list puts "router's violations at the end of the route: $route_markers"]

# FILL
set taps [count_cells $tap_cell]
filler_placement $fill_cells
check_legal $stage
check_supply $stage
if {[count_cells $tap_cell] != $taps} {
  stage_error "fill changed the tap count from $taps to [count_cells $tap_cell]"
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
write_db $layout_dir/final.odb
write_def $layout_dir/final.def

if {$route_markers > 0 || $check_markers > 0 || $antenna_nets > 0} {
  stage_error "$route_markers routing and $check_markers check violations, $antenna_nets antenna nets"
}

# TIMING ON EXTRACTED WIRES
# The kit has one set of extraction rules, so both corners read the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $layout_dir/final.spef
}

# REPORT
report_to $stage report_design_area
report_corner_slack $stage
foreach corner [dict keys $timing_corners] {
  report_to $stage [list report_clock_skew -corner $corner]
}
report_to $stage "report_check_types -max_slew -max_capacitance -max_fanout -violators"
report_to $stage "report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1"
report_to $stage "report_checks -path_delay min -corner [lindex [dict keys $timing_corners] end] -group_path_count 3 -fields {slew cap fanout} -digits 1"
