set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set corner [expr {[info exists ::env(TREE_CORNER)] ? $::env(TREE_CORNER) : "SS"}]

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
foreach vt {LVT RVT SLVT} {
  foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

# DESIGN
read_def $::env(TREE_DEF)
read_spef $::env(TREE_SPEF)
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]

# CLOCK ARRIVAL
# Midway between the early and late arrival of the rising edge, as the flow's
# tree stage and the port budgets take it.
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# REGISTERS AND GATES
# One line for the registers, then one per clock gate with its lead on their
# mean, for scripts/check_clock_tree.py.
set arrivals {}
set gates {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    continue
  }
  if {[get_property $cell is_clock_gate]} {
    lappend gates $pin
  } else {
    lappend arrivals [clock_arrival $pin]
  }
}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_clock_gate]} {
    lappend gates [get_pins [get_full_name $cell]/CLK]
  }
}
set gates [lsort -unique $gates]
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set report [open $::env(TREE_REPORT) w]
puts $report [format "registers %s %d mean %.1f early %.1f late %.1f" $corner [llength $arrivals] $mean \
  [lindex $arrivals 0] [lindex $arrivals end]]
foreach pin $gates {
  set arrival [clock_arrival $pin]
  puts $report [format "gate %s arrival %.1f lead %.1f" [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
}
close $report
