source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
set stage 4_gpl
start_report $stage
load_stage 4_1_global_place
set block [ord::get_db_block]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    stage_error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# ORDER BY LOCATION
# The flops are cut into vertical strips of equal count, one a chain. Each
# chain runs south down the west half of its strip and back north up the
# east half, so that both of its ends lie near the scan ports in the north.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  stage_error "$flop_count scan flops for $scan_chain_count chains"
}

set chains {}
set start 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set length [expr {$flop_count / $scan_chain_count + ($k < $flop_count % $scan_chain_count)}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $strip $half end]]
  set chain {}
  foreach entry [concat $down $up] {
    lappend chain [lindex $entry 2]
  }
  lappend chains $chain
}

# STITCH
# SDFH has only QN, so every flop inverts the shifted bit.
set list_file [open $layout_dir/scan_chains.txt w]
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set chain [lindex $chains $k]
  set previous [port_net "scan_in\[$k\]"]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      stage_error "[$inst getName] is stitched twice"
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getId]_qn"]
      $output connect $previous
    }
  }

  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  remove_unloaded $tied
  $scan_out connect $previous

  set length [llength $chain]
  puts $list_file "chain $k scan_in\[$k\] scan_out\[$k\] flops $length inversions $length parity [expr {$length % 2 ? "odd" : "even"}]"
  foreach inst $chain {
    puts $list_file "  [$inst getName]"
  }
  report_to $stage [list puts "chain $k: $length flops, [expr {$length % 2 ? "inverting" : "not inverting"}]"]
}
close $list_file

write_stage $stage
