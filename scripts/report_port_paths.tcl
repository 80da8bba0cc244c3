set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

# DESIGN
# A placed DEF is timed with ideal clocks on estimated wires. A routed one,
# given with TIMING_SPEF, is timed on its extracted wires through its built
# tree, and the constraints are read after the parasitics, so that the port
# budgets count from the registers' mean clock arrival as at sign-off.
read_def $::env(TIMING_DEF)
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(TIMING_SDC)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# SLACK BY PORT
# One "slack PORT from|to PS" line a port for the check script, then the
# handshake paths in full. A port without a path gets "none".
set handshake_ports {m_axis_tready s_axis_tvalid s_axis_tlast pt_in_valid}
set report [open $::env(TIMING_REPORT) w]
foreach port [get_ports -quiet {s_axis_* m_axis_* pt_*}] {
  set name [get_full_name $port]
  set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
  set ends [find_timing_paths -$direction $port -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    # Reserved TUSER bits are read by nothing, which differs from an open path.
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    if {$direction eq "from" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
      puts $report "slack $name $direction unread"
    } else {
      puts $report "slack $name $direction none"
    }
    continue
  }
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  puts $report [format "slack %s %s %.1f" $name $direction $slack]
}
close $report

foreach port $handshake_ports {
  report_checks -from [get_ports $port] -path_delay max -fields {fanout cap slew} -digits 1 \
    >> $::env(TIMING_REPORT)
}
