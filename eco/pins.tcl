source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/common.tcl
set stage [setting_from_env ECO_STAGE eco_1_pins]
start_report $stage
read_corner_liberties
read_db [setting_from_env ECO_FROM $repo_dir/build/layout/final.odb]
set block [ord::get_db_block]

# BASE AT THE ECO'S CONSTRAINTS
# The parasitics go in ahead of the constraints, so that the port budgets
# count from the mean register arrival of the routed tree.
set base_spef [setting_from_env ECO_FROM_SPEF $repo_dir/build/layout/final.spef]
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $base_spef
}
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
report_to $stage [list puts "base at the ECO's constraints, base wires"]
report_corner_slack $stage
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] 1
}

# The rows are filled again after the route repair.
remove_fillers
global_route -start_incremental

# PORT BUFFERS
# A port that meets logic, or more than one cell, gets a buffer of its own
# as in detailed placement: after an input's pin, before an output's pin. A
# base that has them all is left as it is.
foreach fault [port_buffer_faults] {
  set name [lindex $fault 0]
  regsub -all {[][]} $name _ label
  if {[[$block findBTerm $name] getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets [[[$block findBTerm $name] getNet] getName]] \
      -buffer_name port_buffer_$label -net_name port_net_$label
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports $name] \
      -buffer_name port_buffer_$label -net_name port_net_$label
  }
  report_to $stage [list puts "port buffer added: $fault"]
}
if {[llength [port_buffer_faults]] > 0} {
  stage_error "ports still without their own buffer: [port_buffer_faults]"
}

# PASS-THROUGH PINS
# The pt_out pins move east as one group, so that each keeps its layer, its
# place in the order and its distance to the next. The shift is a whole
# number of steps common to the tracks of both pin layers, the least that
# puts the group east of the middle of the south edge.
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set corner_space [dbu $pin_corner_space]
set step 1
foreach layer_name $pin_ver_layers {
  set pitch [[[ord::get_db_tech] findLayer $layer_name] getPitch]
  set step [expr {$step * $pitch / [gcd $step $pitch]}]
}

set pass_pins {}
set west_end ""
set east_end ""
foreach bterm [$block getBTerms] {
  if {![string match pt_out_* [$bterm getName]]} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    stage_error "[$bterm getName] has not exactly one pin shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box yMin] != [$die yMin]} {
    stage_error "[$bterm getName] is not on the south edge"
  }
  lappend pass_pins [list $bterm [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set west_end [expr {$west_end eq "" ? [$box xMin] : min($west_end, [$box xMin])}]
  set east_end [expr {$east_end eq "" ? [$box xMax] : max($east_end, [$box xMax])}]
}
if {[llength $pass_pins] == 0} {
  stage_error "no pt_out pins found"
}
if {$east_end > $middle} {
  stage_error "the pt_out pins already reach into the east half"
}
set shift [expr {int(ceil(($middle - $west_end) / $step)) * $step}]
if {$west_end + $shift <= $middle} {
  incr shift $step
}
if {$east_end + $shift > [$die xMax] - $corner_space} {
  stage_error "the pt_out group of [um [expr {$east_end - $west_end}]] um does not fit in the east half"
}
report_to $stage [list puts [format "pt_out: %d pins moved %.3f um east, from %.3f-%.3f to %.3f-%.3f um" \
  [llength $pass_pins] [um $shift] [um $west_end] [um $east_end] [um [expr {$west_end + $shift}]] \
  [um [expr {$east_end + $shift}]]]]

# Each pin takes its base shape along: place_pin would centre an odd-sized
# shape on a whole database unit and change its height.
set touched_nets [dict create]
foreach pin [lsort -integer -index 2 $pass_pins] {
  lassign $pin bterm layer x1 y1 x2 y2
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2
  $bpin setPlacementStatus PLACED
  report_to $stage [list puts [format "moved %-18s %s %9.3f -> %9.3f" [$bterm getName] $layer \
    [um [expr {($x1 + $x2) / 2.0}]] [um [expr {($x1 + $x2) / 2.0 + $shift}]]]]
  dict set touched_nets [[$bterm getNet] getName] [$bterm getNet]
}

# LEGALIZATION
# Only the new port buffers move: every base cell is locked for it and
# placed again after it.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_legal $stage

# INCREMENTAL ROUTE
# The moved pins' nets and those of new cells lose their wires and are
# routed again. Every other wire stays.
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
report_to $stage [list puts "[dict size $touched_nets] nets routed again"]
global_route -end_incremental
regexp {(M\d+)-(M\d+)} $signal_layers -> lowest highest
set route_markers_file $layout_dir/$stage.drc
file delete -force $route_markers_file
detailed_route -output_drc $route_markers_file -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
set lines [open $route_markers_file]
set route_markers [regexp -all -line {^\s*violation type} [read $lines]]
close $lines
report_to $stage [list puts "router's violations at the end of the route: $route_markers"]
if {$route_markers > 0} {
  stage_error "$route_markers routing violations, listed in [file tail $route_markers_file]"
}
dict for {name net} $touched_nets {
  if {[$net getWire] eq "NULL"} {
    stage_error "$name has no wire after the route"
  }
}

write_db $layout_dir/$stage.odb
