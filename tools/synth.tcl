lassign $argv top out_dir sdc threads
set rtl_files [lrange $argv 4 end]
set lib_dir $::env(ASAP7_LIB_DIR)
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# The first file sets the units (ps, fF) and LVT comes first, so LVT is the
# default flavour of flops and buffers. SLVT is for late paths, RVT for
# leakage. The macros' typical-only views go last because they are in ns.
set liberty_files {}
foreach vt {LVT SLVT RVT} {
  lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF SIMPLE AO OA} stamp {220122 211120 211120 211120} {
    lappend liberty_files $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${stamp}.lib.gz
  }
}
lappend liberty_files $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib
foreach file $liberty_files {
  read_liberty $file
}
set listing [open $out_dir/liberty.txt w]
puts $listing [join $liberty_files \n]
close $listing

# CELL CHOICE
# Flops are DFFHQNx1 to x3 in LVT only, because each has an SDFH twin of the
# same size for the scan swap after the floorplan. DFFHQx4 and the falling,
# asynchronous and latch cells have none. Clock gates come from the RTL alone.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DHL* DLL* DFFL* DFFHQx4* DFFASR*
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL
}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the sign-off RTL comparison and the scan chains find every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# An always-enabled clock gate would be removed without this.
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out_dir/stages -removed $out_dir/removed.txt

# RESULTS
write_netlist $out_dir/$top.v
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
