set_thread_count $thread_count
file mkdir $layout_dir

proc stage_error {message} {
  puts "ERROR: $message"
  exit 1
}

proc read_lefs {} {
  global tech_lef platform_dir vt_flavors table_macro fifo_macro
  read_lef $tech_lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$table_macro.lef
  read_lef $platform_dir/lef/$fifo_macro.lef
}

proc read_liberties {} {
  global platform_dir vt_flavors table_macro fifo_macro liberty_corner
  foreach vt $vt_flavors {
    foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${liberty_corner}_nldm_2*.lib*]] {
      read_liberty $file
    }
  }
  read_liberty $platform_dir/lib/NLDM/$table_macro.lib
  read_liberty $platform_dir/lib/NLDM/$fifo_macro.lib
}

# A constraint whose object list comes back empty is only a warning in
# the timer, so every such warning is counted and fails the stage.
proc read_constraints {} {
  global sdc_file
  if {![file readable $sdc_file]} {
    stage_error "constraints $sdc_file not found"
  }
  tee -variable sdc_log "read_sdc $sdc_file"
  set misses [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing|is empty|no objects)} $sdc_log]
  if {$misses > 0} {
    stage_error "$misses constraints in $sdc_file match nothing"
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# An input that the netlist leaves unread has no path to check.
proc unloaded_input {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
    return 0
  }
  set net [$bterm getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

# check_setup also lists endpoints whose only gap is hold, such as the
# reset synchronizer's first stage under a set_max_delay from rst_n. Those
# are reported, and only endpoints without a setup check fail the stage.
proc check_constraints {stage} {
  tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
  report_to $stage "check_setup -verbose -unconstrained_endpoints -no_clock -loops"
  set faults 0
  set section ""
  foreach line [split $setup_log "\n"] {
    if {[regexp {There (?:is|are) (\d+) (unconstrained endpoint|unclocked register|combinational loop)} $line -> count section]} {
      if {$section ne "unconstrained endpoint"} {
        puts "ERROR: $count ${section}s"
        incr faults $count
      }
      continue
    }
    set name [string trim $line]
    if {$section ne "unconstrained endpoint" || $name eq "" || ![string match "  *" $line]} {
      continue
    }
    if {[unloaded_input $name]} {
      report_to $stage [list puts "input drives nothing: $name"]
      continue
    }
    set objects [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
    if {[llength $objects] == 0 || [llength [find_timing_paths -to $objects -path_delay max]] == 0} {
      puts "ERROR: no setup check at $name"
      incr faults
    } else {
      report_to $stage [list puts "setup checked, hold not: $name"]
    }
  }
  if {$faults > 0} {
    stage_error "constraint check found $faults faults, listed in $stage.rpt"
  }
}

proc check_supply {stage} {
  global_connect
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "ERROR: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr faults
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::layout_dir/${stage}_$net.grid} message]} {
      puts "ERROR: $message"
      incr faults
    }
  }
  if {$faults > 0} {
    stage_error "$faults faults in the power grid"
  }
  report_to $stage [list puts "supply pins connected, VDD and VSS grids whole"]
}

# Every switching port meets exactly one buffer: an input's net feeds one
# buffer and nothing else, and an output's net is driven by one buffer and
# feeds nothing inside. Hold repair may put a delay cell at an input in place
# of that buffer, and an inverter from synthesis counts as well.
proc port_buffer_faults {} {
  set faults {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq $::clock_port} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0 && [$bterm getIoType] eq "INPUT"} {
      continue
    }
    set cells [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
    if {[llength $iterms] != 1 || ![regexp $::port_buffer_cells [lindex $cells 0]]} {
      lappend faults "[$bterm getName] ([join [lsort -unique $cells] {, }])"
    }
  }
  return $faults
}

proc check_port_buffers {stage} {
  set faults [port_buffer_faults]
  foreach fault [lrange $faults 0 19] {
    puts "ERROR: port without its own buffer: $fault"
  }
  if {[llength $faults] > 0} {
    stage_error "[llength $faults] ports without their own buffer"
  }
  report_to $stage [list puts "every switching port has its own buffer"]
}

# The functional constraints hold the test controls by case analysis, which
# leaves their nets without slews, yet they switch in shift mode. Limits are
# therefore repaired with the case lifted.
proc repair_limits {args} {
  set controls [get_ports $::test_control_ports]
  unset_case_analysis $controls
  repair_design {*}$args
  set_case_analysis 0 $controls
}

proc load_stage {previous} {
  read_liberties
  read_db $::layout_dir/$previous.odb
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc report_to {stage command} {
  tee -quiet -append -file $::layout_dir/$stage.rpt $command
}

proc start_report {stage} {
  file delete -force $::layout_dir/$stage.rpt
  report_to $stage "puts \"$stage [clock format [clock seconds] -format {%Y-%m-%d %H:%M}]\""
}

proc write_stage {stage} {
  write_db $::layout_dir/$stage.odb
  write_def $::layout_dir/$stage.def
}

# SCAN TWINS
proc scan_twin {master_name} {
  if {[regsub {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master_name {SDFH\1} twin]} {
    return $twin
  }
  return ""
}

proc scan_excluded {inst} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc scan_candidates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne "" && ![scan_excluded $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# MACRO QUERIES
proc find_banks {master_name pattern} {
  set indexed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    if {![regexp {bank\D{0,3}(\d+)} [$inst getName] -> index]} {
      stage_error "no bank number in [$inst getName]"
    }
    lappend indexed [list $index $inst]
  }
  set banks {}
  foreach pair [lsort -integer -index 0 $indexed] {
    lappend banks [lindex $pair 1]
  }
  return $banks
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# CORNERS
# The fast files carry the slow ones' names with the corner's tag changed,
# which keeps to one issue of a library where the kit ships two.
proc read_corner_liberties {} {
  global platform_dir vt_flavors table_macro fifo_macro liberty_corner timing_corners
  define_corners {*}[dict keys $timing_corners]
  dict for {corner tag} $timing_corners {
    foreach vt $vt_flavors {
      foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${liberty_corner}_nldm_2*.lib*]] {
        read_liberty -corner $corner [string map [list _${liberty_corner}_ _${tag}_] $file]
      }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/$table_macro.lib
    read_liberty -corner $corner $platform_dir/lib/NLDM/$fifo_macro.lib
  }
}

# The constraints are read again once the tree stands, so that the port
# budgets count from the registers' mean clock arrival. The platform's
# wire values come with them, and the clock's are set again after.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc load_corners {previous} {
  read_corner_liberties
  read_db $::layout_dir/$previous.odb
  read_tree_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# TIMING FIGURES
# Midway between the early and late arrival of the clock's rising edge,
# as the port budgets take it.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    stage_error "no clock arrival at [get_full_name $pin] in corner $corner"
  }
  return [expr {($early + $late) / 2}]
}

proc worst_slack {corner delay} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

proc total_negative_slack {corner delay} {
  set total 0.0
  set count 0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  return [list $total $count]
}

proc report_corner_slack {stage} {
  report_to $stage [list puts [format "%-6s %-6s %10s %12s %10s" corner check "WNS ps" "TNS ps" endpoints]]
  foreach corner [dict keys $::timing_corners] {
    foreach {check delay} {setup max hold min} {
      lassign [total_negative_slack $corner $delay] total count
      report_to $stage [list puts [format "%-6s %-6s %10.1f %12.1f %10d" $corner $check \
        [worst_slack $corner $delay] $total $count]]
    }
  }
}

proc check_legal {stage} {
  if {[catch {check_placement -verbose -report_file_name $::layout_dir/$stage.placement} message]} {
    stage_error "illegal placement: $message"
  }
}

# CHANNEL DEMAND
# A net crosses a cut across a channel where one of its guides on a vertical
# layer spans the cut's height. The crossings at the fullest cut are set
# against the tracks that the channel's width holds on that layer.
proc report_channel_demand {stage guide_file marker_file} {
  global table_macro
  set block [ord::get_db_block]
  set channels {}
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $table_macro} {
      lappend banks [list [[$inst getBBox] xMin] $inst]
    }
  }
  foreach {west east} [lsort -integer -index 0 $banks] {
    set west_box [[lindex $west 1] getBBox]
    set east_box [[lindex $east 1] getBBox]
    lappend channels [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  }

  set vertical_layers {M3 M5 M7}
  set cut_step [dbu 2.0]
  set crossings {}
  set guides [open $guide_file]
  set net ""
  while {[gets $guides line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 1 && $line ni {( )}} {
      set net $line
      continue
    }
    if {[llength $words] != 5 || [lindex $words 4] ni $vertical_layers} {
      continue
    }
    lassign $words x1 y1 x2 y2 layer
    set middle [expr {($x1 + $x2) / 2}]
    set index 0
    foreach channel $channels {
      lassign $channel cx1 cy1 cx2 cy2
      if {$middle > $cx1 && $middle < $cx2 && $y1 < $cy2 && $y2 > $cy1} {
        for {set cut [expr {$cy1 + $cut_step}]} {$cut < $cy2} {incr cut $cut_step} {
          if {$y1 < $cut && $y2 > $cut} {
            dict set crossings "$index $layer $cut" $net 1
          }
        }
      }
      incr index
    }
  }
  close $guides

  set markers 0
  set inside 0
  set marker_lines [open [expr {[file exists $marker_file] ? $marker_file : "/dev/null"}]]
  while {[gets $marker_lines line] >= 0} {
    if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
      continue
    }
    incr markers
    set x [dbu [expr {($x1 + $x2) / 2}]]
    set y [dbu [expr {($y1 + $y2) / 2}]]
    foreach channel $channels {
      lassign $channel cx1 cy1 cx2 cy2
      if {$x > $cx1 && $x < $cx2 && $y > $cy1 && $y < $cy2} {
        incr inside
      }
    }
  }
  close $marker_lines
  report_to $stage [list puts "overflowing gcells: $markers, of which $inside in the table channels"]

  set tech [ord::get_db_tech]
  report_to $stage [list puts "channel  width um  layer  nets across the fullest cut / tracks"]
  set index 0
  foreach channel $channels {
    lassign $channel cx1 cy1 cx2 cy2
    foreach layer_name $vertical_layers {
      set tracks [expr {($cx2 - $cx1) / [[$tech findLayer $layer_name] getPitch]}]
      set peak 0
      for {set cut [expr {$cy1 + $cut_step}]} {$cut < $cy2} {incr cut $cut_step} {
        if {[dict exists $crossings "$index $layer_name $cut"]} {
          set peak [expr {max($peak, [dict size [dict get $crossings "$index $layer_name $cut"]])}]
        }
      }
      report_to $stage [list puts [format "%7d %9.2f %6s %6d / %-5d %5.1f %%" $index [um [expr {$cx2 - $cx1}]] \
        $layer_name $peak $tracks [expr {100.0 * $peak / $tracks}]]]
    }
    incr index
  }
}

# GLOBAL ROUTE FIGURES
# Overflow is the last figure of the router's closing table, totalled over
# the layers.
proc route_overflow {route_log} {
  set overflow ""
  set in_table 0
  foreach line [split $route_log "\n"] {
    if {[string match "*congestion report*" $line]} {
      set in_table 1
    }
    if {$in_table && [regexp {^\s*Total\s.*\s(\d+)\s*$} $line -> overflow]} {
      set in_table 0
    }
  }
  if {$overflow eq ""} {
    stage_error "no congestion table in the router's output"
  }
  return $overflow
}

# The router's marker file has one marker for each gcell edge over its
# adjusted capacity, with the excess as its congestion. A route without
# overflow writes no file.
proc marker_overflow {marker_file} {
  set markers 0
  set overflow 0
  if {![file exists $marker_file]} {
    return [list 0 0]
  }
  set lines [open $marker_file]
  while {[gets $lines line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> excess]} {
      incr markers
      incr overflow $excess
    }
  }
  close $lines
  return [list $markers $overflow]
}

proc report_route_table {stage route_log} {
  set in_table 0
  foreach line [split $route_log "\n"] {
    if {[string match "*congestion report*" $line]} {
      set in_table 1
    }
    if {$in_table && [string trim $line] ne ""} {
      report_to $stage [list puts $line]
    }
    if {$in_table && [string match "Total*" [string trim $line]]} {
      set in_table 0
    }
  }
}

# Use over capacity of one layer's gcells across a cut. Rows sums each gcell
# row over the span in x, for a vertical layer crossing a horizontal cut,
# and columns each column over the span in y. The fullest cut is reported.
proc report_cut_usage {stage label layer_name across x1 y1 x2 y2} {
  set grid [[ord::get_db_block] getGCellGrid]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set first_x [$grid getXIdx [dbu $x1]]
  set last_x [$grid getXIdx [dbu $x2]]
  set first_y [$grid getYIdx [dbu $y1]]
  set last_y [$grid getYIdx [dbu $y2]]
  if {$across eq "rows"} {
    set outer [list $first_y $last_y]
    set inner [list $first_x $last_x]
  } else {
    set outer [list $first_x $last_x]
    set inner [list $first_y $last_y]
  }
  set peak 0.0
  set peak_at 0
  for {set i [lindex $outer 0]} {$i <= [lindex $outer 1]} {incr i} {
    set capacity 0.0
    set usage 0.0
    for {set j [lindex $inner 0]} {$j <= [lindex $inner 1]} {incr j} {
      lassign [expr {$across eq "rows" ? [list $j $i] : [list $i $j]}] x y
      set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
      set usage [expr {$usage + [$grid getUsage $layer $x $y]}]
    }
    if {$capacity > 0 && $usage / $capacity > $peak} {
      set peak [expr {$usage / $capacity}]
      set peak_at $i
    }
  }
  set grid_lines [expr {$across eq "rows" ? [$grid getGridY] : [$grid getGridX]}]
  report_to $stage [list puts [format "%-40s %-4s %5.1f %% of the tracks at %s %.1f um" $label $layer_name \
    [expr {100 * $peak}] [expr {$across eq "rows" ? "y" : "x"}] [um [lindex $grid_lines $peak_at]]]]
}

# Capacity and usage of every gcell, one line for each layer and column, for
# the congestion picture.
proc write_gcell_usage {file_name} {
  set grid [[ord::get_db_block] getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set out [open $file_name w]
  puts $out "x [$grid getGridX]"
  puts $out "y [$grid getGridY]"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    for {set x 0} {$x < $columns} {incr x} {
      set values {}
      for {set y 0} {$y < $rows} {incr y} {
        lappend values [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]
      }
      puts $out "[$layer getName] $x $values"
    }
  }
  close $out
}

# Removes a net that nothing reads any more, and the cells that only drove it.
proc remove_unloaded {net} {
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set driving 0
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driving 1
      } else {
        lappend inputs $other
      }
    }
    if {$driving} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach other $inputs {
      remove_unloaded $other
    }
  }
}
