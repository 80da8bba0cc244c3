source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

read_db $::env(HANDOFF_DB)

# EXTRACTION
# The kit has one set of extraction rules, so the corners' files hold the
# same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $::env(HANDOFF_CORNERS) {
  write_spef $::env(HANDOFF_DIR)/${top}_$corner.spef
}
