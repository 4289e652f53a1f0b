# Synthesis
yosys -import

set top $::env(DESIGN)
set build $::env(BUILD)
set lib_dir $::env(LIB_DIR)
set reports $build/reports
file mkdir $reports

# Logic maps to LVT and RVT. SLVT is left to timing repair, and the flops
# are LVT because the accumulate loop has no slack for RVT clock-to-output.
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs {}
foreach vt {LVT RVT} {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120 SEQ_%s_SS_nldm_220123} {
    lappend logic_libs $lib_dir/asap7sc7p5t_[format $group $vt].lib
  }
}
set sram_lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# DFFHQx4 and DFFLQx4 have no scan twin, and the x1p, xp, scan and clock gate cells are
# kept out of mapping as in the kit's own settings
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*} {
  lappend dont_use -dont_use $pattern
}

# Read kit cells and the SRAM as black boxes
foreach lib [concat $logic_libs [list $sram_lib]] {
  read_liberty -overwrite -lib $lib
}

# Read the RTL
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Elaborate and map generic logic
# The kit adder map (FAx1, HAxp5) is left out, so adders become parallel
# prefix trees that meet the core period.
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# Name each flop after its register bit
splitnets
yosys rename -wire t:*DFF*

# Map flops
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# Map logic for delay at the core period
setundef -zero
set constraints $build/abc.constr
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

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and write the netlist
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
