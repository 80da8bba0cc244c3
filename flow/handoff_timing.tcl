source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

# LIBRARIES OF ONE CORNER
# Each corner's model is written in a session of its own. With several
# corners loaded, every model takes the slow corner's clock-to-output, which
# hides hold misses at the top.
set corner $::env(HANDOFF_CORNER)
set tag [string toupper $corner]
foreach vt $vt_flavors {
  foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${liberty_corner}_nldm_2*.lib*]] {
    read_liberty [string map [list _${liberty_corner}_ _${tag}_] $file]
  }
}
read_liberty $platform_dir/lib/NLDM/$table_macro.lib
read_liberty $platform_dir/lib/NLDM/$fifo_macro.lib
read_db $::env(HANDOFF_DB)

# CONSTRAINTS AND PARASITICS
# A routed database has its tree, and the port budgets then count from the
# registers' mean arrival on the extracted wires. The SPEF is read again
# after the SDC, whose loads upset the first reading.
set sdc_file $::env(HANDOFF_SDC)
set spef_file $::env(HANDOFF_SPEF)
if {$spef_file ne ""} {
  read_spef $spef_file
  set clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $spef_file
} else {
  read_constraints
  estimate_parasitics -placement
}

# REPORT
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_min_period

# MODEL
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(HANDOFF_LIB)
