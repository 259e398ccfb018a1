# Synthesis of zouerat_pss at the slow corner (yosys -c)
yosys -import

set design zouerat_pss
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lib_dir $platform/lib/NLDM
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Slow-corner libraries
# RVT comes first, so flops and tie cells are RVT. LVT is offered to ABC for the
# long XOR and mux cones.
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set comb_libs {}
foreach vt {RVT LVT} {
  foreach group {AO OA SIMPLE} { lappend comb_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz }
  lappend comb_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
foreach lib [concat [list $seq_lib] $comb_libs] { read_liberty -lib $lib }
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} { read_liberty -lib $lib_dir/$macro.lib }

# RTL
# The package goes first, then every module file. Assertions are for simulation.
set sources [lsort [glob $rtl_dir/*.sv]]
set package [lsearch -all -inline $sources *_pkg.sv]
set modules [lsearch -all -inline -not $sources *_pkg.sv]
read_slang --top $design --threads $threads --ignore-assertions {*}$package {*}$modules
hierarchy -check -top $design

# Generic synthesis
# Registers keep their RTL names through flattening, for equivalence and the scan script.
synth -top $design -flatten -noabc
opt_clean -purge
splitnets

# Every array must be flops by now. An unpacked array whose entries are written
# under separate gated clocks stays a memory cell, so stop here and name it.
select -assert-none {t:$mem_v2}
yosys rename -wire {t:$_*DFF*}

# Flops
# No flop without a scan twin: DFFHQx4 and DFFLQx4 are barred, so every
# register lands on DFFHQN or DFFLQN, or DFFASRHQN for the reset synchronizers.
dfflibmap -liberty $seq_lib -dont_use *DFFHQx4* -dont_use *DFFLQx4*
opt -purge

# Logic
# The delay target is the core period. Barred cells follow the platform.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*} { lappend dont_use -dont_use $pattern }
set liberty_args {}
foreach lib $comb_libs { lappend liberty_args -liberty $lib }
set constr [open $build_dir/synth.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constr "set_load 3.9"
close $constr
abc -D 943 {*}$liberty_args {*}$dont_use -constr $build_dir/synth.constr
opt_clean -purge

# Constants and clean-up
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_R A Y
check

# Reports
tee -o $build_dir/synth.stat stat -liberty $seq_lib {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
