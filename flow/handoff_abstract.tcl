source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# LEF ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# PIN LIST
# One row for each signal port, at the centre of its pin shape, with the
# die edge that the shape touches.
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    stage_error "port $name has [llength $bpins] pins, not one shape"
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
    stage_error "port $name is not placed"
  }
  set box [lindex [$bpin getBoxes] 0]
  set gaps [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  if {[dict get $gaps $edge] != 0} {
    stage_error "port $name lies [um [dict get $gaps $edge]] um inside the $edge edge"
  }
  lappend rows [list $name [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
    [format %.3f [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]] \
    [format %.3f [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]]
}

set out [open $::env(HANDOFF_PINS) w]
puts $out "port,direction,edge,layer,x_um,y_um"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $out [join $row ,]
}
close $out
