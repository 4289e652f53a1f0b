# Size report: the synthesized cells of each unit
#
# Runs the steps of flow/synth.tcl with the hierarchy kept, so that each
# unit's cells can be counted, and writes the statistics as JSON for
# scripts/size_report.py. The flat netlist that sign-off's size check counts
# comes from flow/synth.tcl alone; this netlist is not used for anything else.
# Units synthesized apart lose the optimizations across their ports, so their
# sum differs a little from the flat count, and the report gives both.
yosys -import

set top $::env(DESIGN)
set out $::env(SIZE_DIR)
set lib_dir $::env(LIB_DIR)
file mkdir $out

set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt {LVT RVT} {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120 SEQ_%s_SS_nldm_220123} {
    lappend logic_libs $lib_dir/asap7sc7p5t_[format $group $vt].lib
  }
}
set sram_lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*} {
  lappend dont_use -dont_use $pattern
}
foreach lib [concat $logic_libs [list $sram_lib]] {
  read_liberty -overwrite -lib $lib
}
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# As flow/synth.tcl, without -flatten
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge
splitnets
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c" \
  {*}$liberty_args {*}$dont_use -constr $constraints -D 904
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
tee -o $out/size_check.txt check -assert -mapped
tee -q -o $out/size_stat.json stat -json -top $top {*}$liberty_args -liberty $sram_lib
