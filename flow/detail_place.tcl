source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
set stage 5_detail_place
start_report $stage
load_stage 4_spares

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

# BUFFERS OF THE PINS OVER THE LOOKUP ROW
# buffer_ports puts a buffer on its pin. The pt_in pins lie over the lookup
# row, where no row is free, so legalization packed their buffers into the
# top rows of the nearest channels: 304 of them and about 0.38 mW in the top
# 4 um of one 11 um channel, the worst VSS drop of the layout. The registers
# that they drive stand spread down those channels. Each buffer of an input
# whose pin lies above the row, within its width, now starts at the mean
# place of the cells that it drives, and legalization puts it beside them.
set row_south 1e12
set row_west 1e12
set row_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $table_macro} {
    continue
  }
  set box [$inst getBBox]
  set row_south [expr {min($row_south, [$box yMin])}]
  set row_west [expr {min($row_west, [$box xMin])}]
  set row_east [expr {max($row_east, [$box xMax])}]
}
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] < $row_south || $pin_x < $row_west || $pin_x > $row_east} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    stage_error "input [$bterm getName] drives [llength $loads] pins, not one port buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp $port_buffer_cells [[$buffer getMaster] getName]]} {
    stage_error "input [$bterm getName] drives [$buffer getName], not a port buffer"
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$buffer getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal]} {
        lassign [[$sink getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr sinks
      }
    }
  }
  if {$sinks == 0} {
    stage_error "the buffer of [$bterm getName] drives nothing"
  }
  $buffer setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  $buffer setPlacementStatus PLACED
  # Beside its loads the buffer gains setup repair nothing, which would then
  # take it out: the port's net is kept as it is.
  [$bterm getNet] setDoNotTouch 1
  incr moved
}
report_to $stage [list puts "port buffers moved to their loads: $moved"]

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
