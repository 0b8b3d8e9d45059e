# Synthesis of tme

yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(BUILD_DIR)
set period $::env(CORE_PERIOD_PS)

# Choose thresholds
# Flops, ties and buffers take LVT. ABC maps logic to LVT and RVT only, and SLVT comes in later through timing
# repair on failing paths alone, so that SLVT stays well under a quarter of the cells and the timing ECO keeps room
# under the cap for its own swaps.
set primary_vt L
set cell_libs {}
set mapped_libs {}
foreach vt {L R SL} {
  foreach group {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                 SIMPLE_%sVT_SS_nldm_211120.lib.gz SEQ_%sVT_SS_nldm_220123.lib} {
    lappend cell_libs $lib_dir/asap7sc7p5t_[format $group $vt]
    if {$vt ne "SL"} {
      lappend mapped_libs $lib_dir/asap7sc7p5t_[format $group $vt]
    }
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${primary_vt}VT_SS_nldm_220123.lib
set macro_libs {}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  lappend macro_libs $lib_dir/$macro.lib
}

# Keep weak cells, scan flops, clock gates and DFFHQx4 out of mapping
# DFFHQx4 has no scan twin, so every flop must be a DFFHQN that scan can swap for SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# Read the RTL
set top tme
if {[info exists ::env(DESIGN_TOP)]} {
  set top $::env(DESIGN_TOP)
}
read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Elaborate and flatten
synth -top $top -flatten -noabc -run :fine
synth -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check
opt -purge

# Name each flop after its register for equivalence
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for the period, against a BUFx2 driver and four BUFx2 input loads
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$primary_vt"
puts $constraints "set_load 3.898"
close $constraints
set liberty_args {}
foreach lib $mapped_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr -D $period
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary_vt H -locell TIELOx1_ASAP7_75t_$primary_vt L
insbuf -buf BUFx2_ASAP7_75t_$primary_vt A Y

# Check and report
check -assert -mapped
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
