set out [open $::env(LIBERTY_PORTS) w]
foreach file $::env(LIBERTY_FILES) {
  set before [llength [get_libs -quiet *]]
  read_liberty $file
  set libraries [get_libs -quiet *]
  if {[llength $libraries] != $before + 1} {
    puts "ERROR: $file adds [expr {[llength $libraries] - $before}] libraries, not one"
    exit 1
  }
  set library [lindex $libraries end]
  puts $out "library [get_name $library] $file"

  # The timer lists a bus and each of its bits, and only the bits are kept.
  foreach port [get_lib_pins -quiet [get_name $library]/$::env(LIBERTY_CELL)/*] {
    if {![$port is_bus]} {
      puts $out "port [get_name $port] [get_property $port direction]"
    }
  }
}
close $out
