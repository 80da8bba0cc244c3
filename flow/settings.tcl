# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set top ahlen_gw

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set layout_dir [setting_from_env LAYOUT_DIR $repo_dir/build/layout]
set netlist [setting_from_env NETLIST $repo_dir/build/synth/ahlen_gw.v]
set sdc_file [setting_from_env SDC_FILE $repo_dir/constraints/ahlen_gw_func.sdc]
set thread_count [setting_from_env THREADS 8]

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavors {L R SL}
set table_macro fakeram_256x128
set fifo_macro fakeregfile_64x64
set liberty_corner SS
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR*}

# FLOORPLAN
set vni_banks *vni_bank*
set prefix_banks *prefix_bank*
set sid_banks *sid_bank*
set fifo_banks *fifo_bank*
# The outline is frozen (doc/plan.rst, "RTL freeze and outline"): the die and
# core are given, not derived from a utilization, so that a netlist change
# cannot move them. The 52% starting utilization and the 2:1 aspect of the
# specification gave these figures at commit fddf28f.
set die_area {0 0 330.357 166.259}
set core_area {1.080 1.080 329.238 164.970}
set core_utilization 52            ;# the specification's starting figure, checked, not applied
set core_aspect 0.5                ;# height over width, long side west to east
set core_margin 1.08
set place_site asap7sc7p5t
set table_channel 11.5             ;# between the two macros of a face-to-face pair
set table_pair_gap 0.2             ;# back to back, and clear of the M4 spacing of the obstructions
# The table macros keep their read data in the south, next to the datapath
# band, and their address and clock pins in the north. The read words then
# leave each channel downwards instead of crowding M6 over the row.
set table_orient_west MY           ;# pins face east
set table_orient_east R0           ;# pins face west
set fifo_channel 10.0
set fifo_pair_gap 0.2
set fifo_orient_west MY
set fifo_orient_east R0
set fifo_center_x 0.5              ;# fraction of the core width
set fifo_center_y 0.5              ;# fraction of the band below the table row
set macro_halo 1.0
set pin_corner_space 2.0
set pin_row_margin 3.0             ;# between the table row and the clock and test pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER GRID
set rail_width 0.018
set strap_layer_hor M8
set strap_width_hor 0.15           ;# the widest that keeps M8 spacing to the rail stacks' pads
set strap_pitch_hor 0.54
set strap_layer_ver M9
set strap_width_ver 0.99           ;# under 1 um, so 0.5 um of space is enough between nets
set strap_pitch_ver 2.98           ;# five or six straps under a bump, and stack columns clear of the read-back's fullest gcells
set strap_offset_ver 0.54
set strap_cut_pitch 0.114          ;# keeps V6 and V8 cuts apart in the stacks
set stack_columns 1                ;# one column from each rail, since a strap stands every 1.62 um
set stack_ongrid_layers {}         ;# layers on which the rail stacks sit on the routing tracks
set macro_stack_vias VIA56         ;# the kit's V5 via in the macros' stacks, in place of the generated ones
# M8 over the 256x128 banks, at the pitch of their M4 stripes (0.768 um per
# net), midway between a supply stripe and a ground stripe; the grid measures
# the offset from 0.048 um below the origin. Six stack columns carry each
# bank's current up to the M9 straps (doc/plan.rst, power grid trial 4).
set table_strap_width 0.2
set table_strap_pitch 0.768
set table_strap_offset 0.624
set table_stack_columns 6
# M8 over the 64x64 FIFO macros, midway between their M4 stripes, which
# alternate every 0.768 um. The straps join the M9 straps that cross a macro,
# so that they share its current.
set fifo_strap_width 0.48
set fifo_strap_pitch 1.536
set fifo_strap_offset 0.48
set fifo_stack_columns 4           ;# six blocked M5 at the macros' pin edges
set fifo_grid_halo 0.2             ;# at the placement halo of 1 um, straps in a neighbour's halo got no stacks

# PLACEMENT
set clock_port clk
set test_control_ports {scan_en test_mode}
set port_buffer BUFx2_ASAP7_75t_L
set port_buffer_cells {^(BUF|HB|INV)}   ;# hold delay cells and inverters count as buffers
set scan_chain_count 16
set scan_exclude {*reset_sync*}
set place_density 0.45
set mouth_strip 6.0                ;# um below the lookup row kept free of cells

# SPARE CELLS
# The mix and count are derived in doc/plan.rst, "Spare cells": 23 clusters
# of 22 cells, one for every 1,000 registers of a unit and at least one in each
# unit of 50 registers or more, and one where the block is farthest from a
# cluster.
set spare_unit_min_registers 50
set spare_registers_per_cluster 1000
set spare_fill_clusters 1
set spare_bin_um 10.0               ;# bins of cell area for the least crowded spot
set spare_reach_um 20.0             ;# from the median of the registers that a cluster serves
set spare_fill_sample 7            ;# every seventh register is a candidate for a fill cluster
set spare_cluster_cells {
  SDFHx1_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AO21x1_ASAP7_75t_L 2
  OA21x2_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 2
  AOI22x1_ASAP7_75t_L 1
  INVx1_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 1
  BUFx4_ASAP7_75t_L 1
  TIEHIx1_ASAP7_75t_L 1
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_fanout 28

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set power_layers {M8 M9}
set route_adjustment 0.25         ;# share of each layer's tracks held back for detailed routing

# CLOCK TREE
set timing_corners {ss SS ff FF}   ;# session corner and Liberty tag, slow first
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set tree_options [setting_from_env CTS_ARGS {}]
set macro_clock_driver BUFx12_ASAP7_75t_L   ;# drives the macro's clock pins
set macro_clock_delay BUFx4_ASAP7_75t_L
set macro_clock_trims {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set macro_clock_advance {30 40}     ;# ps ahead of the registers' mean arrival, fast corner
set advance_tolerance 3.0          ;# ps from the window's middle that ends the search
set tap_reach 250.0                ;# um from a clock pin to the tap's nearest cell, so that the row's ends reach the tree's upper levels
set tap_users_max 8                ;# each user adds one buffer input to the tap
set candidates_max 32              ;# chains built and timed for each macro; 16 left one SID bank 11 ps short once the spares joined the tree
set driver_stages_max 4
set stage_delay 18.0               ;# ps a driver stage at the fast corner, to rank taps
set clock_wire_rc {0.0193 0.172}   ;# kohm and fF per um on the clock wire layer, to rank taps
set macro_clock_pin_load 25.0      ;# fF of a macro's clock pin
set driver_input_load 2.0          ;# fF, about that of the chain's buffers
set port_skew_limit 30             ;# ps from the mean arrival, registers on port paths
set setup_margin 10
set hold_margin 5
set hold_delay_cells {HB*xp67_ASAP7_75t_*}   ;# the kit's delay cells, for hold repair alone

# GLOBAL ROUTE
# Share of each layer's tracks that global routing leaves to detailed
# routing. M2 and M3 reach the cell pins. M5 to M7 cross the table row,
# where they carry long straight wires and no pins, so they keep less.
# M6 keeps none. A gcell holds ten M6 tracks, so a tenth held back is a
# whole track, and M6 carries the read words along the south edge of the
# lookup row and every horizontal wire across the delay FIFO row, whose
# macros block M1 to M4. The grid's stacks, one every 1.62 um on each rail,
# already take their tracks from the router's count, and a stack column
# takes two M4 tracks of a gcell, so M4 holds back nothing; any share rounds
# to one more track there. M2 keeps 0.20, which cleared single gcell edges one
# track over at the FIFO row and above the pt_in pins.
set route_adjustments {M2 0.20 M3 0.25 M4 0.0 M5 0.0 M6 0.0 M7 0.10}
set first_route_overflow_limit 20   ;# tracks, before repair

# DETAILED ROUTE
# One set of fill cells for each Vt, since their implants differ.
set fill_cells {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}

# REPAIR ON THE ROUTED DATABASE
set clock_gate_cells ICG*
set route_repair_rounds 2
set routed_slew_margin 20          ;# percent of each slew limit
set routed_cap_margin 20           ;# percent of each capacitance limit
set routed_repair_args [setting_from_env ROUTE_REPAIR_ARGS {}]


# SPEED GRADE
# A speed grade's own settings file follows and overrides the values above.
set grade_settings [setting_from_env GRADE_SETTINGS {}]
if {$grade_settings ne ""} {
  source $grade_settings
}
