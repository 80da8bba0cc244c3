source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/common.tcl
set stage 3_scan_replace
start_report $stage
load_stage 2_pdn
set block [ord::get_db_block]

# SWAP TO SCAN TWINS
# The twins have two pins more, so each flop is rebuilt under its own name
# with its connections carried over. The reset synchronizer keeps its plain
# flops, so no chain passes through its first stage.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [scan_candidates] {
  set twin [[ord::get_db] findMaster [scan_twin [[$inst getMaster] getName]]]
  if {$twin eq "NULL"} {
    stage_error "no scan twin for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      stage_error "$name lost pin $pin"
    }
    $iterm connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match {SDF*} [$master getName]]} {
    continue
  }
  if {[string match {ICG*} [$master getName]]} {
    continue
  }
  if {![scan_excluded $inst]} {
    stage_error "register [$inst getName] ([$master getName]) has no scan twin"
  }
  lappend plain [$inst getName]
}
foreach name $plain {
  report_to $stage [list puts "kept without scan: $name"]
}
report_to $stage [list puts "$swapped flops replaced by scan twins, [llength $plain] kept"]
report_to $stage report_design_area

write_stage $stage
