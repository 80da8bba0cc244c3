source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
set stage 4_spares
start_report $stage
load_stage 4_gpl
set db [ord::get_db]
set block [ord::get_db_block]

# CELL DENSITY
# Standard cell area in square bins, to keep clusters out of the most
# crowded spots.
set bin_size [dbu $spare_bin_um]
set bin_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict incr bin_area "[expr {$x / $bin_size}] [expr {$y / $bin_size}]" [expr {[$master getWidth] * [$master getHeight]}]
}

# A bin counts with its eight neighbours, because legalization pushes the
# cells that a cluster displaces into them.
proc crowding {x y} {
  set area 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$x / $::bin_size + $dx}] [expr {$y / $::bin_size + $dy}]"
      if {[dict exists $::bin_area $key]} {
        incr area [dict get $::bin_area $key]
      }
    }
  }
  return $area
}

# UNIT REGIONS
# A unit is the first level of a register's name (u_encap, prefix_bank[3]).
# A cluster goes to one of the registers that it serves, within a short reach
# of their median place, the one in the least crowded bin. A cluster at the
# median of the configuration unit itself overflowed a gcell edge beside it
# by one track.
set unit_places [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit eq [$inst getName]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend unit_places $unit [list $x $y]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc mean_place {places} {
  set mx [median [lmap place $places {lindex $place 0}]]
  set my [median [lmap place $places {lindex $place 1}]]
  set best ""
  set best_score 1e18
  foreach place $places {
    lassign $place x y
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    set score [expr {$distance <= [dbu $::spare_reach_um] ? [crowding $x $y] : 1e15 + $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best $place
    }
  }
  return $best
}

# A unit with several clusters is cut into as many parts of equal register
# count along its longer side, and each part gets one.
set centers {}
set center_units {}
dict for {unit places} $unit_places {
  set count [llength $places]
  if {$count < $spare_unit_min_registers} {
    report_to $stage [list puts "unit $unit: $count registers, no cluster of its own"]
    continue
  }
  set parts [expr {max(1, round(double($count) / $spare_registers_per_cluster))}]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $places]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend centers [mean_place [lrange $sorted $first $last]]
    lappend center_units $unit
  }
}
set spare_cluster_count [expr {[llength $centers] + $spare_fill_clusters}]

# FILL
# The remaining clusters go, one at a time, to the register farthest from
# every cluster so far.
set candidates {}
set seen 0
dict for {unit places} $unit_places {
  foreach place $places {
    if {[incr seen] % $spare_fill_sample == 0} {
      lappend candidates $place
    }
  }
}
while {[llength $centers] < $spare_cluster_count} {
  set best ""
  set best_distance -1
  foreach place $candidates {
    lassign $place x y
    set nearest 1e18
    foreach center $centers {
      lassign $center cx cy
      set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    if {$nearest > $best_distance} {
      set best_distance $nearest
      set best $place
    }
  }
  lappend centers $best
  lappend center_units fill
}

# CLUSTERS
# Every input is tied low and every output left open. The gates and ties are
# kept from repair. The flops stay free for the tree builder, which then
# clocks them from the tree like any register, and they join no chain.
set clock_net [$block findNet $clock_port]
if {$clock_net eq "NULL"} {
  stage_error "no net $clock_port"
}
set created 0
set list_file [open $layout_dir/spares.txt w]
puts $list_file "cluster unit x_um y_um cell master"
for {set cluster 0} {$cluster < [llength $centers]} {incr cluster} {
  lassign [lindex $centers $cluster] cx cy
  set unit [lindex $center_units $cluster]
  set label [format c%02d $cluster]
  set tie_index 0
  set tie_loads 0
  set tie_net ""
  set slot 0
  set kept {}
  set kept_nets {}
  foreach {kind count} $spare_cluster_cells {
    set master [$db findMaster $kind]
    if {$master eq "NULL"} {
      stage_error "no cell $kind"
    }
    for {set k 0} {$k < $count} {incr k} {
      regsub {_ASAP7.*$} $kind {} short
      set name spare_${label}_[string tolower $short]_$k
      set inst [odb::dbInst_create $block $master $name]
      # The cells start three sites apart on every fourth row, so that the
      # legalizer slips them between the unit's cells. Packed into one lump
      # they pushed the cells around them aside and overflowed a gcell edge
      # beside the configuration unit's cluster.
      set column [expr {$slot % 6}]
      set row [expr {$slot / 6}]
      $inst setLocation [expr {$cx + [dbu [expr {3.0 * $column}]]}] [expr {$cy + [dbu [expr {1.08 * $row}]]}]
      $inst setPlacementStatus PLACED
      incr slot
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set sig [$mterm getSigType]
        if {$sig eq "POWER" || $sig eq "GROUND"} {
          continue
        }
        if {$sig eq "CLOCK"} {
          $iterm connect $clock_net
          continue
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$tie_net eq "" || $tie_loads >= $spare_tie_fanout} {
          set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] spare_${label}_tie_$tie_index]
          $tie setLocation [expr {$cx - [dbu 1.0]}] [expr {$cy + [dbu [expr {0.27 * $tie_index}]]}]
          $tie setPlacementStatus PLACED
          lappend kept $tie
          set tie_net [odb::dbNet_create $block spare_${label}_low_$tie_index]
          foreach tie_term [$tie getITerms] {
            if {[$tie_term isOutputSignal]} {
              $tie_term connect $tie_net
            }
          }
          lappend kept_nets $tie_net
          puts $list_file "$label $unit [um $cx] [um $cy] [$tie getName] $spare_tie_cell"
          incr tie_index
          incr created
          set tie_loads 0
        }
        $iterm connect $tie_net
        incr tie_loads
      }
      if {![$master isSequential]} {
        lappend kept $inst
      }
      puts $list_file "$label $unit [um $cx] [um $cy] $name $kind"
      incr created
    }
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
  report_to $stage [list puts [format "cluster %s at %.1f %.1f um for %s" $label [um $cx] [um $cy] $unit]]
}
close $list_file
global_connect
report_to $stage [list puts "spare cells: $created in [llength $centers] clusters"]

write_stage $stage
