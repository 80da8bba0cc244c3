# Gate netlist of a placed or routed DEF, for the scan shift run and the
# cell counts. Tap, filler and decap cells have no signal pin and are left out.
source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/common.tcl

read_lefs
read_def $::env(LAYOUT_DEF)

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(NETLIST_OUT)
