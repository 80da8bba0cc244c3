source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
set stage congestion
start_report $stage
load_stage 7_repair
set block [ord::get_db_block]

# GLOBAL ROUTE
regexp {M(\d+)-M(\d+)} $signal_layers -> lowest highest
for {set level $lowest} {$level <= $highest} {incr level} {
  set_global_routing_layer_adjustment M$level $route_adjustment
}
tee -quiet -variable route_log [list global_route -guide_file $layout_dir/congestion.guide \
  -congestion_report_file $layout_dir/congestion_markers.rpt -allow_congestion -verbose]
puts $route_log
set in_table 0
foreach line [split $route_log "\n"] {
  if {[string match "*congestion report*" $line]} {
    set in_table 1
  }
  if {($in_table && [string trim $line] ne "") || [regexp {GRT-901[01]} $line]} {
    report_to $stage [list puts $line]
  }
  if {$in_table && [string match "Total*" [string trim $line]]} {
    set in_table 0
  }
}

# CHANNEL DEMAND
# A net crosses a cut across a channel where one of its guides on a vertical
# layer spans the cut's height. The crossings at the fullest cut are set
# against the tracks that the channel's width holds on that layer.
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
set guides [open $layout_dir/congestion.guide]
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
set marker_file [open $layout_dir/congestion_markers.rpt]
while {[gets $marker_file line] >= 0} {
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
close $marker_file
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
