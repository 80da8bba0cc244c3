source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
set stage 5_detail_place
start_report $stage
load_stage 4_gpl

# PORT BUFFERS
# Synthesis wires some ports straight to logic (s_axis_tvalid into an AND
# gate). buffer_ports skips inputs under case analysis, so those get theirs
# from insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
foreach fault [port_buffer_faults] {
  set name [lindex $fault 0]
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne "INPUT"} {
    stage_error "buffer_ports left output $name without a buffer"
  }
  regsub -all {[][]} $name _ label
  insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name port_buffer_$label -net_name port_net_$label
}
check_port_buffers $stage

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
