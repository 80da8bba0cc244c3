source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
set stage 5_detail_place
start_report $stage
load_stage 4_gpl

# LEGALIZATION
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $layout_dir/$stage.placement} message]} {
  stage_error "illegal placement: $message"
}
check_supply $stage

# REPORT
estimate_parasitics -placement
report_to $stage report_design_area
report_to $stage "report_worst_slack -max"
report_to $stage "report_tns"

write_stage $stage
