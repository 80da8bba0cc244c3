source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl

read_lefs
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# GCELL USAGE
# The router's capacity and usage of each gcell, as the global route stage
# wrote them, go into this session's grid for the congestion heat map. A DEF
# from before global routing gets the grid from the same file.
set gcells [open $::env(PICTURE_GCELLS)]
gets $gcells grid_x
gets $gcells grid_y
set grid_x [lrange $grid_x 1 end]
set grid_y [lrange $grid_y 1 end]

# Grid lines as patterns of equal steps: origin, count and step.
proc grid_patterns {lines} {
  set patterns {}
  set origin [lindex $lines 0]
  set count 1
  set step 0
  foreach previous [lrange $lines 0 end-1] line [lrange $lines 1 end] {
    if {$count == 1 || $line - $previous == $step} {
      set step [expr {$line - $previous}]
      incr count
    } else {
      lappend patterns [list $origin $count $step]
      set origin $line
      set count 1
      set step 0
    }
  }
  lappend patterns [list $origin $count [expr {$step > 0 ? $step : 1}]]
  return $patterns
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
  foreach pattern [grid_patterns $grid_x] {
    $grid addGridPatternX {*}$pattern
  }
  foreach pattern [grid_patterns $grid_y] {
    $grid addGridPatternY {*}$pattern
  }
}
if {[$grid getGridX] ne $grid_x || [$grid getGridY] ne $grid_y} {
  puts "ERROR: the gcell grid of $::env(PICTURE_GCELLS) is not that of $::env(PICTURE_DEF)"
  exit 1
}
while {[gets $gcells line] >= 0} {
  set values [lassign $line layer_name x]
  set layer [$tech findLayer $layer_name]
  set y 0
  foreach {capacity usage} $values {
    $grid setCapacity $layer $x $y $capacity
    $grid setUsage $layer $x $y $usage
    incr y
  }
}
close $gcells

# PICTURE
# One picture for each layer named, cells shown and wires hidden.
gui::set_heatmap Routing ShowLegend 1
foreach layer_name $::env(PICTURE_LAYERS) {
  gui::set_heatmap Routing Layer $layer_name
  gui::set_heatmap Routing rebuild
  save_image -resolution 0.25 -display_option [list "Heat Maps/Routing Congestion" true] \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [string map [list LAYER $layer_name] $::env(PICTURE_FILE)]
}
