source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
set stage 2_pdn
start_report $stage
load_stage 1_floorplan
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps only on M8 and M9. M3 to M7 carry nothing but
# the via stacks from the rails to the M9 straps. Each M8 strap lies midway
# between two rails, since a strap over a rail would cut its stacks.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_ver
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_hor -width $strap_width_hor -pitch $strap_pitch_hor \
  -spacing [expr {$strap_pitch_hor / 2 - $strap_width_hor}] -offset [expr {$row_height / 2}] \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer $strap_layer_ver -width $strap_width_ver -pitch $strap_pitch_ver \
  -spacing [expr {$strap_pitch_ver / 2 - $strap_width_ver}] -offset $strap_offset_ver \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
set stack_options {}
if {[llength $stack_ongrid_layers] > 0} {
  lappend stack_options -ongrid $stack_ongrid_layers
}
add_pdn_connect -grid core -layers [list M2 $strap_layer_ver] -cut_pitch $strap_cut_pitch \
  -max_columns $stack_columns {*}$stack_options
add_pdn_connect -grid core -layers [list $strap_layer_hor $strap_layer_ver] -cut_pitch $strap_cut_pitch

# MACRO GRIDS
# Every macro's M4 supply stripes reach the M9 straps over it through stacks.
# Over the lookup and SID banks, M8 straps join those M9 straps sideways, so
# that a bank whose own straps meet no bump draws from its neighbours' instead
# of through 84 um of M9. Each M8 strap runs midway between two of the
# macro's M4 stripes, clear of the stacks of both nets.
define_pdn_grid -name tables -voltage_domains CORE -macro -cells [list $table_macro] \
  -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid tables -layer $strap_layer_hor -width $table_strap_width -pitch $table_strap_pitch \
  -spacing [expr {$table_strap_pitch / 2 - $table_strap_width}] -offset $table_strap_offset -extend_to_boundary
set macro_stack_options {}
if {[llength $macro_stack_vias] > 0} {
  lappend macro_stack_options -fixed_vias $macro_stack_vias
}
add_pdn_connect -grid tables -layers [list M4 $strap_layer_ver] -cut_pitch $strap_cut_pitch \
  -max_columns $table_stack_columns {*}$macro_stack_options
add_pdn_connect -grid tables -layers [list $strap_layer_hor $strap_layer_ver] -cut_pitch $strap_cut_pitch
# The FIFO macros get the same M8 straps at their own stripe pitch.
define_pdn_grid -name fifos -voltage_domains CORE -macro -cells [list $fifo_macro] \
  -orient {R0 R180 MX MY} -halo [list $fifo_grid_halo $fifo_grid_halo $fifo_grid_halo $fifo_grid_halo]
add_pdn_stripe -grid fifos -layer $strap_layer_hor -width $fifo_strap_width -pitch $fifo_strap_pitch \
  -spacing [expr {$fifo_strap_pitch / 2 - $fifo_strap_width}] -offset $fifo_strap_offset -extend_to_boundary
add_pdn_connect -grid fifos -layers [list M4 $strap_layer_ver] -cut_pitch $strap_cut_pitch \
  -max_columns $fifo_stack_columns {*}$macro_stack_options
add_pdn_connect -grid fifos -layers [list $strap_layer_hor $strap_layer_ver] -cut_pitch $strap_cut_pitch

pdngen

# CHECKS
check_supply $stage
drt::check_drc -output_file $layout_dir/$stage.drc
set drc_file [open $layout_dir/$stage.drc]
set markers [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
if {$markers > 0} {
  stage_error "$markers rule violations in the power grid, listed in $stage.drc"
}

foreach net {VDD VSS} {
  set wires 0
  set vias 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        incr vias
      } else {
        incr wires
      }
    }
  }
  report_to $stage [list puts "$net: $wires wire shapes, $vias vias"]
}
report_to $stage [list puts "straps: $strap_layer_hor $strap_width_hor um every $strap_pitch_hor um, $strap_layer_ver $strap_width_ver um every $strap_pitch_ver um, per net"]

write_stage $stage
