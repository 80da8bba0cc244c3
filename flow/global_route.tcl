source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
set stage 9_global_route
start_report $stage
load_corners 8_cts
set block [ord::get_db_block]
set guide_file $layout_dir/$stage.guide
set marker_file $layout_dir/$stage.congestion

# LAYER ADJUSTMENTS
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# A marker file of an earlier run would stand for this one, since the router
# writes none for a route without overflow.
file delete -force $marker_file
tee -quiet -variable route_log [list global_route -guide_file $guide_file \
  -congestion_report_file $marker_file -allow_congestion -verbose]
puts $route_log
report_to $stage [list puts "global route"]
report_route_table $stage $route_log
set overflow [route_overflow $route_log]
lassign [marker_overflow $marker_file] markers marked
report_to $stage [list puts "marker file: $markers gcell edges over capacity by $marked tracks"]

# CONGESTION
# The table channels, the pass-through bus across the table row and across
# the datapath band, and M6 over the lookup banks, where the broadcast buses
# run. The map of every gcell is kept for the picture.
write_gcell_usage $layout_dir/$stage.gcells
report_channel_demand $stage $guide_file $marker_file

set die [$block getDieArea]
set die_width [um [$die dx]]
set table_top 0.0
set table_bottom 1e9
set lookup_west 1e9
set lookup_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $table_macro} {
    continue
  }
  set box [$inst getBBox]
  set table_top [expr {max($table_top, [um [$box yMax]])}]
  set table_bottom [expr {min($table_bottom, [um [$box yMin]])}]
  if {![string match $sid_banks [$inst getName]]} {
    set lookup_west [expr {min($lookup_west, [um [$box xMin]])}]
    set lookup_east [expr {max($lookup_east, [um [$box xMax]])}]
  }
}
set pass_west [expr {$die_width / 4}]
set pass_east [expr {3 * $die_width / 4}]
report_to $stage [list puts "fullest cut                              layer  use"]
foreach layer_name {M5 M7} {
  report_cut_usage $stage "pass-through over the table row" $layer_name rows \
    $pass_west $table_bottom $pass_east $table_top
}
foreach layer_name {M3 M5 M7} {
  report_cut_usage $stage "pass-through across the datapath band" $layer_name rows \
    $pass_west [um [$die yMin]] $pass_east [expr {$table_bottom - $macro_halo}]
}
report_cut_usage $stage "over the lookup banks" M6 columns $lookup_west $table_bottom $lookup_east $table_top

# The first route only gives repair its wires, so a few tracks of overflow
# are let through here. The route after repair must have none.
if {$overflow > $first_route_overflow_limit} {
  stage_error "global route overflows by $overflow tracks, listed in [file tail $marker_file]"
}

# REPAIR ON GLOBAL ROUTES
# The routes of the cells that repair touches are updated at the end of the
# session of edits.
global_route -start_incremental
estimate_parasitics -global_routing
repair_limits
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
check_legal $stage
global_route -end_incremental -allow_congestion

# The update reroutes only the nets around the new cells and prints no table
# by layer, so the repaired design is routed again in whole and judged as
# the first route was. That takes seconds at this size.
file delete -force $marker_file
tee -quiet -variable route_log [list global_route -guide_file $guide_file \
  -congestion_report_file $marker_file -allow_congestion -verbose]
set overflow [route_overflow $route_log]
lassign [marker_overflow $marker_file] markers marked
report_to $stage [list puts "after repair"]
report_route_table $stage $route_log
# With no overflow of its own, the router may still write the markers of the
# incremental update (GRT-1279), which the full route has cleared.
if {[string match *GRT-1279* $route_log]} {
  report_to $stage [list puts "marker file: holds $markers markers of the incremental update only, not of this route"]
} else {
  report_to $stage [list puts "marker file: $markers gcell edges over capacity by $marked tracks"]
}
if {$overflow > 0} {
  stage_error "global route overflows by $overflow tracks after repair, listed in [file tail $marker_file]"
}
check_supply $stage
check_constraints $stage
check_port_buffers $stage

# ANTENNAS
# Nets are repaired against the technology LEF's antenna rules, where it has
# any. The ASAP7 LEF has none, so check_antennas has nothing to find.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers > 0} {
  repair_antennas
}
set antenna_nets [check_antennas -report_file $layout_dir/$stage.antenna]
report_to $stage [list puts "antenna rules on $antenna_layers layers, $antenna_nets nets in violation"]
if {$antenna_nets > 0} {
  stage_error "$antenna_nets nets break the antenna rules"
}

# REPORT
estimate_parasitics -global_routing
report_to $stage report_design_area
report_corner_slack $stage
report_to $stage "report_check_types -max_slew -max_capacitance -max_fanout -violators"
report_to $stage "report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1"
report_to $stage "report_checks -path_delay min -corner [lindex [dict keys $timing_corners] end] -group_path_count 3 -fields {slew cap fanout} -digits 1"

write_stage $stage
