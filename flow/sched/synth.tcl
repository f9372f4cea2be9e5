# ============================================================================
# synth.tcl  The return scheduler synthesized alone, for its timing budget
# ============================================================================
#
# Yosys (tcl mode). Maps top_rsp_sched on the ASAP7 SLVT cells at SS with the
# flow's speed script for ABC, which buffers and sizes at the core clock
# period, with the cells that the top keeps out of mapping left out here too.
# Each register is named after the signal it holds. Writes the netlist to
# $SCHED_BUILD/top_rsp_sched.v. Inputs come from the environment:
# PROJECT_ROOT, SCHED_BUILD, SCHED_LIB_DIR (the SS libraries, unpacked) and
# FLOW_HOME.

yosys -import

set root  $::env(PROJECT_ROOT)
set build $::env(SCHED_BUILD)
set libs  [lsort [glob $::env(SCHED_LIB_DIR)/*.lib]]

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use_args -dont_use $cell
}

foreach lib $libs {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}
read_slang $root/rtl/top/top_rsp_sched.sv --top top_rsp_sched
hierarchy -check -top top_rsp_sched
synth -top top_rsp_sched -flatten -run :fine
synth -top top_rsp_sched -flatten -run fine:
opt -purge
yosys rename -wire
dfflibmap -liberty $::env(SCHED_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

set constr [open $build/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_SL"
puts $constr "set_load 3.898"
close $constr

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $build/abc.constr -D 888.8
splitnets

opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_SL H -locell TIELOx1_ASAP7_75t_SL L
check -assert -mapped
tee -o $build/stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr $build/top_rsp_sched.v
