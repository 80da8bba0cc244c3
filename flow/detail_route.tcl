source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
set stage 10_detail_route
start_report $stage
load_corners 9_global_route
set block [ord::get_db_block]

# DETAILED ROUTE
# Signals keep to the layers below the supply straps.
regexp {(M\d+)-(M\d+)} $signal_layers -> lowest highest
set route_markers_file $layout_dir/$stage.drc
file delete -force $route_markers_file
detailed_route -output_drc $route_markers_file -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
set lines [open $route_markers_file]
set route_markers [regexp -all -line {^\s*violation type} [read $lines]]
close $lines
report_to $stage [list puts "router's violations at the end of the route: $route_markers"]
if {$route_markers > 0} {
  stage_error "$route_markers routing violations, listed in [file tail $route_markers_file]"
}

write_stage $stage
