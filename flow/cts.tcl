source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
set stage 8_cts
start_report $stage
read_corner_liberties
read_db $layout_dir/7_repair.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set fast_corner [lindex [dict keys $timing_corners] end]

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  stage_error "[$inst getName] has no $direction pin"
}

# Register clock pins of the tree, with neither macros nor clock gates.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {![get_property $cell is_macro] && ![get_property $cell is_memory] && ![get_property $cell is_clock_gate]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# MACRO CLOCK PINS
# The macros leave the clock while the tree is built, so that it balances
# the registers alone. Each macro then gets a driver of its own on the tree.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    if {[$iterm getNet] ne $clock_net} {
      stage_error "[$inst getName]/[[$iterm getMTerm] getName] is not on clk"
    }
    dict lappend macro_clock_pins $inst $iterm
    $iterm disconnect
  }
}

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options
read_tree_constraints
estimate_parasitics -placement
set registers [register_clock_pins]

# UNGATED TAPS
# Every net that clk reaches through tree buffers alone may clock a macro.
# Each is kept with its arrival at the fast corner and its cells' places.
set tree_cells [concat $clock_root_buffer $clock_buffers]
set taps {}
set frontier [list $clock_net]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set points {}
    set arrival ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend points {*}[$inst getLocation]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $tree_cells} {
        continue
      }
      lappend next [[signal_iterm $inst output] getNet]
      if {$arrival eq ""} {
        set arrival [clock_arrival [sta_pin $iterm] $fast_corner]
      }
    }
    if {$net ne $clock_net && $arrival ne ""} {
      dict set taps $net [list $arrival $points]
    }
  }
  set frontier $next
}
if {[dict size $taps] == 0} {
  stage_error "no ungated tree net found below clk"
}

# The tap's cell nearest to a point, and its distance in um.
proc nearest_point {x y points} {
  set best {}
  set best_distance 1e12
  foreach {px py} $points {
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return [list {*}$best [um $best_distance]]
}

# Elmore delay in ps of the wire from the tap to the pins, cut into equal
# parts by the drivers spread along it. A single stage drives the macro's
# clock pin at the far end of the whole wire, which costs far more than a
# driver's input there.
proc chain_wire_delay {distance stages} {
  lassign $::clock_wire_rc resistance capacitance
  set parts [expr {max(1, $stages - 1)}]
  set length [expr {$distance / $parts}]
  set load [expr {$stages == 1 ? $::macro_clock_pin_load : $::driver_input_load}]
  return [expr {$parts * $resistance * $length * ($capacitance * $length / 2 + $load)}]
}

# Candidate taps and driver stages for a pin, best first by a plain model of
# stage and wire delay at the fast corner. The timer has the last word.
proc rank_taps {x y wanted} {
  set ranked {}
  dict for {net entry} $::taps {
    set distance [lindex [nearest_point $x $y [lindex $entry 1]] 2]
    if {$distance > $::tap_reach || [dict get $::tap_users $net] >= $::tap_users_max} {
      continue
    }
    for {set stages 1} {$stages <= $::driver_stages_max} {incr stages} {
      set arrival [expr {[lindex $entry 0] + [chain_wire_delay $distance $stages] + $stages * $::stage_delay}]
      lappend ranked [list [expr {abs($arrival - $wanted) + 0.05 * $distance + $stages}] $net $stages]
    }
  }
  return [lmap entry [lsort -real -index 0 $ranked] {lrange $entry 1 2}]
}

# A point on the wire from the pins to the tap, which runs along the pins'
# column first and then along the tap's row, at a share of its length from
# the pins.
proc point_along {pin_point tap_point share} {
  lassign $pin_point px py
  lassign $tap_point tx ty
  set column [expr {abs($ty - $py)}]
  set distance [expr {$share * ($column + abs($tx - $px))}]
  if {$distance <= $column} {
    return [list $px [expr {$py + ($ty > $py ? $distance : -$distance)}]]
  }
  set distance [expr {$distance - $column}]
  return [list [expr {$px + ($tx > $px ? $distance : -$distance)}] $ty]
}

# Hangs the pins on the tap behind a chain of drivers and returns the chain
# from the tap down. The first driver stands at the tap's cell nearest to the
# pins, so that the tap sees one input pin on a short stub, and the last
# beside the macro's pins. Drivers between them are spread along the wire,
# which is long where the clock pin lies at the far end of a table macro.
proc build_chain {iterms tap stages x y} {
  foreach iterm $iterms {
    $iterm connect $tap
  }
  lassign [nearest_point $x $y [lindex [dict get $::taps $tap] 1]] tap_x tap_y
  set tap_point [list [um $tap_x] [um $tap_y]]
  set inst [[lindex $iterms 0] getInst]
  set macro_box [$inst getBBox]
  set side [expr {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax]) ? -1 : 1}]
  set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
  set pin_point [list [expr {[um $edge] + $side * 2 * $::macro_halo}] [um $y]]
  set loads $iterms
  set chain {}
  for {set k 0} {$k < $stages} {incr k} {
    set share [expr {$stages > 1 ? double($k) / ($stages - 1) : 1.0}]
    set location [point_along $pin_point $tap_point $share]
    set cell [expr {$k == 0 ? $::macro_clock_driver : $::macro_clock_delay}]
    insert_buffer -buffer_cell $cell -load_pins [lmap iterm $loads {sta_pin $iterm}] \
      -location $location -buffer_name macro_clock_driver -net_name macro_clock
    set driver [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
    set chain [linsert $chain 0 $driver]
    set loads [list [signal_iterm $driver input]]
  }
  return $chain
}

proc remove_chain {iterms chain} {
  foreach driver $chain {
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $driver
  }
  foreach iterm $iterms {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Every chain loads its tap and moves the registers below it a little, so the
# advance is taken against a fresh mean of a sample of the registers.
proc macro_advance {iterms} {
  set mean [mean_arrival $::register_sample $::fast_corner]
  return [expr {$mean - [clock_arrival [sta_pin [lindex $iterms 0]] $::fast_corner]}]
}

proc pin_center {iterms} {
  set box [[lindex $iterms 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Builds and times each candidate chain in turn, best first, until one lands
# within the tolerance, and returns the best candidate and its miss. The
# command ADVANCE gives the macro's advance.
proc best_candidate {inst iterms x y wanted advance} {
  set best {}
  set best_miss 1e9
  foreach candidate [lrange [rank_taps $x $y $wanted] 0 [expr {$::candidates_max - 1}]] {
    lassign $candidate tap stages
    set chain [build_chain $iterms $tap $stages $x $y]
    estimate_parasitics -placement
    set miss [expr {abs([$advance $iterms] - $::advance_wanted)}]
    remove_chain $iterms $chain
    if {$miss < $best_miss} {
      set best_miss $miss
      set best $candidate
    }
    if {$miss <= $::advance_tolerance} {
      break
    }
  }
  if {$best eq ""} {
    stage_error "no tap within $::tap_reach um of [$inst getName]"
  }
  return [list $best $best_miss]
}

# Sizes each driver of a chain in turn, from the pins to the tap, to the
# size that brings the macro nearest the advance wanted, which the command
# ADVANCE gives for the macro's pins.
proc trim_chain {iterms chain best_miss advance} {
  foreach driver [lreverse $chain] {
    set best_cell [[$driver getMaster] getName]
    foreach cell $::macro_clock_trims {
      $driver swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set miss [expr {abs([$advance $iterms] - $::advance_wanted)}]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best_cell $cell
      }
    }
    $driver swapMaster [[ord::get_db] findMaster $best_cell]
    estimate_parasitics -placement
  }
  return $best_miss
}

# MACRO DRIVERS
# Each macro's pins hang on a tap behind one driver or a short chain. The
# candidates are built and timed in turn, best first, until one lands in
# the window. Later passes take up macros that a later chain pushed
# out of it. A tap serves a few macros at most.
lassign $macro_clock_advance advance_low advance_high
set advance_wanted [expr {($advance_low + $advance_high) / 2.0}]
set register_sample {}
for {set k 0} {$k < [llength $registers]} {incr k 20} {
  lappend register_sample [lindex $registers $k]
}
set tap_users {}
dict for {net entry} $taps {
  dict set tap_users $net 0
}
set chains {}
dict for {inst iterms} $macro_clock_pins {
  dict set chains $inst {}
}
for {set pass 0} {$pass < 4} {incr pass} {
  dict for {inst iterms} $macro_clock_pins {
    set chain [dict get $chains $inst]
    if {[llength $chain] > 0} {
      if {abs([macro_advance $iterms] - $advance_wanted) <= $advance_tolerance} {
        continue
      }
      dict incr tap_users [[signal_iterm [lindex $chain 0] input] getNet] -1
      remove_chain $iterms $chain
      estimate_parasitics -placement
    }
    set wanted [expr {[mean_arrival $register_sample $fast_corner] - $advance_wanted}]
    lassign [pin_center $iterms] x y
    lassign [best_candidate $inst $iterms $x $y $wanted macro_advance] best best_miss
    lassign $best tap stages
    set chain [build_chain $iterms $tap $stages $x $y]
    dict set chains $inst $chain
    dict incr tap_users $tap
    estimate_parasitics -placement

    # A near miss is trimmed by the size of each driver in turn, from the pins
    # to the tap. The stage count alone moves the arrival in steps of 20 to
    # 25 ps where the wire up to a table macro's clock pin is long.
    if {$best_miss > $advance_tolerance} {
      trim_chain $iterms $chain $best_miss macro_advance
    }
    puts [format "pass %d %-36s tap %-22s %d stages, %6.1f ps early" $pass [$inst getName] [$tap getName] \
      $stages [macro_advance $iterms]]
  }
}

# Repair leaves the drivers as they were chosen.
dict for {inst chain} $chains {
  foreach driver $chain {
    set_dont_touch [get_cells [$driver getName]]
  }
}

# The reference pins of the port budgets follow the finished tree.
read_tree_constraints
estimate_parasitics -placement

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by place, before there was a tree. A shift path
# between flops on two leaves of the tree carries the skew between them, and
# hold repair padded such paths with delay cells; paths within one leaf needed
# none. Each chain now keeps its flops and its two ends, and visits its other
# flops leaf by leaf: the leaves in the order of their flops' mean position in
# the placed order, and the flops of a leaf in that order.
proc clock_net_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    stage_error "[$inst getName] has no clock"
  }
  return [$net getName]
}

proc read_chain_list {file_name} {
  set block [ord::get_db_block]
  set chains {}
  set chain_file [open $file_name]
  foreach line [split [read $chain_file] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\S+) } $line -> index scan_in scan_out]} {
      lappend chains [list $index $scan_in $scan_out {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        stage_error "$file_name: no flop $name"
      }
      set chain [lindex $chains end]
      lset chains end 3 [concat [lindex $chain 3] [list $inst]]
    } elseif {$line ne ""} {
      stage_error "$file_name: unread line '$line'"
    }
  }
  close $chain_file
  return $chains
}

# Shift paths of the chains that join two flops on different clock nets.
proc leaf_crossings {chains} {
  set crossings 0
  foreach chain $chains {
    set previous ""
    foreach inst [lindex $chain 3] {
      set net [clock_net_of $inst]
      if {$previous ne "" && $net ne $previous} {
        incr crossings
      }
      set previous $net
    }
  }
  return $crossings
}

set stitched_chains [read_chain_list $layout_dir/scan_chains.txt]
set crossings_before [leaf_crossings $stitched_chains]
set ordered_chains {}
set old_nets {}
foreach chain $stitched_chains {
  lassign $chain index scan_in scan_out flops
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set first_leaf [clock_net_of $first]
  set last_leaf [clock_net_of $last]
  set members [dict create]
  set position_sum [dict create]
  set position 0
  foreach inst [lrange $flops 1 end-1] {
    set leaf [clock_net_of $inst]
    dict lappend members $leaf $inst
    dict incr position_sum $leaf $position
    incr position
  }
  set ranked {}
  dict for {leaf insts} $members {
    set mean [expr {double([dict get $position_sum $leaf]) / [llength $insts]}]
    if {$leaf eq $first_leaf} {
      set mean -1.0
    } elseif {$leaf eq $last_leaf} {
      set mean 1e9
    }
    lappend ranked [list $mean $leaf]
  }
  set order [list $first]
  foreach entry [lsort -real -index 0 $ranked] {
    set order [concat $order [dict get $members [lindex $entry 1]]]
  }
  lappend order $last
  if {[llength $order] != [llength $flops] || [llength [lsort -unique $order]] != [llength $flops]} {
    stage_error "chain $index: the new order does not hold each flop once"
  }
  # Each flop's scan input takes the inverted output of the flop before it,
  # straight from that flop; buffers that fed only scan inputs go.
  set previous_output [[$first findITerm QN] getNet]
  foreach inst [lrange $order 1 end] {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $previous_output} {
      lappend old_nets [$old getName]
      $scan_input disconnect
      $scan_input connect $previous_output
    }
    set previous_output [[$inst findITerm QN] getNet]
    if {$previous_output eq "NULL"} {
      stage_error "[$inst getName] has no QN net"
    }
  }
  lappend ordered_chains [list $index $scan_in $scan_out $order]
}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}
set crossings_after [leaf_crossings $ordered_chains]

set list_file [open $layout_dir/scan_chains_tree.txt w]
foreach chain $ordered_chains {
  lassign $chain index scan_in scan_out flops
  set length [llength $flops]
  puts $list_file "chain $index $scan_in $scan_out flops $length inversions $length parity [expr {$length % 2 ? "odd" : "even"}]"
  foreach inst $flops {
    puts $list_file "  [$inst getName]"
  }
}
close $list_file
report_to $stage [list puts "scan order: shift paths between two clock nets $crossings_before before, $crossings_after after"]
estimate_parasitics -placement

# REPAIR AT BOTH CORNERS
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
estimate_parasitics -placement

# MACRO CLOCKS AFTER REPAIR
# Repair sizes registers, whose clock pins then load the leaves anew and can
# move the mean arrival by several ps. A macro that this leaves outside its
# window is trimmed again against the mean of every register. Rebuilt chains
# load the taps again and move the mean by a few ps more, so the mean is
# measured again and the check repeated, up to three rounds.
proc repaired_advance {iterms} {
  return [expr {$::repaired_mean - [clock_arrival [sta_pin [lindex $iterms 0]] $::fast_corner]}]
}
for {set round 0} {$round < 3} {incr round} {
  set repaired_mean [mean_arrival [register_clock_pins] $fast_corner]
  set retrimmed 0
  dict for {inst iterms} $macro_clock_pins {
    set advance [repaired_advance $iterms]
    if {$advance >= $advance_low && $advance <= $advance_high} {
      continue
    }
    set chain [dict get $chains $inst]
    unset_dont_touch [get_cells [lmap driver $chain {$driver getName}]]
    dict incr tap_users [[signal_iterm [lindex $chain 0] input] getNet] -1
    remove_chain $iterms $chain
    estimate_parasitics -placement
    lassign [pin_center $iterms] x y
    lassign [best_candidate $inst $iterms $x $y [expr {$repaired_mean - $advance_wanted}] repaired_advance] best best_miss
    lassign $best tap stages
    set chain [build_chain $iterms $tap $stages $x $y]
    dict set chains $inst $chain
    dict incr tap_users $tap
    estimate_parasitics -placement
    if {$best_miss > $advance_tolerance} {
      trim_chain $iterms $chain $best_miss repaired_advance
    }
    set_dont_touch [get_cells [lmap driver $chain {$driver getName}]]
    puts [format "after repair %d %-36s %6.1f ps early, now %6.1f on %s" $round [$inst getName] $advance \
      [repaired_advance $iterms] [$tap getName]]
    incr retrimmed
  }
  if {$retrimmed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

check_legal $stage
check_supply $stage
check_constraints $stage
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]

# TREE FIGURES
set registers [register_clock_pins]
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -to [all_registers -data_pins] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_property [get_property $path endpoint] instance]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[get_property $start is_register_clock]} {
    dict set port_registers [get_full_name [get_property $start instance]] 1
  }
}

report_to $stage [list puts "clock tree: [llength $registers] register clock pins, $cells_added cells added by repair"]
report_to $stage [list puts [format "%-6s %10s %10s %10s %10s %14s" corner "mean ps" "early ps" "late ps" "spread ps" "port regs ps"]]
set skew_faults 0
set means {}
dict for {corner tag} $timing_corners {
  set arrivals {}
  foreach pin $registers {
    dict set arrivals [get_full_name [get_property $pin instance]] [clock_arrival $pin $corner]
  }
  set values [lsort -real [dict values $arrivals]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $corner $mean
  set port_offset 0.0
  dict for {name value} $port_registers {
    if {[dict exists $arrivals $name]} {
      set port_offset [expr {max($port_offset, abs([dict get $arrivals $name] - $mean))}]
    }
  }
  if {$port_offset > $port_skew_limit} {
    incr skew_faults
  }
  report_to $stage [list puts [format "%-6s %10.1f %10.1f %10.1f %10.1f %14.1f" $corner $mean [lindex $values 0] \
    [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}] $port_offset]]
}
report_to $stage [list puts "registers on port paths: [dict size $port_registers], largest offset from the mean in the last column"]

report_to $stage [list puts [format "%-36s %-18s %-22s %7s %9s %9s" macro master tap stages "early ss" "early ff"]]
set advance_faults 0
dict for {inst iterms} $macro_clock_pins {
  set advances {}
  foreach corner [dict keys $timing_corners] {
    lappend advances [expr {[dict get $means $corner] - [clock_arrival [sta_pin [lindex $iterms 0]] $corner]}]
  }
  set chain [dict get $chains $inst]
  set tap [[[signal_iterm [lindex $chain 0] input] getNet] getName]
  set advance_fast [lindex $advances end]
  if {$advance_fast < $advance_low || $advance_fast > $advance_high} {
    incr advance_faults
  }
  report_to $stage [list puts [format "%-36s %-18s %-22s %7d %9.1f %9.1f" [$inst getName] [[$inst getMaster] getName] \
    $tap [llength $chain] {*}$advances]]
}
dict for {corner tag} $timing_corners {
  report_to $stage [list report_clock_skew -corner $corner]
}

# HOLD INTO THE MACROS
# Address, control and data pins of each macro kind, and the capture of
# their read data, at the fast corner.
set hold_file $layout_dir/${stage}_macro_hold.rpt
set groups {}
dict for {inst iterms} $macro_clock_pins {
  set kind [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [$mterm getName]
    if {[$iterm isOutputSignal]} {
      set group "read data capture"
    } elseif {[string match {*addr*} $name]} {
      set group address
    } elseif {[string first {[} $name] < 0} {
      set group control
    } else {
      set group data
    }
    dict lappend groups [list $kind $group] [sta_pin $iterm]
  }
}
set hold_report [open $hold_file w]
puts $hold_report [format "%-18s %-18s %6s %12s %12s %10s" macro "pin group" pins "ff hold ps" "ss hold ps" "ff misses"]
foreach key [lsort [dict keys $groups]] {
  lassign $key kind group
  set pins [dict get $groups $key]
  set figures {}
  foreach corner [list $fast_corner [lindex [dict keys $timing_corners] 0]] {
    if {$group eq "read data capture"} {
      set paths [find_timing_paths -through $pins -path_delay min -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -to $pins -path_delay min -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -sort_by_slack]
    }
    if {[llength $paths] == 0} {
      stage_error "no hold paths for the $group pins of $kind"
    }
    lappend figures [get_property [lindex $paths 0] slack]
    if {$corner eq $fast_corner} {
      set misses 0
      foreach path $paths {
        if {[get_property $path slack] < 0} {
          incr misses
        }
      }
    }
  }
  puts $hold_report [format "%-18s %-18s %6d %12.1f %12.1f %10d" $kind $group [llength $pins] {*}$figures $misses]
}
close $hold_report
report_to $stage [list puts "hold into the macros by pin group: [file tail $hold_file]"]

# REPORT
report_to $stage report_design_area
report_corner_slack $stage
report_to $stage "report_check_types -max_slew -max_capacitance -max_fanout -violators"
report_to $stage "report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1"
report_to $stage "report_checks -path_delay min -corner $fast_corner -group_path_count 3 -fields {slew cap fanout} -digits 1"

write_stage $stage

if {$skew_faults > 0} {
  stage_error "registers on port paths lie over $port_skew_limit ps from the mean arrival in $skew_faults corners"
}
if {$advance_faults > 0} {
  stage_error "$advance_faults macros are clocked outside $advance_low to $advance_high ps ahead of the registers"
}
