source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
set stage congestion
start_report $stage
load_stage 7_repair
set block [ord::get_db_block]

# GLOBAL ROUTE
regexp {M(\d+)-M(\d+)} $signal_layers -> lowest highest
for {set level $lowest} {$level <= $highest} {incr level} {
  set_global_routing_layer_adjustment M$level $route_adjustment
}
tee -quiet -variable route_log [list global_route -guide_file $layout_dir/congestion.guide \
  -congestion_report_file $layout_dir/congestion_markers.rpt -allow_congestion -verbose]
puts $route_log
set in_table 0
foreach line [split $route_log "\n"] {
  if {[string match "*congestion report*" $line]} {
    set in_table 1
  }
  if {($in_table && [string trim $line] ne "") || [regexp {GRT-901[01]} $line]} {
    report_to $stage [list puts $line]
  }
  if {$in_table && [string match "Total*" [string trim $line]]} {
    set in_table 0
  }
}

report_channel_demand $stage $layout_dir/congestion.guide $layout_dir/congestion_markers.rpt
