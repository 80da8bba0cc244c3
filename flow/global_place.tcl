source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
set stage 4_1_global_place
start_report $stage
load_stage 3_scan_replace

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# REPORT
estimate_parasitics -placement
report_to $stage report_design_area
report_to $stage "report_worst_slack -max"
report_to $stage "report_tns"

write_stage $stage
