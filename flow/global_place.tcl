source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
set stage 4_1_global_place
start_report $stage
load_stage 3_scan_replace

# MOUTHS OF THE LOOKUP CHANNELS
# The lookup banks' read words leave the row at its south edge and run along
# it to the configuration read-back and the VNI match below its middle. A soft
# blockage keeps cells out of that strip, so that the wires find M2 and M4
# free there. Repair may still put buffers into it.
set block [ord::get_db_block]
set row_south 1e12
set row_west 1e12
set row_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $table_macro || [string match $sid_banks [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set row_south [expr {min($row_south, [$box yMin])}]
  set row_west [expr {min($row_west, [$box xMin])}]
  set row_east [expr {max($row_east, [$box xMax])}]
}
set strip_top [expr {$row_south - [dbu $macro_halo]}]
set strip [odb::dbBlockage_create $block $row_west [expr {$strip_top - [dbu $mouth_strip]}] $row_east $strip_top]
$strip setSoft

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# REPORT
estimate_parasitics -placement
report_to $stage report_design_area
report_to $stage "report_worst_slack -max"
report_to $stage "report_tns"

write_stage $stage
