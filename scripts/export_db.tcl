read_db $::env(EXPORT_DB)

# Tap, filler and decap cells carry no logic and have no timing view.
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

if {[info exists ::env(EXPORT_VERILOG)]} {
  write_verilog -remove_cells $physical_only $::env(EXPORT_VERILOG)
}
if {[info exists ::env(EXPORT_DEF)]} {
  write_def $::env(EXPORT_DEF)
}
