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
