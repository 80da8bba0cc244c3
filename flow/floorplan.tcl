source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
set stage 1_floorplan
start_report $stage

# NETLIST
read_lefs
read_liberties
read_verilog $netlist
link_design $top
read_constraints
check_constraints $stage
set block [ord::get_db_block]

# OUTLINE
# The die and core are the frozen outline of the settings. The cell and scan
# areas only go into the report: scan replacement follows the floorplan, so
# the starting utilization counts the area that the scan twins will add.
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set cell_area [expr {$cell_area + [[$inst getMaster] getArea]}]
}
foreach inst [scan_candidates] {
  set master [$inst getMaster]
  set twin [[ord::get_db] findMaster [scan_twin [$master getName]]]
  if {$twin eq "NULL"} {
    stage_error "no scan twin for [$master getName]"
  }
  set scan_area [expr {$scan_area + [$twin getArea] - [$master getArea]}]
}
initialize_floorplan -die_area $die_area -core_area $core_area -site $place_site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set first_row [lindex [$block getRows] 0]
set site_width [um [$first_row getSpacing]]
set row_height [um [[$first_row getSite] getHeight]]

proc snap {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# Places banks two by two, each pair facing its shared channel, and returns
# the east end of the row.
proc place_pairs {banks x y channel gap west_orient east_orient} {
  global core_lx site_width
  foreach {west east} $banks {
    set width [um [[$west getMaster] getWidth]]
    set x [snap $x $core_lx $site_width]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation $west_orient
    set x [snap [expr {$x + $width + $channel}] $core_lx $site_width]
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation $east_orient
    set x [expr {$x + $width + $gap}]
  }
  return [expr {$x - $gap}]
}

# TABLE ROW ALONG THE NORTH EDGE
# The VNI pair stands in the middle of the lookup banks so that its
# candidates reach both ends, and the SID banks close the row in the east
# above the encapsulator.
set prefix [find_banks $table_macro $prefix_banks]
set vni [find_banks $table_macro $vni_banks]
set sid [find_banks $table_macro $sid_banks]
set west_count [expr {[llength $prefix] / 4 * 2}]
set table_banks [concat [lrange $prefix 0 [expr {$west_count - 1}]] $vni [lrange $prefix $west_count end] $sid]

set table_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $table_macro} {
    incr table_count
  }
}
if {[llength $table_banks] != $table_count || [llength $vni] != 2 || [llength $sid] != 4 || $table_count % 2} {
  stage_error "table banks found: [llength $prefix] prefix, [llength $vni] VNI, [llength $sid] SID of $table_count"
}

set table_height [um [[[ord::get_db] findMaster $table_macro] getHeight]]
# place_macro moves a macro onto the M4 pin tracks, up to half a pitch.
set pin_track [um [[[ord::get_db_tech] findLayer M4] getPitch]]
set table_y [expr {$core_uy - $table_height - $pin_track}]
set table_row_end [place_pairs $table_banks $core_lx $table_y $table_channel $table_pair_gap \
  $table_orient_west $table_orient_east]
set table_row_width [expr {$table_row_end - $core_lx}]
set table_y [um [[[lindex $table_banks 0] getBBox] yMin]]

# The clock and test pins need the strip east of the row.
set control_ports [list clk rst_n scan_en test_mode]
foreach bterm [$block getBTerms] {
  if {[string match scan_* [$bterm getName]] && [$bterm getName] ni $control_ports} {
    lappend control_ports [$bterm getName]
  }
}
set pin_pitch [expr {2 * [um [[[ord::get_db_tech] findLayer [lindex $pin_ver_layers 0]] getPitch]] / [llength $pin_ver_layers]}]
set control_strip [expr {$pin_row_margin + [llength $control_ports] * $pin_pitch + $pin_corner_space + $core_margin}]
if {$table_row_end + $control_strip > $core_ux} {
  stage_error [format "table row of %.2f um leaves no room for the control pins in a core of %.2f um" \
    $table_row_width $core_width]
}

# DELAY FIFO ROW IN THE DATAPATH BAND
set fifo [find_banks $fifo_macro $fifo_banks]
set fifo_width [um [[[ord::get_db] findMaster $fifo_macro] getWidth]]
set fifo_height [um [[[ord::get_db] findMaster $fifo_macro] getHeight]]
set fifo_pairs [expr {[llength $fifo] / 2}]
if {[llength $fifo] != 8} {
  stage_error "[llength $fifo] delay FIFO banks found"
}
set fifo_row_width [expr {$fifo_pairs * (2 * $fifo_width + $fifo_channel) + ($fifo_pairs - 1) * $fifo_pair_gap}]
set band_top [expr {$table_y - $macro_halo}]
set fifo_x [expr {$core_lx + $fifo_center_x * $core_width - $fifo_row_width / 2}]
set fifo_y [snap [expr {$core_ly + $fifo_center_y * ($band_top - $core_ly) - $fifo_height / 2}] $core_ly $row_height]
place_pairs $fifo $fifo_x $fifo_y $fifo_channel $fifo_pair_gap $fifo_orient_west $fifo_orient_east

# HALOS AND MACRO CHECKS
set faults 0
set halo [dbu $macro_halo]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "ERROR: [$inst getName] lies outside the core"
    incr faults
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second || [string compare [$first getName] [$second getName]] > 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "ERROR: [$first getName] overlaps [$second getName]"
      incr faults
    }
  }
}
if {$faults > 0} {
  stage_error "$faults illegal macro placements"
}

# PINS
# Streams on the west and east edges below the table row, the pass-through
# bus through the table row from the north and out on the west half of the
# south edge. The east half of the south edge stays free.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

set die [$block getDieArea]
set die_lx [um [$die xMin]]
set die_ux [um [$die xMax]]
set die_ly [um [$die yMin]]
set die_width [expr {$die_ux - $die_lx}]
set stream_top [expr {$table_y - $macro_halo - $pin_row_margin}]
set pin_regions [list \
  s_axis_* [format "left:%.3f-%.3f" [expr {$die_ly + $pin_corner_space}] $stream_top] \
  m_axis_* [format "right:%.3f-%.3f" [expr {$die_ly + $pin_corner_space}] $stream_top] \
  pt_in_* [format "top:%.3f-%.3f" [expr {$die_lx + $die_width / 4}] [expr {$die_lx + 3 * $die_width / 4}]] \
  pt_out_* [format "bottom:%.3f-%.3f" [expr {$die_lx + $pin_corner_space}] [expr {$die_lx + $die_width / 2}]] \
]
set placed_ports {}
foreach {pattern region} $pin_regions {
  set names [ports_matching $pattern]
  set_io_pin_constraint -pin_names $names -region $region
  set placed_ports [concat $placed_ports $names]
}
set_io_pin_constraint -pin_names $control_ports \
  -region [format "top:%.3f-%.3f" [expr {$table_row_end + $pin_row_margin}] [expr {$die_ux - $pin_corner_space}]]
set placed_ports [concat $placed_ports $control_ports]
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed_ports} {
    stage_error "port [$bterm getName] has no edge"
  }
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance $pin_corner_space

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORT
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [[$inst getMaster] getArea]}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
report_to $stage [list puts [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [um [$die dx]] [um [$die dy]] $core_width $core_height]]
report_to $stage [list puts [format "cells %.1f um2, scan twins add %.1f um2, macros %.1f um2" \
  [expr {($cell_area - $macro_area) / 1e6}] [expr {$scan_area / 1e6}] [expr {$macro_area / 1e6}]]]
report_to $stage [list puts [format "utilization %.2f %% now, %.2f %% after scan replacement" \
  [expr {100 * $cell_area / $core_area}] [expr {100 * ($cell_area + $scan_area) / $core_area}]]]
report_to $stage [list puts [format "table row %.2f um wide, ends %.2f um from the core's east edge" \
  $table_row_width [expr {$core_ux - $table_row_end}]]]
foreach inst $macros {
  set box [$inst getBBox]
  report_to $stage [list puts [format "%-36s %-18s %-5s %9.3f %9.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]]
}

write_stage $stage
