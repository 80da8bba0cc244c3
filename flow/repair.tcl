source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
set stage 7_repair
start_report $stage
load_stage 5_detail_place

# REPAIR AT THE SLOW CORNER
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_limits
repair_timing -setup
detailed_placement
if {[catch {check_placement -verbose -report_file_name $layout_dir/$stage.placement} message]} {
  stage_error "illegal placement: $message"
}
check_supply $stage
check_constraints $stage
check_port_buffers $stage

# REPORT
estimate_parasitics -placement
report_to $stage report_design_area
report_to $stage "report_worst_slack -max"
report_to $stage "report_tns"
report_to $stage "report_check_types -max_slew -max_capacitance -max_fanout -violators"
report_to $stage "report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1"

write_stage $stage
